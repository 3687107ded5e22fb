# Sessions on the routed database: the ECO, its mode repairs and closing check, and Vt recovery

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set report_dir [file join $build_dir reports]
set_routing_layers -signal $route_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

# Timing in the flow's constraints, as sign-off times. A session in one of sign-off's modes reads
# that mode's constraints after extraction instead.
if {![info exists load_mode]} {
  if {[info commands tool_signoff_timing] ne ""} {
    tool_signoff_timing
  }
  set_propagated_clock [all_clocks]
}
