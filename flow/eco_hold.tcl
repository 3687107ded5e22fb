# Hold repair in one of sign-off's modes at the fast corner, on the ECO's database

set flow_dir [file dirname [info script]]
set mode $::env(ECO_MODE)

# Fast corner only
set flow_corners {fast}
set load_from 6_eco.odb
set load_mode $mode
source [file join $flow_dir eco_session.tcl]
extract_and_read [file join $build_dir eco_${mode}_in.spef]

# Sign-off's constraints of the mode, read on the extracted wires as sign-off reads them. The port
# budgets count from the register whose clock arrives nearest the mean, and that register is picked
# when the constraints are read.
read_mode_sdc $mode constraints
set_propagated_clock [all_clocks]
# Read again, because the arrivals that pick the reference registers keep each net's reduced model.
read_spef [file join $build_dir eco_${mode}_in.spef]
if {[info commands tool_signoff_timing] ne ""} {
  tool_signoff_timing
}

proc hold_misses {{margin {}}} {
  if {$margin eq ""} {
    set margin $::eco(hold_margin)
  }
  return [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]]
}

set repair_margin [expr {$eco(hold_margin) + $eco(hold_guard)}]

set summary [open [file join $report_dir eco_${mode}_summary.txt] w]
set misses [hold_misses $repair_margin]
eco_say $summary [format "%s FF hold before repair: %d misses within the %g ps margin and %g ps guard, worst %.1f ps" \
  $mode $misses $eco(hold_margin) $eco(hold_guard) [worst_slack -min]]

if {$misses == 0} {
  eco_say $summary [format "%s FF hold repair added 0 cells and kept the database as it is, hold buffers %.2f%% of standard-cell area" \
    $mode [hold_buffer_share]]
  eco_say $summary [format "%s FF hold after repair: 0 misses within the %g ps margin, worst %.1f ps" \
    $mode $eco(hold_margin) [worst_slack -min]]
  close $summary
  exit
}

set before [placement_snapshot]

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $repair_margin -max_utilization $cts(max_utilization) \
  {*}[hook_options tool_eco_hold_options]
source [file join $flow_dir port_buffers.tcl]
buffer_bare_ports $cts(port_buffer)
detailed_placement
lassign [added_cells $before] added added_area

reroute_changed $before $summary [file join $report_dir eco_${mode}_drc.rpt]

write_layout

extract_and_read [file join $build_dir final.spef]
eco_say $summary [format "%s FF hold repair added %d cells (%.1f um2), hold buffers now %.2f%% of standard-cell area" \
  $mode $added $added_area [hold_buffer_share]]
eco_say $summary [format "%s FF hold after repair: %d misses within the %g ps margin, worst %.1f ps" \
  $mode [hold_misses] $eco(hold_margin) [worst_slack -min]]
close $summary
