# Pin plan of a die whose macros stand in rows: the pins by the settings' rules, on a floorplan of the
# die's own outline and macro places, written as a DEF from which scripts/pin_table.py makes the table.
# openroad -exit scripts/pin_plan.tcl, with FLOW_DIE, FLOW_HOME, FLOW_NETLIST and PIN_PLAN_DEF set.

source [file join [file dirname [info script]] .. flow settings.tcl]

if {$floorplan(macro_plan) ne "rows"} {
  error "pin_plan: the $::env(FLOW_DIE) die's macros stand in $floorplan(macro_plan), and its pins are release 1.0's"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $design_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

lassign $floorplan(die) die_width die_height
lassign $floorplan(core) core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set site_master [[$db findMaster $tap_master] getSite]
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]
source [file join [file dirname [info script]] .. flow macro_rows.tcl]

# Ports by name, buses expanded in bit order
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
proc port_bits {name} {
  set bits [lsearch -all -inline -glob $::signal_ports "$name\\\[*\\\]"]
  if {[llength $bits] == 0} {
    if {$name ni $::signal_ports} {
      error "pin_plan: no port $name"
    }
    return [list $name]
  }
  return [lsort -integer -index 1 [lmap bit $bits {list $bit [regsub {.*\[(\d+)\]$} $bit {\1}]}]]
}
proc names {bits} {
  return [lmap bit $bits {lindex $bit 0}]
}

# A clock pin moves to the middle of its run.
proc centre_clocks {order} {
  foreach entry $::floorplan(clock_pins) {
    set clock [lindex $entry 0]
    set at [lsearch -exact $order $clock]
    if {$at >= 0} {
      set order [lreplace $order $at $at]
      set order [linsert $order [expr {[llength $order] / 2}] $clock]
    }
  }
  return $order
}

# Pin order on each long edge, by channel west to east: each facing slice's bits, then the pins
# that follow that slice, and a clock pin in the middle
set runs [dict create]
foreach entry $floorplan(slice_pins) {
  lassign $entry edge row_name bus width
  lassign [dict get $macro_rows $row_name] row_edge boxes channels
  if {$row_edge ne $edge} {
    error "pin_plan: row $row_name stands on the $row_edge edge, its pins are planned on the $edge edge"
  }
  set bits [names [port_bits $bus]]
  foreach channel $channels {
    lassign $channel x1 x2 slices
    set order {}
    foreach slice $slices {
      lappend order {*}[lrange $bits [expr {$slice * $width}] [expr {($slice + 1) * $width - 1}]]
      foreach extra $floorplan(slice_extra_pins) {
        lassign $extra extra_edge extra_slice ports
        if {$extra_edge eq $edge && $extra_slice == $slice} {
          foreach port $ports {
            lappend order {*}[names [port_bits $port]]
          }
        }
      }
    }
    # Pins keep a halo off the macros' pin edges.
    dict lappend runs $edge [list [expr {$x1 + $floorplan(halo_x)}] [expr {$x2 - $floorplan(halo_x)}] [centre_clocks $order]]
  }
}

# The short edges hold their ports over the central band, in the order of the side's patterns and
# with a clock pin in the middle.
set band_low [tcl::mathfunc::max {*}[lmap {name entry} $macro_rows {
  if {[lindex $entry 0] ne "south"} continue
  um [tcl::mathfunc::max {*}[lmap macro [lindex $entry 1] {[[lindex $macro 1] getBBox] yMax}]]
}]]
set band_high [tcl::mathfunc::min {*}[lmap {name entry} $macro_rows {
  if {[lindex $entry 0] ne "north"} continue
  um [tcl::mathfunc::min {*}[lmap macro [lindex $entry 1] {[[lindex $macro 1] getBBox] yMin}]]
}]]
foreach entry $floorplan(pin_sides) {
  lassign $entry edge patterns
  if {$edge ni {west east}} {
    continue
  }
  set order {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $signal_ports $pattern]] {
      if {$name ni $order} {
        lappend order $name
      }
    }
  }
  dict lappend runs $edge [list [expr {$band_low + $floorplan(halo_y)}] [expr {$band_high - $floorplan(halo_y)}] [centre_clocks $order]]
}

# Pins
# Each run spreads its pins evenly over its span. Neighbours alternate between the edge's two
# layers, each pin on a track of its own layer and as deep as the layer's minimum area asks.
proc tracks {layer along} {
  set grid [$::block findTrackGrid $layer]
  return [expr {$along eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}
proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set placed [dict create]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
dict for {edge edge_runs} $runs {
  set vertical [expr {$edge in {north south}}]
  set layer_names [expr {$vertical ? $pin_layers_vertical : $pin_layers_horizontal}]
  set layers [lmap name $layer_names {$tech findLayer $name}]
  set along [expr {$vertical ? "x" : "y"}]
  set last [dict create]
  foreach run $edge_runs {
    lassign $run low high order
    set count [llength $order]
    set pitch [expr {($high - $low) / $count}]
    if {$pitch < $floorplan(pin_pitch)} {
      error [format "pin_plan: %d pins on the %s edge from %.3f to %.3f um, %.3f um apart" $count $edge $low $high $pitch]
    }
    set index 0
    foreach name $order {
      if {[dict exists $placed $name]} {
        error "pin_plan: $name is planned twice"
      }
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set width [$layer getWidth]
      set depth [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
      set centre [nearest [tracks $layer $along] [expr {round(($low + ($index + 0.5) * $pitch) * $dbu)}]]
      set layer_name [$layer getName]
      if {[dict exists $last $layer_name] && $centre - [dict get $last $layer_name] < 2 * [$layer getPitch]} {
        error "pin_plan: $name on $layer_name is less than two tracks from the pin before it"
      }
      dict set last $layer_name $centre
      set half [expr {$width / 2}]
      switch $edge {
        north { set box [list [expr {$centre - $half}] [expr {$die_y - $depth}] [expr {$centre + $half}] $die_y] }
        south { set box [list [expr {$centre - $half}] 0 [expr {$centre + $half}] $depth] }
        west  { set box [list 0 [expr {$centre - $half}] $depth [expr {$centre + $half}]] }
        east  { set box [list [expr {$die_x - $depth}] [expr {$centre - $half}] $die_x [expr {$centre + $half}]] }
      }
      set bterm [$block findBTerm $name]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$box
      $bpin setPlacementStatus FIRM
      dict set placed $name $edge
      incr index
    }
    puts [format "pin_plan: %s edge, %d pins from %.3f to %.3f um, %.3f um apart" $edge $count $low $high $pitch]
  }
}

set unplanned [lmap name $signal_ports {
  if {[dict exists $placed $name]} continue
  set name
}]
if {[llength $unplanned] > 0} {
  error "pin_plan: [llength $unplanned] ports have no place, first [lindex $unplanned 0]"
}
write_def $::env(PIN_PLAN_DEF)
puts "pin_plan: [dict size $placed] pins written to $::env(PIN_PLAN_DEF)"
