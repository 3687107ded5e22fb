# Vt recovery on the timing ECO's database, one of sign-off's modes a session

# RECOVER_PASS is search (swap cells and keep those that hold the rule), verify (take the swaps of
# the sessions before and undo those that break the rule in this mode) or check (fail on any).
set mode $::env(RECOVER_MODE)
set pass $::env(RECOVER_PASS)
if {$pass ni {search verify check}} {
  error "recover: no pass $pass"
}

# Both corners, the ECO's database and its extracted wires
set flow_corners {slow fast}
set load_from 6_eco.odb
set load_mode $mode
source [file join [file dirname [info script]] eco_session.tcl]
set swap_file [file join $report_dir recover_swaps.tsv]
extract_and_read [file join $build_dir recover_$mode.spef]
read_mode_sdc $mode recover
set_propagated_clock [all_clocks]

proc say {text} {
  puts "recover: $::mode $::pass: $text"
}

# Standard-cell leakage at SS in mW, macros aside
proc leakage_mw {} {
  with_output_to_variable text {report_power -corner slow -format json -digits 6}
  foreach group {Total Macro} {
    set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text -> watts]} {
      error "recover: no $group leakage in the power report"
    }
    set leakage($group) $watts
  }
  return [expr {1e3 * ($leakage(Total) - $leakage(Macro))}]
}

proc vt_of {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return ""
  }
  return $vt
}

proc with_vt {master_name vt} {
  return [regsub {_(R|L|SL)$} $master_name _$vt]
}

# Worst setup and hold slack of the paths through a cell, over both corners, in ps
proc through_slack {inst_name} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [dict get $::sta_cells $inst_name]] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

proc swap_master {inst_name master_name} {
  replace_cell [dict get $::sta_cells $inst_name] $master_name
}

# Output pins that drive a cell's inputs. A swap changes the load on them, and so the paths through
# them that do not pass through the cell.
proc driver_pins {inst_name} {
  if {![dict exists $::driver_cache $inst_name]} {
    set drivers {}
    foreach pin [get_pins -of_objects [dict get $::sta_cells $inst_name]] {
      if {[get_property $pin direction] ne "input" || [set net [get_property $pin net]] eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend drivers $driver
      }
    }
    dict set ::driver_cache $inst_name $drivers
  }
  return [dict get $::driver_cache $inst_name]
}
set driver_cache [dict create]

proc pin_slack {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

proc within_rule {slack before} {
  lassign $slack setup hold
  lassign $before setup_before hold_before
  return [expr {$setup >= min($::recover(setup_floor), $setup_before)
    && $hold >= min($::recover(hold_floor), $hold_before)}]
}

# The rule, against the slack before any swap: setup stays at the floor or, where it was below, does
# not fall, and so does hold at the hold floor. It holds for the paths through the cell and through
# the pins that drive it.
proc holds_rule {inst_name} {
  if {![within_rule [through_slack $inst_name] [dict get $::before_slack $inst_name]]} {
    return 0
  }
  foreach pin [driver_pins $inst_name] {
    if {![within_rule [pin_slack $pin] [dict get $::before_pin_slack [get_full_name $pin]]]} {
      return 0
    }
  }
  return 1
}

# A swap can also slow paths that do not pass through the cell, through its input pins' loads on the
# driver, so the worst slack of the whole design is held to the same rule.
proc design_holds_rule {} {
  return [expr {[worst_slack -max] >= min($::recover(setup_floor), $::before_setup)
    && [worst_slack -min] >= min($::recover(hold_floor), $::before_hold)}]
}

# Cells whose Vt may change
# Clock-tree cells, clock gates and the divider stay as they are, because their Vt moves clock
# latency, and so do registers: a higher Vt has a smaller clock pin, which speeds up its leaf and
# moves the mean arrival that the port budgets count from. A cell is left out when any of its pins
# is a register's clock pin, carries a clock or sits on a clock net. Spares, fixed cells and cells
# whose flavours differ in size or pins stay too.
set sta_cells [dict create]
foreach cell [get_cells *] {
  dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set candidates {}
set left_out [dict create clock 0 register 0 dont_touch 0 spare 0 footprint 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set vt [vt_of [$master getName]]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || $vt ni {SL L}} {
    continue
  }
  set name [$inst getName]
  if {[string match $spares(prefix)* $name]} {
    dict incr left_out spare
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr left_out dont_touch
    continue
  }
  # Clock gates keep the flavour that the clock tree stage gave them
  if {[string match ICG* [$master getName]]} {
    dict incr left_out clock
    continue
  }
  set on_clock ""
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    set net [get_property $pin net]
    if {[get_property $pin is_register_clock]} {
      set on_clock register
      break
    }
    # An open pin gives no net, which the timer spells NULL
    if {[llength [get_property $pin clocks]] > 0 || ($net ni {"" NULL} && [dict exists $clock_nets [get_full_name $net]])} {
      set on_clock clock
      break
    }
  }
  if {$on_clock ne ""} {
    dict incr left_out $on_clock
    continue
  }
  set fits 1
  foreach target [lrange {SL L R} [expr {[lsearch {SL L R} $vt] + 1}] end] {
    set other [[ord::get_db] findMaster [with_vt [$master getName] $target]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
        || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]} {
      set fits 0
    }
  }
  if {!$fits} {
    dict incr left_out footprint
    continue
  }
  lappend candidates $name
}

# The state before any swap
set before_census [census $block]
set before_leakage [leakage_mw]
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
set before_slack [dict create]
set before_pin_slack [dict create]
foreach name $candidates {
  dict set before_slack $name [through_slack $name]
  foreach pin [driver_pins $name] {
    dict set before_pin_slack [get_full_name $pin] [pin_slack $pin]
  }
}
say [format "%d cells may change Vt; left out %d on clock nets, %d registers, %d fixed, %d spares, %d whose flavours differ" \
  [llength $candidates] [dict get $left_out clock] [dict get $left_out register] [dict get $left_out dont_touch] \
  [dict get $left_out spare] [dict get $left_out footprint]]
say [format "before: worst setup %.1f ps, worst hold %.1f ps (both corners), standard-cell leakage at SS %.4f mW" \
  $before_setup $before_hold $before_leakage]

# Swaps of the earlier sessions, as instance, original master and new master
set swaps [dict create]
if {$pass ne "search"} {
  set channel [open $swap_file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name original changed
    if {![dict exists $before_slack $name] || [[$block findInst $name] getMaster] eq "NULL"
        || [[[$block findInst $name] getMaster] getName] ne $original} {
      error "recover: the swap of $name from $original is not of this database"
    }
    dict set swaps $name [list $original $changed]
    swap_master $name $changed
  }
  close $channel
}

# Tries the swap of every cell in names to the Vt, and undoes the swaps of those that break the rule,
# or of all of them when the design's worst slack still does. Returns the names undone.
proc try_swaps {names vt} {
  set lower [lindex {SL L R} [expr {[lsearch {SL L R} $vt] - 1}]]
  foreach name $names {
    set master_name [[[$::block findInst $name] getMaster] getName]
    if {![dict exists $::swaps $name]} {
      dict set ::swaps $name [list $master_name $master_name]
    }
    swap_master $name [with_vt $master_name $vt]
  }
  set broken {}
  foreach name $names {
    if {![holds_rule $name]} {
      lappend broken $name
    }
  }
  foreach name $broken {
    swap_master $name [with_vt [[[$::block findInst $name] getMaster] getName] $lower]
  }
  if {![design_holds_rule]} {
    foreach name $names {
      if {$name ni $broken} {
        swap_master $name [with_vt [[[$::block findInst $name] getMaster] getName] $lower]
      }
    }
    set broken $names
  }
  foreach name $names {
    dict set ::swaps $name [list [lindex [dict get $::swaps $name] 0] \
      [[[$::block findInst $name] getMaster] getName]]
  }
  return $broken
}

# Search
# Each step takes the cells of one Vt, most setup slack first, in batches. Cells of a batch that
# break the rule are tried again in smaller batches, and at last one at a time.
if {$pass eq "search"} {
  foreach step $recover(steps) {
    lassign $step from to
    set queue {}
    foreach name $candidates {
      set setup [lindex [dict get $before_slack $name] 0]
      if {[vt_of [[[$block findInst $name] getMaster] getName]] eq $from && $setup >= $recover(setup_floor)} {
        lappend queue [list $name $setup]
      }
    }
    set queue [lmap entry [lsort -real -decreasing -index 1 [lsort -index 0 $queue]] {lindex $entry 0}]
    set tried [llength $queue]
    set batch $recover(first_batch)
    set rounds 0
    while {[llength $queue] > 0} {
      incr rounds
      set retry {}
      for {set first 0} {$first < [llength $queue]} {incr first $batch} {
        lappend retry {*}[try_swaps [lrange $queue $first [expr {$first + $batch - 1}]] $to]
      }
      if {$batch == 1} {
        break
      }
      set queue $retry
      set batch [expr {max(1, $batch / $recover(batch_divisor))}]
    }
    say [format "%s to %s: %d cells tried in %d rounds, %d kept" $from $to $tried $rounds \
      [expr {$tried - [llength $retry]}]]
  }
}

# Verify and check
# Swaps that break the rule in this mode are undone, and the rest are timed again until none does.
# The search ends the same way, since a later swap can slow a path through an earlier one.
set undone 0
while 1 {
  set broken {}
  foreach name [lsort [dict keys $swaps]] {
    lassign [dict get $swaps $name] original changed
    if {$original ne $changed && ![holds_rule $name]} {
      lappend broken $name
    }
  }
  if {[llength $broken] == 0 && ![design_holds_rule]} {
    error [format "recover: the design's worst slack breaks the rule (setup %.1f ps, hold %.1f ps) where no swapped cell does" \
      [worst_slack -max] [worst_slack -min]]
  }
  if {[llength $broken] == 0} {
    break
  }
  if {$pass eq "check"} {
    error "recover: [llength $broken] swapped cells break the rule, first [lindex $broken 0]"
  }
  foreach name $broken {
    swap_master $name [lindex [dict get $swaps $name] 0]
    dict set swaps $name [list [lindex [dict get $swaps $name] 0] [lindex [dict get $swaps $name] 0]]
  }
  incr undone [llength $broken]
}
say "$undone swaps undone"

# Swaps kept, the database and the layout files
set channel [open $swap_file w]
set kept 0
foreach name [lsort [dict keys $swaps]] {
  lassign [dict get $swaps $name] original changed
  if {$original ne $changed} {
    puts $channel [join [list $name $original $changed] \t]
    incr kept
  }
}
close $channel
write_db [file join $build_dir 6_recover.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $route(fill_cells) [file join $build_dir final.v]

# Before and after
set after_census [census $block]
set summary [open [file join $report_dir recover_$mode.txt] w]
foreach {label census} [list before $before_census after $after_census] {
  foreach vt $census_vts {
    set line [format "%-6s Vt %-2s %6d cells (%.2f%%)" $label $vt [dict get $census vt_cells $vt] \
      [census_vt_share $census $vt]]
    say $line
    puts $summary $line
  }
}
foreach line [list \
  [format "%d cells at a higher Vt than the ECO's database" $kept] \
  [format "standard-cell leakage at SS %.4f mW before, %.4f mW after" $before_leakage [leakage_mw]] \
  [format "worst setup %.1f ps before, %.1f ps after; at SS %.1f ps after" $before_setup [worst_slack -max] \
    [worst_slack -max -corner slow]] \
  [format "worst hold %.1f ps before, %.1f ps after; at FF %.1f ps after" $before_hold [worst_slack -min] \
    [worst_slack -min -corner fast]]] {
  say $line
  puts $summary $line
}
close $summary
