# ECO on the routed design: the last setup, hold and electrical misses on extracted wires

set flow_corners {slow fast}
set load_from 5_route.odb
source [file join [file dirname [info script]] eco_session.tcl]

extract_and_read [file join $build_dir eco_in.spef]
slack_table eco_in [file join $report_dir eco_in_slack.txt]
lassign [miss_counts] setup_misses hold_misses electrical_misses
set summary [open [file join $report_dir eco_summary.txt] w]
eco_say $summary "before, $setup_misses setup, $hold_misses hold and $electrical_misses electrical misses within the margins"

if {$setup_misses + $hold_misses + $electrical_misses == 0} {
  eco_say $summary "nothing to fix, the routed design is kept as it is"
  close $summary
  write_db [file join $build_dir 6_eco.odb]
  exit
}

set before [placement_snapshot]

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
if {$electrical_misses > 0} {
  repair_design -max_utilization $cts(max_utilization)
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $cts(max_utilization)
}
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $cts(max_utilization) \
  {*}[hook_options tool_eco_hold_options]
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports $cts(port_buffer)
detailed_placement

reroute_changed $before $summary [file join $report_dir eco_drc.rpt]

write_layout

extract_and_read [file join $build_dir final.spef]
slack_table eco [file join $report_dir eco_slack.txt]
lassign [miss_counts] setup_misses hold_misses electrical_misses
eco_say $summary "after, $setup_misses setup, $hold_misses hold and $electrical_misses electrical misses within the margins"
close $summary
