# Reading constraints with the check that every one matches something

set mode_sdc_dir [file normalize [file join [file dirname [info script]] .. constraints]]

# Sign-off's constraint files of each mode, in the order that signoff/ reads them
set mode_sdc [dict create func {func.sdc func_test_off.sdc} shift {shift.sdc}]

# A warning while reading stops the session, so a constraint that matches nothing never passes
# unseen. LABEL begins the error's line.
proc read_checked_sdc {files label} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+[^\n]*} $messages first_warning]} {
    error "$label: $first_warning"
  }
}

proc read_mode_sdc {mode label} {
  if {![dict exists $::mode_sdc $mode]} {
    error "$label: no mode $mode, only [join [dict keys $::mode_sdc] {, }]"
  }
  read_checked_sdc [lmap sdc [dict get $::mode_sdc $mode] {file join $::mode_sdc_dir $sdc}] $label
}
