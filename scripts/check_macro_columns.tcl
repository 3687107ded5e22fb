# Floorplan check of the E/W die's macro columns, sourced by check_floorplan.tcl

# Columns
proc column_of {inst} {
  return [expr {round([um [[$inst getBBox] xMin]] * 1000)}]
}
set columns_found [dict create]
foreach inst $macros {
  dict lappend columns_found [column_of $inst] $inst
}
set column_x [lsort -integer [dict keys $columns_found]]
verdict [expr {[llength $column_x] == [llength $floorplan(columns)]}] \
  "[llength $column_x] macro columns, [llength $floorplan(columns)] planned"

set column_box [dict create]
set index 0
foreach column $floorplan(columns) x $column_x {
  lassign $column name master count orient pin_side
  if {$x eq ""} {
    break
  }
  set members [dict get $columns_found $x]
  set masters [lsort -unique [lmap inst $members {[$inst getMaster] getName}]]
  set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
  verdict [expr {$masters eq [list $master] && [llength $members] == $count}] \
    "column $name holds [llength $members] of [join $masters {, }] (planned $count $master)"
  verdict [expr {$orients eq [list $orient]}] "column $name orientation [join $orients {, }] (planned $orient)"

  # Signal pins must lie on the edge that faces the channel.
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  set pins_right 0
  foreach inst $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [um [$box xMin]])}]
    set x_max [expr {max($x_max, [um [$box xMax]])}]
    set y_min [expr {min($y_min, [um [$box yMin]])}]
    set y_max [expr {max($y_max, [um [$box yMax]])}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([um [$pin_box xMin]] + [um [$pin_box xMax]]) / 2.0}]
      set side [expr {abs($pin_x - [um [$box xMax]]) < abs($pin_x - [um [$box xMin]]) ? "east" : "west"}]
      if {$side ne $pin_side} {
        incr pins_right -1000000
      } else {
        incr pins_right
      }
    }
  }
  verdict [expr {$pins_right > 0}] "column $name pins face $pin_side"
  dict set column_box $name [list $x_min $y_min $x_max $y_max]
  incr index
}

if {[dict size $column_box] == 4} {
  lassign [dict get $column_box FA] fa_x1 fa_y1 fa_x2 fa_y2
  lassign [dict get $column_box FB] fb_x1 fb_y1 fb_x2 fb_y2
  lassign [dict get $column_box QA] qa_x1 qa_y1 qa_x2 qa_y2
  lassign [dict get $column_box QB] qb_x1 qb_y1 qb_x2 qb_y2
  verdict [expr {abs($fa_x1 - $core_llx) <= $tolerance}] "FA against the west core edge"
  verdict [expr {abs($qb_x2 - $core_urx) <= $tolerance}] "QB against the east core edge"
  verdict [expr {$fa_x2 < $fb_x1 && $fb_x2 < $qa_x1 && $qa_x2 < $qb_x1}] "columns in the order FA FB QA QB, west to east"
  foreach {name west east} [list FIFO $fa_x2 $fb_x1 TX $qa_x2 $qb_x1] {
    set width [expr {$east - $west}]
    verdict [expr {$width >= $floorplan(channel_row_min) - $tolerance}] \
      [format "%s channel %.2f um wide (at least %.0f)" $name $width $floorplan(channel_row_min)]
    set widest_row 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[um [$box xMin]] >= $west && [um [$box xMax]] <= $east} {
        set widest_row [expr {max($widest_row, [um [$box dx]])}]
      }
    }
    verdict [expr {$widest_row >= $floorplan(channel_row_min) - $tolerance}] \
      [format "%s channel rows %.2f um wide, enough for taps" $name $widest_row]
  }
}

# Soft blockage on every pin edge
set blocked_columns 0
dict for {name box} $column_box {
  lassign $box x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[um [$blocked yMin]] <= $y1 + $tolerance && [um [$blocked yMax]] >= $y2 - $tolerance
        && ([um [$blocked xMax]] >= $x1 - $floorplan(halo_x) - $floorplan(pin_side_keepout) - $tolerance
        && [um [$blocked xMin]] <= $x2 + $floorplan(halo_x) + $floorplan(pin_side_keepout) + $tolerance)} {
      incr blocked_columns
      break
    }
  }
}
verdict [expr {$blocked_columns == [dict size $column_box]}] \
  "placement blockage on the pin edge of $blocked_columns of [dict size $column_box] columns"
