# The block's LEF against the flow's settings: pin sides and layers, supply pins, core obstruction

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  puts "lef: FAIL no macro $design_top in $::env(CHECK_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

proc edge_of {box width height} {
  set edges {}
  if {[$box xMin] == 0} { lappend edges west }
  if {[$box xMax] == $width} { lappend edges east }
  if {[$box yMin] == 0} { lappend edges south }
  if {[$box yMax] == $height} { lappend edges north }
  return $edges
}

# Signal pins on their side, on a layer of that side's direction
set layers_of_side [dict create west $pin_layers_horizontal east $pin_layers_horizontal \
  north $pin_layers_vertical south $pin_layers_vertical]
set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach side_entry $floorplan(pin_sides) {
    lassign $side_entry candidate patterns
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    lappend failures "$name matches no side"
    continue
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$side ni [edge_of $box $width $height]} {
        lappend failures "$name is not on the $side edge"
      }
      if {$layer ni [dict get $layers_of_side $side]} {
        lappend failures "$name is on $layer, not on [join [dict get $layers_of_side $side] { or }]"
      }
      dict incr counts "$side $layer"
    }
  }
  if {$shapes == 0} {
    lappend failures "$name has no shape"
  }
}

# Supply pins on the top layers only, each on all of them
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr found [[$box getTechLayer] getName]
    }
  }
  foreach layer [dict keys $found] {
    if {$layer ni $supply_pin_layers} {
      lappend failures "[$mterm getName] has shapes on $layer"
    }
  }
  foreach layer $supply_pin_layers {
    if {![dict exists $found $layer]} {
      lappend failures "[$mterm getName] has no strap on $layer"
    }
  }
  lappend supplies "[$mterm getName] ([$mterm getSigType]) [join [lmap {layer count} $found { list $count on $layer }] {, }]"
}
if {[llength $supplies] != 2} {
  lappend failures "[llength $supplies] supply pins, not VDD and VSS"
}

# Every signal layer obstructed over the whole core, so that no route of the chip crosses the block
lassign [lmap value $floorplan(core) { expr {round($value * $dbu)} }] core_x0 core_y0 core_x1 core_y1
lassign [split $signal_layers -] lowest highest
set lowest [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $lowest || $level > $highest} {
    continue
  }
  set whole 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $core_x0 && [$box yMin] <= $core_y0 && \
        [$box xMax] >= $core_x1 && [$box yMax] >= $core_y1} {
      set whole 1
    }
  }
  if {!$whole} {
    lappend failures "[$layer getName] is not obstructed over the core"
  }
}

# Symmetry, which the chip's placements of the die need
set symmetry {}
foreach {axis method} {X getSymmetryX Y getSymmetryY R90 getSymmetryR90} {
  if {[$master $method]} {
    lappend symmetry $axis
  }
}
set wanted {}
foreach axis {X Y R90} {
  if {$axis in $views(lef_symmetry)} {
    lappend wanted $axis
  }
}
if {$symmetry ne $wanted} {
  lappend failures "symmetry [expr {$symmetry eq "" ? "none" : $symmetry}], the settings give\
    [expr {$wanted eq "" ? "none" : $wanted}]"
}

puts "lef: [format %.3f [expr {double($width) / $dbu}]] x [format %.3f [expr {double($height) / $dbu}]] um"
foreach key [lsort [dict keys $counts]] {
  puts "lef: [dict get $counts $key] pin shapes on the $key"
}
foreach supply $supplies {
  puts "lef: $supply"
}
puts "lef: symmetry [expr {$symmetry eq "" ? "none" : $symmetry}]"
foreach failure $failures {
  puts "lef: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "lef: PASS"
