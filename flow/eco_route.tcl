# Extraction, miss counts, hold-buffer share and the incremental reroute of the ECO sessions

set eco_flow_dir [file dirname [info script]]

proc extract_and_read {spef} {
  set def [file rootname $spef]_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::eco(extractor) -no_init -no_splash -threads 1 -exit \
    [file join $::eco_flow_dir eco_extract.tcl] >& [file rootname $spef]_extract.log
  file delete $def
  # Each corner of the session reads the file
  set scenes [sta::scenes]
  if {[llength $scenes] == 1} {
    read_spef $spef
    return
  }
  foreach scene $scenes {
    read_spef -corner [$scene name] $spef
  }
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

# Master, place and signal nets of every cell, so that the nets of changed cells can be found after
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $net getName
    }]
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $snapshot
}

# Cells added since the snapshot, and their area in um2
proc added_cells {snapshot} {
  set count 0
  set area 0.0
  foreach inst [$::block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    }
  }
  return [list $count $area]
}

# Hold buffers' share of the standard-cell area in percent, by the project's cell census
source [file join [file dirname [info script]] .. scripts census.tcl]

proc hold_buffer_share {} {
  return [census_hold_share [census $::block]]
}

# After a repair between global_route -start_incremental and here: the wires of every net whose
# pins were added, removed, resized or moved are routed afresh, then fill and supplies are restored.
# Returns the detailed router's violation count.
proc reroute_changed {snapshot summary drc_report} {
  set block $::block
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $snapshot $name] && [lrange [dict get $snapshot $name] 0 1] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name entry} $snapshot {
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
  eco_say $summary "[dict size $touched] nets touched, $rerouted of them unrouted for the router"
  global_route -end_incremental

  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $::route_layers -] 0] \
    -top_routing_layer [lindex [split $::route_layers -] 1] -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [read [set channel [open $drc_report]]]]
    close $channel
  }
  eco_say $summary "detailed route left $violations violations"

  filler_placement $::route(fill_cells)
  global_connect
  check_placement -verbose
  return $violations
}

proc write_layout {} {
  write_db [file join $::build_dir 6_eco.odb]
  write_def [file join $::build_dir final.def]
  write_verilog -remove_cells $::route(fill_cells) [file join $::build_dir final.v]
}

# A line for the log and the stage's summary report
proc eco_say {summary text} {
  puts "eco: $text"
  puts $summary "eco: $text"
}
