# Global route, its congestion and the repair on the global routes

set ::clock_tree_built 1
set flow_corners {slow fast}
set load_from 4_cts.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route(layer_adjustment)

# Global route
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir route_congestion.rpt]
lassign [route_overflow [utl::teeStringEnd]] overflow overflow_h overflow_v
puts "route: global route overflow $overflow (H $overflow_h, V $overflow_v)"
estimate_parasitics -global_routing
slack_table groute [file join $report_dir groute_slack.txt]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "route: at global route setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Repair on the global routes
# It runs on every build, not only after a miss, because the setup margin that it adds here
# carries through to the extracted wires.
global_route -start_incremental
repair_design -max_utilization $cts(max_utilization)
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $cts(max_utilization) \
  {*}[hook_options tool_groute_setup_options]
# Hold repair pads only ends under the margin where the router can be told so
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization) \
  {*}[hook_options tool_hold_repair_options]
detailed_placement
utl::teeStringBegin
global_route -end_incremental -congestion_report_file [file join $report_dir route_congestion.rpt]
set incremental_log [utl::teeStringEnd]
if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%} $incremental_log]} {
  lassign [route_overflow $incremental_log] overflow overflow_h overflow_v
  puts "route: global route overflow after repair $overflow (H $overflow_h, V $overflow_v)"
}
estimate_parasitics -global_routing
slack_table grepair [file join $report_dir groute_repair_slack.txt]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "route: after repair at global route setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]

# The routing stage reads its floor check from this summary.
set summary [open [file join $report_dir groute_summary.txt] w]
puts $summary "overflow $overflow $overflow_h $overflow_v"
puts $summary [format "before_repair %.1f %.1f" $setup_before $hold_before]
puts $summary [format "after_repair %.1f %.1f" $setup_wns $hold_wns]
close $summary

write_db [file join $build_dir 5_groute.odb]
write_def [file join $build_dir groute.def]
