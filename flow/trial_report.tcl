# Timing trial on the global-routed layout, one corner and one mode a session

set ::clock_tree_built 1
set flow_dir [file dirname [info script]]
set project_dir [file normalize [file join $flow_dir ..]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir report_timing.tcl]
source [file join $project_dir scripts census.tcl]

set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set label $::env(TRIAL_LABEL)
set trial_dir $::env(TRIAL_DIR)
set build_dir $::env(PD_DIR)
file mkdir [file join $trial_dir paths]
set corner_tag [dict get $corner_tags $corner]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
# Ends under these slacks are counted in every class, in ps
set near_slacks [expr {$check eq "setup" ? {0 25 50} : {0 5 10}}]

set report [open [file join $trial_dir $label.txt] w]
proc say {line} {
  puts "trial: $::label: $line"
  puts $::report $line
}

# One corner's libraries, the database and its global routes
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db [file join $build_dir 5_groute.odb]
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sign-off's constraints of the mode
source [file join $flow_dir mode_constraints.tcl]
read_mode_sdc $mode trial
set_propagated_clock [all_clocks]
# The constraints set port loads, which take effect when the wires are estimated again.
estimate_parasitics -global_routing

say "flow/trial_report.tcl (make trial-report) on [file join $build_dir 5_groute.odb]: $mode mode at $corner_tag, global-route parasitics"
say "clocks: [join [lmap clock [all_clocks] {format {%s %.1f ps} [get_name $clock] [get_property $clock period]}] {, }]"

# Sets for the classes, by hierarchy names and ports; a pattern that matches nothing stops the report
proc name_set {kind patterns} {
  set names [dict create]
  foreach pattern $patterns {
    set objects [expr {$kind eq "ports" ? [get_ports -quiet $pattern] : [get_cells -quiet $pattern]}]
    if {[llength $objects] == 0} {
      error "trial: $kind $pattern match nothing"
    }
    foreach object $objects {
      dict set names [get_full_name $object] 1
    }
  }
  return $names
}

set sets [dict create \
  tx_ports [name_set ports {phy_tx_*}] \
  credit_ports [name_set ports {phy_credit*}] \
  fab_ports [name_set ports {fab_*}] \
  scan_ports [name_set ports {scan_*}] \
  cfg_ports [name_set ports {cfg_*}] \
  tx_data [name_set cells {u_tx_format.phy_tx_* u_tx_format.bypass_* u_tx_format.read_* u_tx_format.tx_valid*}] \
  queue_macros [name_set cells {u_queue.*u_macro}] \
  fifo_macros [name_set cells {u_ingress_fifo.u_ram.*u_macro}] \
  grant [name_set cells {u_arbiter.* u_enqueue.grant_*}] \
  eligibility [name_set cells {u_arbiter.* u_enqueue.occupied* u_enqueue.head_info* u_enqueue.fetch_*
    u_credit_mgr.credit_ready*}] \
  grant_update [name_set cells {u_credit_mgr.idle* u_credit_mgr.inflight* u_credit_mgr.credit_ready*
    u_enqueue.occupancy* u_enqueue.occupied* u_enqueue.head_* u_enqueue.second_* u_tx_format.u_gate_*}] \
  credit_mgr [name_set cells {u_credit_mgr.*}] \
  enqueue [name_set cells {u_enqueue.*}]]
set cfg_clocks {clk_cfg clk_cfg_out}

# Classes in the order they are tried; each end goes to the first whose rule its worst path meets
set classes {
  crossing   "crossings and reset pins, max and min delay bounds"
  reset_tree "reset distribution, recovery and removal"
  tx_out     "TX outputs to the PHY"
  credit_in  "PHY credit inputs"
  fab_in     "fabric ingress inputs"
  fab_out    "fabric credit outputs"
  scan_port  "scan ports"
  cfg        "configuration within clk_cfg and the AXI ports"
  cfg_link   "configuration to and from the link clock"
  queue_tx   "queue read and bypass through the mux to the TX register"
  queue_in   "queue macro inputs (read address, write data)"
  fifo       "ingress FIFO macros"
  grant_loop "grant loop: arbiter, grant, deficit and credit update"
  credit_mgr "credit manager and reallocation"
  enqueue    "enqueue, free list and entry state"
  fab_logic  "fabric-side counters within clk_fab"
  other      "other"
}

proc in_set {name object} {
  return [dict exists [dict get $::sets $name] $object]
}

# Instance of a path's start or end pin, or the port's name
proc owner {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    return [list port $name]
  }
  return [list cell [string range $name 0 [expr {$slash - 1}]]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

proc path_class {path_end} {
  lassign [owner [get_property $path_end startpoint]] start_kind start
  lassign [owner [get_property $path_end endpoint]] end_kind end
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set start_port [expr {$start_kind eq "port"}]
  set end_port [expr {$end_kind eq "port"}]
  set start_cfg [expr {$start_clock in $::cfg_clocks}]
  set end_cfg [expr {$end_clock in $::cfg_clocks}]
  if {[$path_end is_path_delay]} {
    return crossing
  }
  if {[$path_end check_role] in {recovery removal}} {
    return reset_tree
  }
  if {$end_port && [in_set tx_ports $end]} {
    return tx_out
  }
  if {$start_port && [in_set credit_ports $start]} {
    return credit_in
  }
  if {$start_port && [in_set fab_ports $start]} {
    return fab_in
  }
  if {$end_port && [in_set fab_ports $end]} {
    return fab_out
  }
  if {($start_port && [in_set scan_ports $start]) || ($end_port && [in_set scan_ports $end])} {
    return scan_port
  }
  if {($start_cfg && $end_cfg) || ($start_port && [in_set cfg_ports $start]) || ($end_port && [in_set cfg_ports $end])} {
    return cfg
  }
  if {$start_cfg || $end_cfg} {
    return cfg_link
  }
  if {!$end_port && ([in_set tx_data $end] || (!$start_port && [in_set queue_macros $start]))} {
    return queue_tx
  }
  if {!$end_port && [in_set queue_macros $end]} {
    return queue_in
  }
  if {(!$start_port && [in_set fifo_macros $start]) || (!$end_port && [in_set fifo_macros $end])} {
    return fifo
  }
  if {!$end_port && ([in_set grant $end] || (!$start_port && [in_set eligibility $start] && [in_set grant_update $end]))} {
    return grant_loop
  }
  if {!$end_port && [in_set credit_mgr $end]} {
    return credit_mgr
  }
  if {!$end_port && [in_set enqueue $end]} {
    return enqueue
  }
  if {$end_clock eq "clk_fab"} {
    return fab_logic
  }
  return other
}

# Database instance of a timing pin, or "" for a port
proc pin_inst {pin} {
  if {[lindex [owner $pin] 0] eq "port"} {
    return ""
  }
  return [[sta::sta_to_db_pin $pin] getInst]
}

# Latency of the clock's rising edge at an instance's clock pin (late for setup, early for hold)
proc clock_pin_latency {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    # Database names keep the escapes that the timer's patterns need.
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      return [expr {$::delay eq "max" ? $late : $early}]
    }
  }
  return ""
}

# What a path spends its time on: launch latency, clock to output, cells and wires, the largest
# of each, the capture latency and the check
proc path_cause {path_end} {
  set points [get_property $path_end points]
  set start_inst [pin_inst [get_property $path_end startpoint]]
  set start_arrival [get_property [lindex $points 0] arrival]
  if {$start_inst eq ""} {
    set start_text [format "input arrival %.1f" $start_arrival]
  } elseif {[$path_end is_path_delay]} {
    set start_text [format "start arrival %.1f without clock latency (%s)" $start_arrival \
      [[$start_inst getMaster] getName]]
  } else {
    set launch [clock_pin_latency $start_inst]
    set master [$start_inst getMaster]
    set kind [expr {[$master isBlock] ? "macro clock to output" : "clock to output"}]
    if {$launch eq ""} {
      set start_text [format "start arrival %.1f" $start_arrival]
    } else {
      set start_text [format "launch latency %.1f, %s %.1f (%s)" $launch $kind \
        [expr {$start_arrival - $launch}] [$master getName]]
    }
  }
  set cell_total 0.0
  set wire_total 0.0
  set stages 0
  set cells {}
  set wires {}
  set previous $start_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    set inst [pin_inst $pin]
    if {$inst ne "" && [get_property $pin direction] eq "output"} {
      set cell_total [expr {$cell_total + $step}]
      incr stages
      lappend cells [list $step [[$inst getMaster] getName]]
    } else {
      set wire_total [expr {$wire_total + $step}]
      set net [get_nets -quiet -of_objects $pin]
      lappend wires [list $step [expr {$net eq "" ? [get_full_name $pin] : [get_full_name $net]}]]
    }
  }
  set largest_cells [lrange [lsort -real -decreasing -index 0 $cells] 0 2]
  set largest_wires [lrange [lsort -real -decreasing -index 0 $wires] 0 1]
  set text [format "%s; %d cells %.1f, wires %.1f; capture latency %.1f, %s %.1f, crpr %.1f; required %.1f, arrival %.1f" \
    $start_text $stages $cell_total $wire_total [expr {[$path_end target_clk_delay] * 1e12}] \
    [$path_end check_role] [expr {[$path_end margin] * 1e12}] [expr {[$path_end check_crpr] * 1e12}] \
    [get_property $path_end required] [get_property $path_end arrival]]
  append text "; largest cells " [join [lmap item $largest_cells {format "%s %.1f" [lindex $item 1] [lindex $item 0]}] ", "]
  append text "; largest wires " [join [lmap item $largest_wires {format "%s %.1f" [lindex $item 1] [lindex $item 0]}] ", "]
  return $text
}

# Every timed end with its worst path, by class
proc class_table {heading} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    error "trial: no timed end"
  }
  set failing_ends [find_timing_paths -path_delay $::delay -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 0]
  set stats [dict create]
  set worst [dict create]
  set tns [dict create]
  set other_units [dict create]
  foreach {name title} $::classes {
    dict set stats $name [lrepeat [expr {1 + [llength $::near_slacks]}] 0]
    dict set tns $name 0.0
  }
  foreach path_end $ends {
    set name [path_class $path_end]
    set slack [get_property $path_end slack]
    set counts [dict get $stats $name]
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    set index 1
    foreach limit $::near_slacks {
      if {$slack < $limit} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
    dict set stats $name $counts
    if {$slack < 0} {
      dict set tns $name [expr {[dict get $tns $name] + $slack}]
    }
    if {$name eq "other"} {
      set end_name [lindex [owner [get_property $path_end endpoint]] 1]
      dict incr other_units [lindex [split $end_name .] 0]
    }
    if {![dict exists $worst $name]} {
      dict set worst $name $path_end
    }
  }

  say ""
  say $heading
  say [format "%-10s %-58s %9s %9s %7s %6s %6s %6s" class paths worst_ps tns_ps ends \
    {*}[lmap limit $::near_slacks {string cat "<" $limit}]]
  set classified 0
  set failing 0
  foreach {name title} $::classes {
    lassign [dict get $stats $name] count under_first under_second under_third
    set slack "-"
    if {[dict exists $worst $name]} {
      set slack [format "%.1f" [get_property [dict get $worst $name] slack]]
    }
    say [format "%-10s %-58s %9s %9.1f %7d %6d %6d %6d" $name $title $slack [dict get $tns $name] $count \
      $under_first $under_second $under_third]
    incr classified $count
    incr failing $under_first
  }
  set unclassified [expr {[llength $ends] - $classified}]
  say [format "%d timed ends, %d failing (%d by a separate query), %d unclassified" \
    [llength $ends] $failing [llength $failing_ends] $unclassified]
  if {$unclassified != 0 || $failing != [llength $failing_ends]} {
    error "trial: the classes do not cover every end"
  }
  say "other, by the end's unit: [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $other_units] {string cat $unit " " $count}] {, }]"

  say ""
  say "Worst path of each class"
  foreach {name title} $::classes {
    if {![dict exists $worst $name]} {
      continue
    }
    set path_end [dict get $worst $name]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    say [format "%s %.1f ps: %s -> %s (%s to %s)" $name [get_property $path_end slack] $start $end \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]]
    say "  [path_cause $path_end]"
    report_checks -path_delay $::delay -from [get_property $path_end startpoint] \
      -to [get_property $path_end endpoint] -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 > [file join $::trial_dir paths ${::label}_$name.rpt]
  }
}

class_table "Worst $::check slack by class at $corner_tag in $mode mode (ps)"

# Paths of the link pipeline that the classes hold inside larger groups
set pipeline_paths {
  sram_read    {u_queue.*u_macro} {u_tx_format.phy_tx_*}
  read_address {u_enqueue.grant_*} {u_queue.*u_macro}
  bypass       {u_tx_format.bypass_second*} {u_tx_format.phy_tx_*}
  grant        {u_arbiter.* u_enqueue.occupied* u_credit_mgr.credit_ready*} {u_enqueue.grant_*}
}
say ""
say "Pipeline paths at $corner_tag in $mode mode (ps)"
foreach {name from to} $pipeline_paths {
  set found [find_timing_paths -path_delay $delay -from [get_cells $from] -to [get_cells $to] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $found] == 0} {
    say "$name: no timed path"
    continue
  }
  set path_end [lindex $found 0]
  say [format "%s %.1f ps: %s -> %s" $name [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  say "  [path_cause $path_end]"
  report_checks -path_delay $delay -from [get_property $path_end startpoint] \
    -to [get_property $path_end endpoint] -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > [file join $trial_dir paths ${label}_path_$name.rpt]
}

# Clock trees: late latency at register and macro clock pins, the divider's own register aside
proc tree_figures {} {
  set divider [dict create]
  foreach cell [get_cells -quiet *u_clock_div*] {
    dict set divider [get_full_name $cell] 1
  }
  say ""
  say [format "%-8s %6s %8s %8s %8s %8s" clock sinks min median max skew]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set latencies {}
    set sinks 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      lassign [owner $pin] kind inst
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        continue
      }
      incr sinks
      if {![dict exists $divider $inst]} {
        lappend latencies $late
      }
    }
    if {[llength $latencies] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    say [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock $sinks $low [median $latencies] $high \
      [expr {$high - $low}]]
  }
}

say ""
say "Clock latency at $corner_tag, late rising edge at register and macro clock pins (ps)"
tree_figures

# Census of cells, Vt mix and hold buffers
set census [census $block]
say ""
foreach line [census_lines $census] {
  say $line
}

# Hold repair in this session alone, never saved, to show what the mode and corner would still ask
if {$check eq "hold"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $cts(max_utilization)
  set added 0
  set added_area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      incr added
      set added_area [expr {$added_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
  set hold_area [expr {[dict get $census hold_area] + $added_area}]
  set cell_area [expr {[dict get $census cell_area] + $added_area}]
  say [format "hold repair estimate (margin %.0f ps, not saved): %d cells added, %.1f um2, hold buffers would be %.2f%% of standard-cell area; worst hold after it %.1f ps" \
    $cts(hold_margin) $added $added_area [expr {100.0 * $hold_area / $cell_area}] [worst_slack -min]]
}

close $report
