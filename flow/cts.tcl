# Clock trees, macro and port clusters, then repair at the slow and fast corners

set flow_corners {slow fast}
set load_from 4_place.odb
source [file join [file dirname [info script]] load.tcl]

set report_dir [file join $build_dir reports]
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route_layers -clock $clock_layers

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}

proc iterm_names {iterms} {
  return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc single_inst {pattern} {
  set found [get_cells -quiet -hierarchical $pattern]
  if {[llength $found] != 1} {
    error "cts: $pattern matches [llength $found] instances"
  }
  return [sta::sta_to_db_inst [lindex $found 0]]
}

# Macro clock pins
# They come off the clock nets before the tree is built, so that the builder does not put them on a
# tree of their own, and hang on leaf clusters of the register trees afterwards.
set macro_clock [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $cts(macro_clock_pins) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    dict lappend macro_clock [list $master $pin [$net getName]] $iterm
    $iterm disconnect
  }
}
dict for {key iterms} $macro_clock {
  puts "cts: [llength $iterms] $key pins taken off their clock net"
}

# Divider of clk_cfg, where the die's settings put it
set queue_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cts(queue_master)} continue
  $inst getBBox
}]
if {$cts(divider_place) eq "queue_channel"} {
  # In the TX channel at mid-height, the gap between the two queue macro columns
  set queue_west [tcl::mathfunc::min {*}[lmap box $queue_boxes {$box xMin}]]
  set queue_east [tcl::mathfunc::max {*}[lmap box $queue_boxes {$box xMax}]]
  set channel_west [tcl::mathfunc::max {*}[lmap box $queue_boxes {
    expr {[$box xMin] == $queue_west ? [$box xMax] : $queue_west}}]]
  set channel_east [tcl::mathfunc::min {*}[lmap box $queue_boxes {
    expr {[$box xMax] == $queue_east ? [$box xMin] : $queue_east}}]]
  set channel_x [um [expr {($channel_west + $channel_east) / 2}]]
  set middle_y [um [expr {[[$block getDieArea] yMax] / 2}]]
  puts [format "cts: TX channel %.2f to %.2f um" [um $channel_west] [um $channel_east]]
} elseif {$cts(divider_place) eq "below_link_pin"} {
  # Under the clk_link pin on the north edge, where the channel beneath it opens into the central band
  set pin_box [[$block findBTerm clk_link] getBBox]
  set channel_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set middle_y [expr {[um [tcl::mathfunc::min {*}[lmap box $queue_boxes {$box yMin}]]] - $cts(divider_band_depth)}]
  puts [format "cts: divider below the clk_link pin at x %.2f um" $channel_x]
} else {
  error "cts: unknown divider place $cts(divider_place)"
}

# The select cell is kept as it is in every other stage; here it is moved and rewired.
set select [single_inst $cts(divider_select)]
unset_dont_touch [get_cells [$select getName]]
set divider_cells {}
set iterm [$select findITerm B1]
while {1} {
  set driver [lindex [lmap pin [[$iterm getNet] getITerms] {
    if {![$pin isOutputSignal]} continue
    set pin
  }] 0]
  set inst [$driver getInst]
  lappend divider_cells $inst
  if {[[$inst getMaster] isSequential]} {
    break
  }
  set iterm [lindex [lmap pin [$inst getITerms] {
    if {![$pin isInputSignal]} continue
    set pin
  }] 0]
}

# The register's next-state gate moves with it. Its other loads (the next flop of its scan chain)
# stay where the chain put them, behind a buffer beside the register, so that the net that makes
# clk_cfg stays short and lightly loaded.
set divider_register [lindex $divider_cells end]
set next_state_cells [lmap pin [[[$divider_register findITerm D] getNet] getITerms] {
  if {![$pin isOutputSignal] || [[[$pin getInst] getMaster] isSequential]} continue
  $pin getInst
}]
set divider_output [lindex [lmap pin [$divider_register getITerms] {
  if {![$pin isOutputSignal]} continue
  set pin
}] 0]
set near_cells [concat $divider_cells $next_state_cells]
set far_loads [lmap pin [[$divider_output getNet] getITerms] {
  if {![$pin isInputSignal] || [$pin getInst] in $near_cells} continue
  set pin
}]

set x [expr {$channel_x - 1.0}]
foreach inst [concat [list $select] $near_cells] {
  place_inst -name [$inst getName] -location [list $x $middle_y]
  set x [expr {$x + 1.0}]
}
if {[llength $far_loads] > 0} {
  insert_buffer -buffer_cell $cts(divider_load_buffer) -load_pins [iterm_names $far_loads] \
    -location [list $x $middle_y] -buffer_name divider_load -net_name divider_load
}
detailed_placement
puts "cts: divider [join [lmap inst [concat [list $select] $near_cells] {$inst getName}] {, }] at x $channel_x um, y $middle_y um"
puts "cts: other loads of the divider register, behind a buffer: [llength $far_loads]"

# The divider in the fastest flavour
# clk_cfg's insertion delay counts from the clk_link port through the divider register, its
# inverter and the select cell, so those take the SLVT flavour of their cells and keep it.
foreach inst [concat [list $select] $divider_cells] {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast
  if {$fast ne $master} {
    unset_dont_touch [get_cells [$inst getName]]
    replace_cell [get_cells [$inst getName]] $fast
  }
}
puts "cts: divider cells [join [lmap inst [concat [list $select] $divider_cells] {[$inst getMaster] getName}] {, }]"

# Divider off the clk_link tree
# The divider register and the select cell come off the clock net while the tree is built and go
# back on the port's own net afterwards, ahead of every tree buffer. They are so clocked from the
# root, early, and left out of clk_link's balancing.
set link_port [$block findBTerm clk_link]
set divider_clock_pins {}
foreach iterm [[$link_port getNet] getITerms] {
  if {[$iterm getInst] in [concat [list $select] $divider_cells]} {
    lappend divider_clock_pins $iterm
  }
}
foreach iterm $divider_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $divider_clock_pins] divider clock pins taken off clk_link"

# clk_cfg trunk
# The select cell drives a double-width trunk to a buffer at the middle of the config
# registers, where the clk_cfg tree begins.
set cfg_net [[$select findITerm Y] getNet]
set cfg_sinks [lmap iterm [$cfg_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set iterm
}]
lassign [centroid $cfg_sinks] cfg_x cfg_y
set trunk_end [insert_buffer -buffer_cell $cts(root_buffer) -net [$cfg_net getName] \
  -buffer_name clk_cfg_trunk -net_name clk_cfg_trunk -location [list $cfg_x $cfg_y]]
set trunk_end [$block findInst [get_full_name $trunk_end]]
set trunk_net [[$trunk_end findITerm A] getNet]
set cfg_tree_net [[$trunk_end findITerm Y] getNet]
create_ndr -name $cts(trunk_rule) -width *2 -spacing *2
assign_ndr -ndr $cts(trunk_rule) -net [$trunk_net getName]
puts [format "cts: clk_cfg trunk %s to %.1f %.1f um, tree net %s" [$trunk_net getName] $cfg_x $cfg_y [$cfg_tree_net getName]]

# Clock gates in the tree buffers' flavour
# Synthesis leaves the gates as the RTL wrapper names them (ICGx2, RVT). In that flavour a gate slows
# by a larger factor from FF to SS than the LVT tree buffers do, so gated and free registers cannot
# match at both corners, and the builder pads every free branch by the slower gate at SS. Each gate
# on a clock net takes the tree buffers' flavour and a size up; the spare gates stay as placed.
set gates_swapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  replace_cell [get_cells [$inst getName]] $cts(gate_cell)
  incr gates_swapped
}
puts "cts: $gates_swapped clock gates set to $cts(gate_cell)"

# Trees
set tool_options {}
if {[info procs ::tool_cts_options] ne ""} {
  set tool_options [::tool_cts_options]
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -apply_ndr none {*}$tool_options
set_propagated_clock [all_clocks]

set link_net [$link_port getNet]
foreach iterm $divider_clock_pins {
  $iterm connect $link_net
}
# The divider's cells stay as they are from here on, so no later repair or recovery resizes them
foreach inst [concat [list $select] $divider_cells] {
  set_dont_touch [get_cells [$inst getName]]
}
puts "cts: divider clocked from [$link_net getName], the net of the clk_link port"

# Leaf clusters
# Each macro, and the credit input register, gets a buffer of its own beside the leaf buffer of its
# clock nearest to it, driven from that buffer's input net. Its latency is then near the leaf's,
# and an offset can be set for the cluster alone. A macro clock pin loads about as much as fifty
# register clock pins, so the macro clusters get a stronger buffer.
# A leaf behind a clock gate never serves, so it must reach its clock's port through buffers alone.
# The port is named because the clk_cfg tree hangs on the net of the clk_cfg_out port, and some
# clk_cfg registers are listed among the registers of clk_link.
proc from_port {inst port} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$port in [lmap bterm [$net getBTerms] {$bterm getName}]}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      return 0
    }
  }
  return 0
}

proc leaf_buffers {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]
          && [from_port [$driver getInst] $clock]} {
        dict set leaves [$driver getInst] 1
      }
    }
  }
  return [dict keys $leaves]
}

proc make_cluster {name iterms leaves {cell ""}} {
  lassign [centroid $iterms] x y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    set box [$leaf getBBox]
    set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $parent
  }
  if {$cell eq ""} {
    set cell [[$nearest getMaster] getName]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [iterm_names $iterms] \
    -buffer_name clk_$name -net_name clk_$name -location [list $x $y]]
  set buffer [$::block findInst [get_full_name $buffer]]
  dict set ::clusters $name [list $buffer $iterms]
  puts [format "cts: cluster %s, %d pins, beside leaf %s (%.1f um away)" $name [llength $iterms] [$nearest getName] $best]
}

set clusters [dict create]
set link_leaves [leaf_buffers clk_link]
set fab_leaves [leaf_buffers clk_fab]
set fab_net [[$block findBTerm clk_fab] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set by_clock [dict create]
  dict for {key iterms} $macro_clock {
    lassign $key master pin clock_net
    foreach iterm $iterms {
      if {[$iterm getInst] eq $inst} {
        dict lappend by_clock $clock_net $iterm
      }
    }
  }
  set kind [expr {[[$inst getMaster] getName] eq $cts(queue_master) ? "queue" : "fifo"}]
  regexp {(\d+)} [$inst getName] -> slice
  dict for {clock_net iterms} $by_clock {
    set leaves [expr {$clock_net eq [$fab_net getName] ? $fab_leaves : $link_leaves}]
    set name queue_$slice
    if {$kind eq "fifo"} {
      set name fifo_[expr {$clock_net eq [$fab_net getName] ? "write" : "read"}]_$slice
    }
    make_cluster $name $iterms $leaves $cts(macro_cluster_buffer)
  }
}
set credit_pins [lmap cell [get_cells -hierarchical $cts(credit_register)] {
  [sta::sta_to_db_inst $cell] findITerm CLK
}]
make_cluster credit_input $credit_pins $link_leaves

detailed_placement

# Offsets
# A positive count puts that many delay cells in front of a cluster's loads, so it clocks later
# than the leaf it was built beside. A negative count moves the cluster's driver that many levels
# up the tree, so it clocks earlier. The TX register's cluster is the subtree of its clock gate,
# which the builder hangs on the root buffer, so one level up puts the gate on the port's own net
# and no further move is possible. A count of 0 gives the cluster's driver the named cell, another
# size or Vt of it, for an offset of a few picoseconds that a cell or a level would overshoot.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The TX data flops hang on the clock gate that most of the TX register reaches; the few TX
# flops beside the gate stay on the main tree.
set tx_gates [dict create]
foreach cell [get_cells -hierarchical $cts(tx_register)] {
  set flop [sta::sta_to_db_inst $cell]
  if {![[$flop getMaster] isSequential]} {
    continue
  }
  set inst [tree_driver [[$flop findITerm CLK] getNet]]
  while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set inst [tree_driver [[$inst findITerm A] getNet]]
  }
  if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} {
    dict lappend tx_gates $inst [$flop findITerm CLK]
  }
}
if {[dict size $tx_gates] == 0} {
  error "cts: no clock gate drives the TX register"
}
set tx_gate [lindex [lsort -integer -decreasing -index 1 [lmap {gate pins} $tx_gates {list $gate [llength $pins]}]] 0 0]
dict set clusters tx_register [list $tx_gate [dict get $tx_gates $tx_gate]]

foreach offset $cts(offsets) {
  lassign $offset name cell count
  lassign [dict get $clusters $name] driver iterms
  set input [expr {$name eq "tx_register" ? [$driver findITerm CLK] : [$driver findITerm A]}]
  if {$count == 0} {
    replace_cell [get_cells [$driver getName]] $cell
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $cell -load_pins [iterm_names [list $input]] \
      -buffer_name clk_${name}_offset -net_name clk_${name}_offset
  }
  for {set step 0} {$step > $count} {incr step -1} {
    set upper [tree_driver [$input getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      error "cts: cluster $name has no tree buffer above it to move to"
    }
    set net [[$upper findITerm A] getNet]
    $input disconnect
    $input connect $net
  }
  puts "cts: cluster $name offset by $count $cell"
}
detailed_placement

# Port buffers
# buffer_ports leaves out ports under case analysis, and the clk_link port feeds the divider
# besides the tree, so those get theirs from the check that follows.
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports -inputs -outputs -max_utilization $cts(max_utilization)
buffer_bare_ports $cts(port_buffer)
detailed_placement

# Constraints again with the tree built, so port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock report
source [file join [file dirname [info script]] report_timing.tcl]
set divider_names [lmap inst [concat [list $select] $divider_cells] {$inst getName}]
set offset_clusters [lmap offset $cts(offsets) {lindex $offset 0}]
set offset_insts {}
foreach name $offset_clusters {
  lassign [dict get $clusters $name] driver iterms
  lappend offset_insts {*}[lmap iterm $iterms {[$iterm getInst] getName}]
}
set clock_report [open [file join $report_dir cts_clocks.txt] w]
puts $clock_report [format "%-8s %-6s %6s %8s %8s %8s %8s" clock corner sinks min median max skew]
set medians [dict create]
foreach clock {clk_link clk_fab clk_cfg} {
  foreach corner $flow_corners {
    set latencies [dict values [register_latencies $clock $corner [concat $divider_names $offset_insts]]]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set medians $clock $corner [median $latencies]
    set line [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $latencies] \
      $low [median $latencies] $high [expr {$high - $low}]]
    puts "cts: $line"
    puts $clock_report $line
  }
}
puts $clock_report ""
puts $clock_report [format "%-16s %-8s %5s %8s %8s %8s" cluster clock pins slow fast offset]
dict for {name entry} $clusters {
  lassign $entry driver iterms
  set clock [expr {[string match fifo_write* $name] ? "clk_fab" : "clk_link"}]
  set pins [get_pins [iterm_names $iterms]]
  set figures {}
  foreach corner $flow_corners {
    lappend figures [median [lmap pin $pins {pin_latency $pin $corner $clock}]]
  }
  set line [format "%-16s %-8s %5d %8.1f %8.1f %8.1f" $name $clock [llength $iterms] {*}$figures \
    [expr {[lindex $figures 0] - [dict get $medians $clock slow]}]]
  puts $clock_report $line
}
close $clock_report

# Timing before repair
slack_table tree [file join $report_dir cts_tree_slack.txt]

# Repair at both corners
# repair_design leaves nets that case analysis holds constant, and the scan_mode nets reach the
# divider's select cell in the TX channel from far away. Their slew limits still hold, so they
# are repaired once with the case analysis lifted, which is then set as the constraints have it.
repair_design -max_utilization $cts(max_utilization)
set case_ports [get_ports $cts(case_ports)]
unset_case_analysis $case_ports
repair_design -slew_margin $cts(case_slew_margin) -max_utilization $cts(max_utilization)
set_case_analysis 0 $case_ports
# Hold repair pads only ends under the margin where the router can be told so
set hold_options {}
if {[info procs ::tool_hold_repair_options] ne ""} {
  set hold_options [::tool_hold_repair_options]
}
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $cts(max_utilization)
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization) {*}$hold_options
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr hold_count
  }
}
if {[buffer_bare_ports $cts(port_buffer)] > 0} {
  repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization) {*}$hold_options
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Standard cell area, taps and fill aside
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set hold_report [open [file join $report_dir cts_hold.txt] w]
set line [format "cts: hold repair added %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $line
puts $hold_report $line
close $hold_report

slack_table cts [file join $report_dir cts_slack.txt]
report_clock_skew > [file join $report_dir cts_skew.rpt]
foreach clock {clk_link clk_fab clk_cfg} {
  report_checks -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 1 \
    -format full_clock_expanded > [file join $report_dir cts_$clock.rpt]
}

write_db [file join $build_dir 4_cts.odb]
