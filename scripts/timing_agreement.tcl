# Slack of every end in one mode and corner, and the paths of chosen ends, for the comparison with sign-off
# AGREE_SPEF names the parasitics to read; without it the wires are extracted as the ECO sessions do.
# AGREE_REREAD=0 leaves out the second reading of the parasitics after the constraints.

set script_dir [file dirname [info script]]
set project_dir [file normalize [file join $script_dir ..]]
set flow_dir [file join $project_dir flow]
source [file join $flow_dir settings.tcl]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

set mode $::env(AGREE_MODE)
set corner $::env(AGREE_CORNER)
set out_file $::env(AGREE_OUT)
set mode_constraints [dict create func {func.sdc func_test_off.sdc} shift {shift.sdc}]

suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {[string match *.odb $::env(AGREE_LAYOUT)]} {
  read_db $::env(AGREE_LAYOUT)
} else {
  read_def $::env(AGREE_LAYOUT)
}
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

if {[info exists ::env(AGREE_SPEF)] && $::env(AGREE_SPEF) ne ""} {
  set spef $::env(AGREE_SPEF)
  read_spef $spef
} else {
  source [file join $flow_dir eco_route.tcl]
  set_routing_layers -signal $route_layers -clock $clock_layers
  set spef [file rootname $out_file].spef
  extract_and_read $spef
}

# The mode's constraints as sign-off reads them; the parasitics are read again after them, as the
# helper's arrivals keep each net's reduced model.
set ::clock_tree_built 1
foreach sdc [dict get $mode_constraints $mode] {
  read_sdc [file join $project_dir constraints $sdc]
}
set_propagated_clock [all_clocks]
if {![info exists ::env(AGREE_REREAD)] || $::env(AGREE_REREAD)} {
  read_spef $spef
}
if {[info commands tool_signoff_timing] ne ""} {
  tool_signoff_timing
}

set out [open $out_file w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $out [join [list $side [get_full_name [get_property $path_end endpoint]] \
      [format %.4f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]]] \t]
  }
}
close $out

# Paths of the named ends, one "side pin" a line
if {[info exists ::env(AGREE_ENDS)] && [file exists $::env(AGREE_ENDS)]} {
  set paths [open [file rootname $out_file].paths w]
  set ends [open $::env(AGREE_ENDS)]
  while {[gets $ends line] >= 0} {
    lassign $line side name
    set pattern [string map {[ \\[ ] \\]} $name]
    set to [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    set report [file rootname $out_file].report
    report_checks -to $to -path_delay $side -format full_clock_expanded -fields {slew cap input_pins nets} \
      -digits 5 > $report
    set channel [open $report]
    puts $paths "### $side $name"
    puts $paths [read $channel]
    close $channel
    file delete $report
  }
  close $ends
  close $paths
}
puts "agreement: $mode $corner, [file tail $out_file] written"
