# Placement: global placement, scan chains, then repair and legal placement

set load_from 3_scan.odb
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $route_layers -clock $clock_layers

global_placement -skip_io -density $place(density)

# A first placement shows where the units lie, and the spare cells are fixed there before the
# design is placed around them. That placement goes on from the first, so that the units stay
# where the spares were built for them.
global_placement -timing_driven -routability_driven -density $place(density)
source [file join [file dirname [info script]] spares.tcl]

global_placement -timing_driven -routability_driven -incremental -density $place(density)
# It still moves some registers across a macro column, so the spare distances are measured on it
# again, and legal placement makes room for the groups added for its misses.
cover_misses timing-driven

source [file join [file dirname [info script]] scan_stitch.tcl]

# Once the chains are in, every endpoint must be constrained. The timer also lists pins that only a
# set_max_delay bounds (the scan enables), so a listed pin counts only if no path to it is timed.
# A port that a clock is defined on (the forwarded clk_cfg_out) is a clock source, not data.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set listed {}
foreach line [split [sta::redirect_string_end] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match Warning:* $line] && $line ni $clock_ports} {
    lappend listed $line
  }
}
set unconstrained {}
if {[llength $listed] > 0} {
  set timed [dict create]
  foreach path_end [find_timing_paths -to [get_pins -quiet $listed] -group_path_count [llength $listed] \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set timed [get_full_name [get_property $path_end endpoint]] 1
  }
  foreach name $listed {
    if {![dict exists $timed $name]} {
      lappend unconstrained $name
    }
  }
}
puts "place: [llength $listed] endpoints listed by the timer, [llength $unconstrained] with no timed path"
if {[llength $unconstrained] > 0} {
  puts "place: unconstrained endpoints such as [lrange $unconstrained 0 4]"
  error "place: unconstrained endpoints"
}

# Repair
estimate_parasitics -placement
repair_design -max_utilization $place(max_utilization)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilization)
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db [file join $build_dir 4_place.odb]
write_def [file join $build_dir placed.def]
write_verilog [file join $build_dir placed.v]
