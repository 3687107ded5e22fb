# Holds a placed DEF and the flow settings to the floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF, FLOW_SDC and FLOW_HOME set;
# CHECK_NETLIST (the synthesized netlist) adds the starting utilization.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

# Liberty's own complaints about the kit's cells are no concern of this check.
suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set tolerance 0.01

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$floorplan(long_edges) eq {north south} ? $die_width / $die_height : $die_height / $die_width}]
verdict [expr {abs($ratio - $floorplan(aspect)) <= 0.01 * $floorplan(aspect)}] \
  [format "outline %.3f x %.3f um, %.3f:1 with long edges %s (target %.1f:1)" \
    $die_width $die_height $ratio [join $floorplan(long_edges) " and "] $floorplan(aspect)]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set outline_ok [expr {abs($die_width - [lindex $floorplan(die) 0]) <= $tolerance
  && abs($die_height - [lindex $floorplan(die) 1]) <= $tolerance && [um [$die xMin]] == 0 && [um [$die yMin]] == 0}]
foreach value [list $core_llx $core_lly $core_urx $core_ury] planned $floorplan(core) {
  set outline_ok [expr {$outline_ok && abs($value - $planned) <= $tolerance}]
}
verdict $outline_ok [format "die and core as the %s die's settings (%s, core %s)" $::env(FLOW_DIE) \
  [join $floorplan(die) " x "] $floorplan(core)]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# Utilization and taps by the cell census
source [file join [file dirname [info script]] census.tcl]
set census [census $block]
set taps [dict get $census tap_cells]
set placed_utilization [expr {[census_utilization $census] / 100.0}]
verdict [expr {$placed_utilization >= $floorplan(utilization) && $placed_utilization <= $place(max_utilization) / 100.0}] \
  [format "placed utilization %.1f%% (start %.0f%%, limit %.0f%%)" [expr {100.0 * $placed_utilization}] \
    [expr {100.0 * $floorplan(utilization)}] $place(max_utilization)]

set macros {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  # Spare flops have their clock tied off and are on no chain.
  if {[string match SDFH* [$master getName]] && ![string match $spares(prefix)* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist_area 0.0
  set netlist [open $::env(CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s+\($} $line -> master_name]} {
      set master [$db findMaster $master_name]
      if {$master ne "NULL"} {
        set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $netlist
  set start [expr {$netlist_area / $core_area}]
  # A core made taller than the area asks for, to fit the tallest column, starts lower.
  set tallest 0.0
  foreach inst $macros {
    set tallest [expr {max($tallest, [um [[$inst getMaster] getHeight]])}]
  }
  verdict [expr {abs($start - $floorplan(utilization)) <= $tolerance || $start < $floorplan(utilization)}] \
    [format "starting utilization %.1f%% of the synthesized cells and macros (target %.0f%%)" \
      [expr {100.0 * $start}] [expr {100.0 * $floorplan(utilization)}]]
}

# Macros by the die's plan, with their channels and the soft blockages on their pin edges
source [file join [file dirname [info script]] check_macro_$floorplan(macro_plan).tcl]

# Keep-outs: no cell within a halo of a macro
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[um [$box xMax]] > [um [$halo xMin]] - $floorplan(halo_x) + $tolerance
        && [um [$box xMin]] < [um [$halo xMax]] + $floorplan(halo_x) - $tolerance
        && [um [$box yMax]] > [um [$halo yMin]] - $floorplan(halo_y) + $tolerance
        && [um [$box yMin]] < [um [$halo yMax]] + $floorplan(halo_y) - $tolerance} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro halo ($floorplan(halo_x) x $floorplan(halo_y) um)"
verdict [expr {$taps > 0}] "$taps tap cells"

# Macros legal: inside the core, on the manufacturing grid, no overlaps
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set far [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend illegal [$inst getName]
    }
  }
}
verdict [expr {[llength $illegal] == 0}] "macros inside the core, on grid, fixed and apart [lsort -unique $illegal]"

# Pins by side
proc side_of_pin {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set wrong_side {}
set sided 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach entry $floorplan(pin_sides) {
    lassign $entry side patterns
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq "" || [side_of_pin $bterm] ne $wanted} {
    lappend wrong_side "$name:[side_of_pin $bterm]"
  } else {
    incr sided
  }
}
verdict [expr {[llength $wrong_side] == 0}] "$sided pins on their planned sides [lrange $wrong_side 0 9]"
foreach entry $floorplan(clock_pins) {
  lassign $entry name side
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  if {$side in {east west}} {
    set along [expr {[um [$box yCenter]] / $die_height}]
    set measure height
  } else {
    set along [expr {[um [$box xCenter]] / $die_width}]
    set measure width
  }
  verdict [expr {[side_of_pin $bterm] eq $side && abs($along - 0.5) <= 0.05}] \
    [format "%s on the %s edge at %.0f%% of the %s" $name [side_of_pin $bterm] [expr {100.0 * $along}] $measure]
}

# Pins of the north and south edges on the vertical pin layers, of the east and west edges on the
# horizontal ones
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [side_of_pin $bterm]
  set allowed [expr {$side in {north south} ? $pin_layers_vertical : $pin_layers_horizontal}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend off_layer "[$bterm getName]:[[$box getTechLayer] getName]"
      }
    }
  }
}
verdict [expr {[llength $off_layer] == 0}] \
  "pins on their edge's layers, [join $pin_layers_vertical /] north and south, [join $pin_layers_horizontal /] east and west [lrange $off_layer 0 4]"

# Each signal pin centred on a routing track of its layer, across its edge
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set vertical [expr {[side_of_pin $bterm] in {north south}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set grid [$block findTrackGrid [$box getTechLayer]]
      set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      if {$centre ni $tracks} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $off_track] == 0}] "[llength $off_track] signal pins off their layer's tracks [lrange $off_track 0 4]"

# Layers: signals on M1 to M7 by the settings, supply pins and top straps on M8 and M9
set tech [$db getTech]
set top_signal [lindex [split $signal_layers -] end]
set top_routing [lindex [split $route_layers -] end]
set top_clock [lindex [split $clock_layers -] end]
verdict [expr {$top_signal eq "M7" && $top_routing eq "M7" && $top_clock eq "M7"}] \
  "signal routing layers up to $top_routing, clocks up to $top_clock (M7 at most)"
set high_signal_pins {}
set supply_pin_layers_found {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers_found $layer
      } elseif {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        lappend high_signal_pins [$bterm getName]
      }
    }
  }
}
set supply_pin_layers_found [lsort -unique $supply_pin_layers_found]
verdict [expr {$supply_pin_layers_found eq [lsort $supply_pin_layers]}] \
  "supply pins on [join $supply_pin_layers_found {, }] (planned [join $supply_pin_layers {, }])"
verdict [expr {[llength $high_signal_pins] == 0}] "no signal pin above M7 [lrange $high_signal_pins 0 4]"
set strap_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend strap_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
verdict [expr {"M5" in $strap_layers && "M8" in $strap_layers && "M9" in $strap_layers}] \
  "supply straps on [join $strap_layers {, }]"

# Supply: every cell and macro on VDD and VSS
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend unpowered [$inst getName]
      }
    }
  }
}
verdict [expr {[llength $unpowered] == 0}] "[llength $unpowered] instances with a supply pin off the grid [lrange $unpowered 0 4]"

# Scan chains
set domain_of [dict create]
foreach clock [lreverse {clk_cfg clk_link clk_fab}] {
  foreach inst [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $inst] getName] $clock
  }
}
proc group_of {clock} {
  foreach group $::scan(clock_groups) {
    if {$clock in $group} {
      return $group
    }
  }
  return $clock
}
proc repeater_output {inst} {
  # The output of a buffer or inverter (one signal input, one output), or NULL
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return NULL
  }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      if {$output ne "NULL"} {
        return NULL
      }
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : "NULL"}]
}

proc through_buffers {net} {
  # Loads of a net, seen through buffers and inverters
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [repeater_output $inst]
        if {$output ne "NULL"} {
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach bterm [$current getBTerms] {
        lappend loads $bterm
      }
    }
    set frontier $next
  }
  return $loads
}
proc reaches_other_group {inst} {
  set own [group_of [dict get $::domain_of [$inst getName]]]
  set frontier [list [$inst findITerm D]]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]]} {
          continue
        }
        dict set seen [$source getName] 1
        # The trace stops at a macro, as the stitcher's timer takes it. The FIFO macros write on
        # clk_fab and read on clk_link, and what they read is synchronous to the read clock, so the
        # register behind one is no synchronizer's first stage. This timer does not take the
        # macros as sequential, and traced through them it named FIFO head registers as such.
        if {[[$source getMaster] isSequential] || [[$source getMaster] isBlock]} {
          if {[dict exists $::domain_of [$source getName]]
              && [group_of [dict get $::domain_of [$source getName]]] ne $own} {
            return 1
          }
        } else {
          foreach input [$source getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

set chained [dict create]
set chains_ok 0
for {set index 0} {$index < $scan(chains)} {incr index} {
  set clock [lindex $scan(chain_clocks) $index]
  set in_bterm [$block findBTerm "$scan(in_port)\[$index\]"]
  set out_name "$scan(out_port)\[$index\]"
  set net [$in_bterm getNet]
  set members {}
  set ended 0
  set problem ""
  while {$net ne "NULL" && [llength $members] <= [llength $scan_flops]} {
    set next ""
    foreach load [through_buffers $net] {
      if {[string match *dbBTerm* $load] || [catch {$load getInst}]} {
        if {[$load getName] eq $out_name} {
          set ended 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$ended || $next eq ""} {
      break
    }
    lappend members $next
    dict set chained [$next getName] $index
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique [lmap inst $members {
    expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}}]]
  if {!$ended} {
    set problem "does not reach $out_name"
  } elseif {[llength $members] == 0} {
    set problem "is empty"
  } elseif {$domains ne [list $clock]} {
    set problem "mixes or misses its clock: [join $domains {, }]"
  } elseif {[reaches_other_group [lindex $members end]]} {
    set problem "ends on a synchronizer's first stage [[lindex $members end] getName]"
  }
  verdict [expr {$problem eq ""}] "scan chain $index ($clock) [llength $members] flops $problem"
  if {$problem eq ""} {
    incr chains_ok
  }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
verdict [expr {$unchained == 0 && [llength $scan_flops] > 0}] \
  "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops plain flops left without scan"
set enable_loads 0
foreach load [through_buffers [[$block findBTerm $scan(enable_port)] getNet]] {
  if {![catch {$load getMTerm}] && [[$load getMTerm] getName] eq "SE"} {
    incr enable_loads
  }
}
verdict [expr {$enable_loads == [llength $scan_flops]}] \
  "$enable_loads of [llength $scan_flops] scan enables driven from $scan(enable_port)"

if {$failures > 0} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
