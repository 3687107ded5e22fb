# Metal-only ECO of release 1.3 on the routed layout of release 1.2

set ::clock_tree_built 1
set flow_corners {slow fast}
# An absolute path, which load.tcl takes as it is
set load_from $::env(ECO_START)
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set report_dir [file join $build_dir reports]
set_propagated_clock [all_clocks]

# The changed nets keep to the planned layers, so that the masks above them stay as they are.
set eco_top_layer $::env(ECO_TOP_LAYER)
set eco_route_layers [lindex [split $route_layers -] 0]-$eco_top_layer
set_routing_layers -signal $eco_route_layers -clock [lindex [split $clock_layers -] 0]-$eco_top_layer

set summary [open [file join $report_dir eco_metal_summary.txt] w]
proc note {line} {
  puts "eco: $line"
  puts $::summary "eco: $line"
  flush $::summary
}

# Start cells: master, place, orientation and status, which must all come through unchanged
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places]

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

global_route -start_incremental

# Connections of the change
source $::env(ECO_EDITS)
set dont_touch_held {}
foreach edit $eco_edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  # Spares and their tie nets are dont_touch, which is lifted for the edit and given back after it.
  set held {}
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  lappend dont_touch_held {*}$held
}

# A net that has no pin left is removed
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    note "net [$net getName] has no pin and is removed"
    odb::dbNet_destroy $net
  }
}

# A net that lost a pin is routed afresh, since its old wires reach that pin. A net that only
# gained pins keeps its wires, and the router adds the branches to them.
set pins_after [net_pins]
set touched {}
set unrouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  lappend touched $name
  set old_pins [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set lost [lmap pin $old_pins {expr {$pin in $pins ? [continue] : $pin}}]
  set net [$block findNet $name]
  if {[llength $lost] > 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
note "[llength $eco_edits] pin connections, [llength $touched] nets with changed pins, $unrouted of them lost a pin and were unrouted"
note "nets with changed pins: [join [lsort $touched] { }]"

utl::teeStringBegin
global_route -end_incremental -congestion_report_file [file join $report_dir eco_metal_congestion.rpt]
set incremental_log [utl::teeStringEnd]
if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%} $incremental_log]} {
  lassign [route_overflow $incremental_log] overflow overflow_h overflow_v
  note "global route overflow $overflow (H $overflow_h, V $overflow_v)"
  if {$overflow > 0} {
    error "eco: global route overflow $overflow"
  }
}

# Detailed route
set drc_report [file join $report_dir eco_metal_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $route_layers -] 0] \
  -top_routing_layer [lindex [split $route_layers -] 1] -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [set channel [open $drc_report]]]]
  close $channel
}
note "detailed route left $violations violations"
if {$violations > 0} {
  error "eco: detailed route left $violations violations"
}

foreach object [lsort -unique $dont_touch_held] {
  $object setDoNotTouch 1
}

# No cell may have moved, changed master or come and gone, fill and taps included.
set end_places [cell_places]
set moved 0
dict for {name cell_place} $start_places {
  if {![dict exists $end_places $name] || [dict get $end_places $name] ne $cell_place} {
    incr moved
    note "cell $name changed: $cell_place"
  }
}
set added [expr {[dict size $end_places] - [dict size $start_places] + $moved}]
note "[dict size $end_places] cells, $moved start cells changed or gone, $added added"
if {$moved > 0 || [dict size $end_places] != [dict size $start_places]} {
  error "eco: the base layers changed"
}

write_db [file join $build_dir 7_metal.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $route(fill_cells) [file join $build_dir final.v]

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef [file join $build_dir final.spef]
write_spef $spef
read_spef $spef
slack_table final [file join $report_dir eco_metal_slack.txt]
note [format "extracted setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Paths through the change, at each corner
set change_pins {}
foreach edit $eco_edits {
  lassign $edit inst_name pin_name
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {[llength $pin] > 0 && [get_property $pin direction] eq "input"} {
    lappend change_pins $pin
  }
}
set report [file join $report_dir eco_metal_paths.rpt]
set change_slacks {}
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $change_pins -path_delay $delay -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco: no $delay path through the change at $corner"
    }
    set worst [get_property [lindex $paths 0] slack]
    note [format "through the change, %s %s slack %.1f ps to %s" $corner $delay $worst \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
    lappend change_slacks $worst
  }
}
with_output_to_variable paths_text {
  report_checks -through $change_pins -path_delay min_max -group_path_count 10 -fields {cap slew} -digits 1
}
set channel [open $report w]
puts $channel $paths_text
close $channel

# A miss through the change is mended in the change file with spare delay cells or buffers, since
# the stage may add no cell.
if {[tcl::mathfunc::min {*}$change_slacks] < 0} {
  error "eco: a path through the change misses, see $report"
}
close $summary
