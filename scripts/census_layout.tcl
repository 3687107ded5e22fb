# Cell census of one layout's DEF

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir census.tcl]

if {[catch {
  set layout $::env(CENSUS_LAYOUT)
  if {![file isfile $layout]} {
    error "no file $layout"
  }
  read_lef $tech_lef
  set extra_lefs [expr {[info exists ::env(CENSUS_LEFS)] ? $::env(CENSUS_LEFS) : ""}]
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
  read_def $layout
  puts "census: $layout"
  foreach line [census_lines [census [ord::get_db_block]]] {
    puts "census: $line"
  }
} message]} {
  puts "census: can't count: $message"
  exit 1
}
exit 0
