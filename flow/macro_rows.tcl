# Macro rows of the H die, slices west to east in the settings' order, and their keep-outs
# The pin plan's generator reads the same places, so it sources this file on its own floorplan.

# Pin edge of each master at R0, from its signal pins
proc pin_edge_at_r0 {master} {
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < [$master getWidth]} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east > 0} {
    error "floorplan: [$master getName] has signal pins on both vertical edges"
  }
  return [expr {$west > 0 ? "west" : "east"}]
}

proc slice_of {inst} {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "floorplan: macro [$inst getName] names no slice"
  }
  return $slice
}

# Each macro's pins face a channel. One lies west of a macro whose pins face west and east of one
# whose pins face east, and two such edges that meet share it. Two backs stand a halo apart each.
set row_orients $floorplan(row_orients)
set row_count [llength $row_orients]
if {[llength $floorplan(row_slices)] != $row_count} {
  error "floorplan: [llength $floorplan(row_slices)] slices in a row and $row_count orientations"
}
set macro_rows [dict create]
foreach row $floorplan(rows) {
  lassign $row row_name master_name edge
  set master [[ord::get_db] findMaster $master_name]
  set by_slice [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_slice [slice_of $inst] $inst
    }
  }
  if {[lsort -integer [dict keys $by_slice]] ne [lsort -integer $floorplan(row_slices)]} {
    error "floorplan: row $row_name needs slices [lsort -integer $floorplan(row_slices)] of $master_name,\
      the netlist has [lsort -integer [dict keys $by_slice]]"
  }
  set insts [lmap slice $floorplan(row_slices) {list $slice [dict get $by_slice $slice]}]
  set r0_edge [pin_edge_at_r0 $master]
  set faces [lmap orient $row_orients {
    if {$orient eq "R0"} {
      set r0_edge
    } elseif {$orient eq "MY"} {
      expr {$r0_edge eq "west" ? "east" : "west"}
    } else {
      error "floorplan: orientation $orient keeps no pins on a vertical edge facing a channel"
    }
  }]

  # Gap before macro i, and after the last: a channel, two halos between backs, or none at an edge
  set gaps {}
  for {set i 0} {$i <= $row_count} {incr i} {
    set west_faces [expr {$i > 0 ? [lindex $faces [expr {$i - 1}]] : ""}]
    set east_faces [expr {$i < $row_count ? [lindex $faces $i] : ""}]
    if {$west_faces eq "east" || $east_faces eq "west"} {
      lappend gaps channel
    } elseif {$west_faces ne "" && $east_faces ne ""} {
      lappend gaps back
    } else {
      lappend gaps edge
    }
  }
  # Places in database units, so that every edge lands on the grid
  set channels [llength [lsearch -all $gaps channel]]
  set width_dbu [$master getWidth]
  set halo_dbu [expr {round($floorplan(halo_x) * $dbu)}]
  set site_dbu [expr {round($site_width * $dbu)}]
  set core_width_dbu [expr {round($core_width * $dbu)}]
  set fixed [expr {$row_count * $width_dbu + [llength [lsearch -all $gaps back]] * 2 * $halo_dbu}]
  set channel_width [expr {(($core_width_dbu - $fixed) / $channels / $site_dbu) * $site_dbu}]
  if {[um $channel_width] < $floorplan(channel_row_min) + 2.0 * $floorplan(halo_x) + $floorplan(channel_row_slack)} {
    error [format "floorplan: row %s leaves channels of %.3f um" $row_name [um $channel_width]]
  }
  # The rounding's remainder widens the middle channel.
  set remainder [expr {$core_width_dbu - $fixed - $channels * $channel_width}]
  set middle_channel [expr {$channels / 2}]

  set x [expr {round($core_llx * $dbu)}]
  set macro_x {}
  set channel_gaps {}
  for {set i 0} {$i <= $row_count} {incr i} {
    set gap [lindex $gaps $i]
    if {$gap eq "channel"} {
      lappend channel_gaps $i
      incr x [expr {$channel_width + ([llength $channel_gaps] - 1 == $middle_channel ? $remainder : 0)}]
    } elseif {$gap eq "back"} {
      incr x [expr {2 * $halo_dbu}]
    }
    if {$i < $row_count} {
      lappend macro_x $x
      incr x $width_dbu
    }
  }
  if {$x != round($core_urx * $dbu)} {
    error [format "floorplan: row %s ends at %.3f um, the core at %.3f" $row_name [um $x] $core_urx]
  }

  # Channels between the macros' pin edges, with the slices that face them
  set core_low [expr {round($core_llx * $dbu)}]
  set core_high [expr {round($core_urx * $dbu)}]
  set channel_spans {}
  foreach i $channel_gaps {
    set west [expr {$i > 0 ? [lindex $macro_x [expr {$i - 1}]] + $width_dbu : $core_low}]
    set east [expr {$i < $row_count ? [lindex $macro_x $i] : $core_high}]
    set slices {}
    if {$i > 0 && [lindex $faces [expr {$i - 1}]] eq "east"} {
      lappend slices [lindex $insts [expr {$i - 1}] 0]
    }
    if {$i < $row_count && [lindex $faces $i] eq "west"} {
      lappend slices [lindex $insts $i 0]
    }
    lappend channel_spans [list [um $west] [um $east] $slices]
  }

  if {$edge eq "south"} {
    set y $core_lly
  } elseif {$edge eq "north"} {
    set y [expr {$core_lly + [snap_down [expr {$core_height - [um [$master getHeight]]}] $row_height]}]
  } else {
    error "floorplan: row $row_name stands on the $edge edge, only north or south serve"
  }

  set boxes {}
  foreach entry $insts orient $row_orients face $faces x $macro_x {
    lassign $entry slice inst
    place_macro -macro_name [$inst getName] -location [list [um $x] $y] -orientation $orient
    $inst setPlacementStatus FIRM
    # The placer puts the macro's pins on their layer's tracks, which can move it up by part of a row.
    set box [$inst getBBox]
    if {[$box xMin] != $x || [um [$box yMin]] < $y - 1e-6 || [um [$box yMin]] >= $y + $row_height
        || [um [$box yMax]] > $core_ury + 1e-6} {
      error "floorplan: [$inst getName] landed at [um [$box xMin]] [um [$box yMin]], planned [um $x] $y"
    }
    lappend boxes [list $slice $inst $orient $face]
  }
  dict set macro_rows $row_name [list $edge $boxes $channel_spans]
  puts [format "floorplan: row %s on the %s edge, %d macros, %d channels of %.3f um (middle %.3f)" \
    $row_name $edge $row_count $channels [um $channel_width] [um [expr {$channel_width + $remainder}]]]
  foreach channel $channel_spans {
    lassign $channel x1 x2 slices
    puts [format "floorplan: row %s channel %.3f to %.3f um, slices %s" $row_name $x1 $x2 [join $slices { }]]
  }
}

# Keep-outs
# Rows are cut a halo away from every macro. A soft blockage along each pin edge keeps the placer's
# cells off the pin access area; the legalizer and repair may still use it.
# The router keeps its vias off a strip of the layer above the pins, inside each pin edge. The
# 128x64 macro's supply bars start 0.024 um behind its pins, and where a track of that layer ran
# over the pins the router dropped vias onto them whose pads shorted or crowded the bars. Off the
# strip it reaches each pin on the pins' own layer from the channel.
set tech [[ord::get_db] getTech]
set pin_layer_above [$tech findRoutingLayer [expr {[[$tech findLayer $floorplan(macro_pin_layer)] getRoutingLevel] + 1}]]
dict for {row_name entry} $macro_rows {
  lassign $entry edge boxes
  foreach macro $boxes {
    lassign $macro slice inst orient pin_side
    set box [$inst getBBox]
    set depth [expr {round(($floorplan(halo_x) + $floorplan(pin_side_keepout)) * $dbu)}]
    set strip [expr {round($floorplan(pin_via_keepout) * $dbu)}]
    if {$pin_side eq "west"} {
      set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
      odb::dbObstruction_create $block $pin_layer_above [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
    } else {
      set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
      odb::dbObstruction_create $block $pin_layer_above [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
    }
    $blockage setSoft
  }
}
