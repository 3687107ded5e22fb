# Pin sides from the settings; every placed signal pin must lie on the edge that its port matches

set die [$block getDieArea]
set side_count [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach side_entry $floorplan(pin_sides) {
    lassign $side_entry side patterns
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    error "pins: $name matches no side"
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set placed west
  } elseif {[$box xMax] >= [$die xMax]} {
    set placed east
  } elseif {[$box yMax] >= [$die yMax]} {
    set placed north
  } elseif {[$box yMin] <= [$die yMin]} {
    set placed south
  } else {
    set placed inside
  }
  if {$placed ne $planned} {
    error "pins: $name is on the $placed edge, planned $planned"
  }
  dict incr side_count $planned
}
foreach side_entry $floorplan(pin_sides) {
  set side [lindex $side_entry 0]
  puts "pins: [expr {[dict exists $side_count $side] ? [dict get $side_count $side] : 0}] on the $side edge"
}
