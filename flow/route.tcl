# Routing: floor check on the global routes, detailed route, filler cells

set ::clock_tree_built 1
set flow_corners {slow fast}
set load_from 5_groute.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route_layers -clock $clock_layers

# Floor check
# Overflow comes from the global route stage's summary; timing is taken again on the saved routes.
set channel [open [file join $report_dir groute_summary.txt]]
set groute_summary [read $channel]
close $channel
if {![regexp -line {^overflow (\d+) (\d+) (\d+)$} $groute_summary -> overflow overflow_h overflow_v]} {
  error "route: no overflow in the global route summary"
}
estimate_parasitics -global_routing
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
puts [format "route: on the global routes overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup_wns $hold_wns]

# Detailed routing starts only on a clean global route with timing nearly met.
if {$overflow > $route(overflow_max)} {
  error "route: global route overflow $overflow"
}
if {$setup_wns < $route(setup_floor) || $hold_wns < $route(hold_floor)} {
  error [format "route: timing too far off at global route (setup %.1f ps, hold %.1f ps)" $setup_wns $hold_wns]
}

# Detailed route
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_layers -] 0] \
  -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [set channel [open $drc_report]]]]
  close $channel
}
puts "route: detailed route left $violations violations"

# Filler cells in every gap, then the supplies of all new cells
filler_placement $route(fill_cells)
global_connect
check_placement -verbose

write_db [file join $build_dir 5_route.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $route(fill_cells) [file join $build_dir final.v]

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef
slack_table route [file join $report_dir route_slack.txt]
foreach clock {clk_link clk_fab clk_cfg} {
  report_checks -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    -format full_clock_expanded > [file join $report_dir route_$clock.rpt]
}
# Hold buffers by the cell census
source [file join [file dirname [info script]] .. scripts census.tcl]
set census [census $block]

set summary [open [file join $report_dir route_summary.txt] w]
puts $summary [format "route: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [dict get $census hold_cells] [dict get $census hold_area] [census_hold_share $census] \
  [dict get $census cell_area]]
puts $summary "route: global route overflow $overflow (H $overflow_h, V $overflow_v)"
puts $summary "route: detailed route left $violations violations"
puts $summary [format "route: extracted setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $summary
