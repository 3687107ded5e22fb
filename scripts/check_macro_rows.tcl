# Floorplan check of the H die's macro rows, sourced by check_floorplan.tcl

set row_height [um [[[$db findMaster $tap_master] getSite] getHeight]]

proc slice_of {inst} {
  if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    return -1
  }
  return $slice
}

# Side of a macro that its signal pins lie on, as placed
proc pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {abs([$pin_box xCenter] - [$box xMin]) < abs([$pin_box xCenter] - [$box xMax])} {
      incr west
    } else {
      incr east
    }
  }
  if {$west > 0 && $east > 0} {
    return both
  }
  return [expr {$west > 0 ? "west" : "east"}]
}

# Rows
set row_x [dict create]
set row_count [llength $floorplan(row_orients)]
set all_faced 1
foreach row $floorplan(rows) {
  lassign $row name master edge
  set members [lsort -real -index 0 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    list [um [[$inst getBBox] xMin]] $inst
  }]]
  set members [lmap member $members {lindex $member 1}]
  set slices [lmap inst $members {slice_of $inst}]
  verdict [expr {$slices eq $floorplan(row_slices)}] \
    "row $name holds [llength $members] $master, slices west to east [join $slices { }] (planned [join $floorplan(row_slices) { }])"

  set bottoms [lsort -unique [lmap inst $members {[$inst getBBox] yMin}]]
  set tops [lsort -unique [lmap inst $members {[$inst getBBox] yMax}]]
  if {$edge eq "south"} {
    set on_edge [expr {[llength $bottoms] == 1 && abs([um [lindex $bottoms 0]] - $core_lly) <= $tolerance}]
  } else {
    set on_edge [expr {[llength $tops] == 1 && [um [lindex $tops 0]] <= $core_ury + $tolerance
      && $core_ury - [um [lindex $tops 0]] < $row_height}]
  }
  verdict $on_edge "row $name in one line against the $edge core edge"

  set orients [lmap inst $members {$inst getOrient}]
  verdict [expr {$orients eq $floorplan(row_orients)}] \
    "row $name orientations [join $orients { }] (planned [join $floorplan(row_orients) { }])"

  # Every macro's pins face a channel wide enough for rows with taps, and its pin edge has a soft
  # blockage of the keep-out's depth.
  set faced 0
  set blocked 0
  set channel_rows {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set box [$inst getBBox]
    set side [pin_side $inst]
    if {$side eq "west"} {
      set near [expr {$index > 0 ? [[[lindex $members [expr {$index - 1}]] getBBox] xMax] : [$core xMin]}]
      set span [list $near [$box xMin]]
    } elseif {$side eq "east"} {
      set far [expr {$index < [llength $members] - 1 ? [[[lindex $members [expr {$index + 1}]] getBBox] xMin] : [$core xMax]}]
      set span [list [$box xMax] $far]
    } else {
      continue
    }
    lassign $span x1 x2
    set widest_row 0.0
    foreach db_row [$block getRows] {
      set row_box [$db_row getBBox]
      if {[$row_box xMin] >= $x1 && [$row_box xMax] <= $x2 && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
        set widest_row [expr {max($widest_row, [um [$row_box dx]])}]
      }
    }
    if {[um [expr {$x2 - $x1}]] >= $floorplan(channel_row_min) + 2.0 * $floorplan(halo_x) - $tolerance
        && $widest_row >= $floorplan(channel_row_min) - $tolerance} {
      incr faced
    }
    lappend channel_rows [format %.2f $widest_row]
    set depth [expr {$floorplan(halo_x) + $floorplan(pin_side_keepout)}]
    foreach blockage [$block getBlockages] {
      set blocked_box [$blockage getBBox]
      set along [expr {[$blocked_box yMin] <= [$box yMin] && [$blocked_box yMax] >= [$box yMax]}]
      set beside [expr {$side eq "west"
        ? abs([um [$blocked_box xMax]] - [um [$box xMin]]) <= $tolerance && [um [expr {[$box xMin] - [$blocked_box xMin]}]] >= $depth - $tolerance
        : abs([um [$blocked_box xMin]] - [um [$box xMax]]) <= $tolerance && [um [expr {[$blocked_box xMax] - [$box xMax]}]] >= $depth - $tolerance}]
      if {$along && $beside && [$blockage isSoft]} {
        incr blocked
        break
      }
    }
  }
  verdict [expr {$faced == [llength $members]}] \
    "row $name: pins of $faced of [llength $members] macros face a channel with rows of at least $floorplan(channel_row_min) um ([join $channel_rows { }] um)"
  verdict [expr {$blocked == [llength $members]}] \
    "row $name: soft blockage on the pin edge of $blocked of [llength $members] macros"

  # The layer above the pins has an obstruction inside every pin edge, so no via lands on the pins.
  set above [[$db getTech] findRoutingLayer [expr {[[[$db getTech] findLayer $floorplan(macro_pin_layer)] getRoutingLevel] + 1}]]
  set strip [expr {round($floorplan(pin_via_keepout) * $dbu)}]
  set kept 0
  foreach inst $members {
    set box [$inst getBBox]
    set side [pin_side $inst]
    foreach obstruction [$block getObstructions] {
      set covered [$obstruction getBBox]
      if {[$covered getTechLayer] ne $above || [$covered yMin] > [$box yMin] || [$covered yMax] < [$box yMax]} {
        continue
      }
      if {($side eq "west" && [$covered xMin] <= [$box xMin] && [$covered xMax] >= [$box xMin] + $strip)
          || ($side eq "east" && [$covered xMax] >= [$box xMax] && [$covered xMin] <= [$box xMax] - $strip)} {
        incr kept
        break
      }
    }
  }
  verdict [expr {$kept == [llength $members]}] \
    "row $name: [$above getName] via keep-out inside the pin edge of $kept of [llength $members] macros"
  dict set row_x $name [lmap inst $members {[$inst getBBox] xMin}]
}

# FIFO macro k below queue macro k, both holding bits 64k to 64k+63
set columns [lsort -unique [lmap {name xs} $row_x {set xs}]]
verdict [expr {[llength $columns] == 1}] "each slice's macros one above the other in every row"
