# ECO on the routed design: the last setup, hold and electrical misses on extracted wires

set ::clock_tree_built 1
set flow_corners {slow fast}
set load_from 5_route.odb
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers
define_process_corner -ext_model_index 0 X

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  read_spef $spef
}

# A path counts as a miss inside the stage's margin, because sign-off can read a few picoseconds
# less than this stage: it times a port's input delay from another reference register, and held a
# scan input at +0.6 ps at FF where the flow saw no miss.
proc miss_counts {} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::eco(setup_margin)]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $::eco(hold_margin)]]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all {\(VIOLATED\)} $limits]
  return [list $setup $hold $electrical]
}

extract_and_read [file join $build_dir eco_in.spef]
slack_table eco_in [file join $report_dir eco_in_slack.txt]
lassign [miss_counts] setup_misses hold_misses electrical_misses
set summary [open [file join $report_dir eco_summary.txt] w]
set line "eco: before, $setup_misses setup, $hold_misses hold and $electrical_misses electrical misses within the margins"
puts $line
puts $summary $line

if {$setup_misses + $hold_misses + $electrical_misses == 0} {
  set line "eco: nothing to fix, the routed design is kept as it is"
  puts $line
  puts $summary $line
  close $summary
  write_db [file join $build_dir 6_eco.odb]
  exit
}

# Where each cell stands and what it is, so that the nets of changed cells can be found after
set before [dict create]
foreach inst [$block getInsts] {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net getName
  }]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Repair on the extracted wires
remove_fillers
global_route -start_incremental
if {$electrical_misses > 0} {
  repair_design -max_utilization $cts(max_utilization)
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $cts(max_utilization)
}
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $cts(max_utilization)
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports $cts(port_buffer)
detailed_placement

# Wires of every net whose pins were added, removed, resized or moved are routed afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set line "eco: [dict size $touched] nets touched, $rerouted of them unrouted for the router"
puts $line
puts $summary $line
global_route -end_incremental

set drc_report [file join $report_dir eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_layers -] 0] \
  -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [set channel [open $drc_report]]]]
  close $channel
}
set line "eco: detailed route left $violations violations"
puts $line
puts $summary $line

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

write_db [file join $build_dir 6_eco.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $route(fill_cells) [file join $build_dir final.v]

extract_and_read [file join $build_dir final.spef]
slack_table eco [file join $report_dir eco_slack.txt]
lassign [miss_counts] setup_misses hold_misses electrical_misses
set line "eco: after, $setup_misses setup, $hold_misses hold and $electrical_misses electrical misses within the margins"
puts $line
puts $summary $line
close $summary
