# Functional ECO of release 1.1 on the routed layout of release 1.0

set ::clock_tree_built 1
set flow_corners {slow fast}
# An absolute path, which load.tcl takes as it is
set load_from $::env(ECO_START)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

# Timing of the start on the sign-off's parasitics
read_spef -corner slow $::env(ECO_SPEF_SS)
read_spef -corner fast $::env(ECO_SPEF_FF)
slack_table start [file join $report_dir eco_function_start_slack.txt]

set summary [open [file join $report_dir eco_function_summary.txt] w]
proc note {line} {
  puts "eco: $line"
  puts $::summary "eco: $line"
  flush $::summary
}

# Fillers go before anything is placed, and come back after routing.
remove_fillers

# Start cells: place, status and the flag that keeps repairs off them
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Pins of every signal net, to find the nets that the edit touches
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set net_touch [dict create]
foreach net [$block getNets] {
  dict set net_touch [$net getName] [$net isDoNotTouch]
}

global_route -start_incremental

# Cones of the patched netlist
source $::env(ECO_CONES)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name in the libraries"
  }
  return $master
}

proc make_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name is already in the layout"
  }
  return [odb::dbNet_create $::block $name]
}

# Database net of a boundary signal. A port's signal is taken behind its input buffer where it has one.
proc boundary_net {kind args} {
  switch $kind {
    register - instance - load {
      lassign $args name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [make_net "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer getFirstOutput] getNet]
        }
      }
      return $net
    }
  }
  error "eco: boundary of kind $kind has no net"
}

# New cells of the cones, and the changed registers' data pins
set new_cells {}
set new_nets [dict create]
set ties {}
set clock_pins {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name is already in the layout"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] $name]
  lappend new_cells $inst
  foreach {pin connection} $pins {
    set iterm [$inst findITerm $pin]
    if {[lindex $connection 0] eq "clock"} {
      lappend clock_pins $iterm
      continue
    }
    if {[lindex $connection 0] eq "boundary" && [lindex $connection 1] eq "constant"} {
      lappend ties [list $iterm [lindex $connection 2]]
      continue
    }
    if {[lindex $connection 0] eq "boundary"} {
      set net [boundary_net {*}[lrange $connection 1 end]]
    } else {
      set net_name [lindex $connection 0]
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [make_net $net_name]
      }
      set net [dict get $new_nets $net_name]
    }
    $iterm connect $net
  }
}

set old_data_nets {}
foreach entry $eco_rewired {
  lassign $entry name pin connection
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_data_nets [$iterm getNet]
  $iterm disconnect
  if {[lindex $connection 0] eq "boundary"} {
    $iterm connect [boundary_net {*}[lrange $connection 1 end]]
  } else {
    $iterm connect [dict get $new_nets [lindex $connection 0]]
  }
}

# Tie cells, one for each constant pin, as the layout has them
set tie_count 0
foreach entry $ties {
  lassign $entry iterm value
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set tie [odb::dbInst_create $block [find_master $master] "eco_tie_$tie_count"]
  set net [make_net "eco_tie_${tie_count}_net"]
  [$tie getFirstOutput] connect $net
  $iterm connect $net
  lappend new_cells $tie
  incr tie_count
}

# Sweep: gates of the old cones that drive nothing any more. Registers, macros, clock cells, tie
# cells, fill and taps stay, and so does a port buffer, so that no input is left unread.
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      return 0
    }
  }
  return 1
}

# Nets go by name here, since one may be reached twice and be destroyed the first time.
set removed_cells {}
set pending [lmap net $old_data_nets {$net getName}]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [sweepable [set inst [$driver getInst]]]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend inputs [$input getName]
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# First places: each new cell at the mean of its nets' anchors, where a net that the layout had
# is anchored at its driver (or port) and a new net at its other cells, in a few rounds
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] {}
}
proc net_anchor {net self} {
  global position
  if {[dict exists $::new_nets [$net getName]] || [string match eco_tie_* [$net getName]]} {
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $self} {
        continue
      }
      if {[dict exists $position [$inst getName]]} {
        set point [dict get $position [$inst getName]]
        if {$point ne ""} {
          lappend points $point
        }
      } else {
        lappend points [inst_center $inst]
      }
    }
    return $points
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [list [inst_center [$driver getInst]]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend points {*}[net_anchor $net $inst]
      }
    }
    if {[llength $points] > 0} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  if {$x eq ""} {
    error "eco: no place found for [$inst getName]"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock pins of new registers go to the leaf net of the nearest unchanged register of the same clock.
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set peers [dict get $eco_clock_peers [$inst getName]]
  lassign [inst_center $inst] x y
  set best ""
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL"} {
      continue
    }
    lassign [inst_center $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register of the clock of [$inst getName] in the layout"
  }
  set leaf [[$best findITerm [[$iterm getMTerm] getName]] getNet]
  $iterm connect $leaf
  note [format "clock of %s from %s (%s), %.1f um away" [$inst getName] [$best getName] [$leaf getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Constraints of the new crossings, now that their registers exist
utl::teeStringBegin
read_sdc $::env(ECO_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+[^\n]*} $sdc_messages first_warning]} {
  error "constraints: $first_warning"
}

# Legal places for the new cells alone: every start cell is locked meanwhile. The repairs may change
# neither start cells nor the nets between them, so that they act on the new paths alone and leave
# the start's hold margins as the sign-off saw them.
proc hold_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::pins_before [$net getName]] && ![dict exists $::new_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
proc release_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] location status touch
      $inst setPlacementStatus $status
      $inst setDoNotTouch $touch
    }
  }
  foreach net [$::block getNets] {
    if {[dict exists $::net_touch [$net getName]]} {
      $net setDoNotTouch [dict get $::net_touch [$net getName]]
    }
  }
}

hold_start_cells
global_connect
detailed_placement

# Repair on the sign-off's parasitics. The timer estimates the wires of new nets and of nets with new
# pins from the placement.
slack_table placed [file join $report_dir eco_function_placed_slack.txt]
repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $cts(max_utilization)
repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $cts(max_utilization)
detailed_placement
release_start_cells
global_connect

# Cells added, removed and moved
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 0] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set new_registers [llength [lsearch -all -inline -not -glob [lmap cell $eco_cells {lindex $cell 0}] eco_*]]
note "[llength $added] cells added ($new_registers registers, none on a scan chain, $tie_count ties,\
  [expr {[llength $added] - [llength $eco_cells] - $tie_count}] from repair)"
note "[llength $removed_cells] cells removed: [join $removed_cells { }]"
note "[llength $moved] start cells moved"
if {[llength $moved] > 0} {
  error "eco: start cells moved: [join [lrange $moved 0 9] { }]"
}

# Wires of every net whose pins changed are routed afresh.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
  }
}
proc unroute {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set unrouted [unroute $touched]
note "[llength $touched] nets with changed pins, $unrouted of them had wires"
global_route -end_incremental

# Detailed route. An ECO's route can stop on a pin without access (DRT-1231) on a net that was not
# touched; that net's wires are then taken up as well and the route runs again.
set drc_report [file join $report_dir eco_function_drc.rpt]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_layers -] 0] \
      -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
  } message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked [lmap word [regexp -all -inline {[^\s'"]+} $message] {
    if {[$block findNet $word] eq "NULL"} continue
    set word
  }]
  if {[llength $blocked] == 0} {
    error $message
  }
  lappend touched {*}$blocked
  note "detailed route stopped on pin access (DRT-1231), [unroute $blocked] more nets unrouted: [join $blocked { }]"
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [set channel [open $drc_report]]]]
  close $channel
}
note "detailed route left $violations violations"

# The kit has no antenna rules, so this stays at 0 unless the technology changes.
set antennas [check_antennas]
note "$antennas antenna violations"
if {$antennas > 0} {
  error "eco: antenna violations on the rerouted nets"
}
note "[llength [lsort -unique $touched]] nets rerouted"

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

write_db [file join $build_dir 7_function.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $route(fill_cells) [file join $build_dir final.v]

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef
slack_table final [file join $report_dir eco_function_slack.txt]
note [format "extracted setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $summary
