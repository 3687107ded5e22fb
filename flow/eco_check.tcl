# The ECO's layout after the mode repairs, timed again at both corners in the flow's constraints

set flow_corners {slow fast}
set load_from 6_eco.odb
source [file join [file dirname [info script]] eco_session.tcl]

# The mode sessions time the fast corner alone, so setup at the slow corner is counted here.
extract_and_read [file join $build_dir eco_check.spef]
slack_table eco_end [file join $report_dir eco_check_slack.txt]
lassign [miss_counts] setup_misses hold_misses electrical_misses
set summary [open [file join $report_dir eco_check.txt] w]
eco_say $summary "closing check at both corners, flow constraints: $setup_misses setup, $hold_misses hold and $electrical_misses electrical misses within the margins"
eco_say $summary [format "closing check: worst setup %.1f ps, worst hold %.1f ps, hold buffers %.2f%% of standard-cell area" \
  [worst_slack -max] [worst_slack -min] [hold_buffer_share]]
close $summary
