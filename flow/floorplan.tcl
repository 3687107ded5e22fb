# Floorplan: outline, macros, keep-outs, pins and taps

source [file join [file dirname [info script]] load.tcl]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The generated clock clk_cfg is defined on the clock select's output, so it keeps its name and size.
# The revision bits' tie cells stay as they are, also the one whose output is open, so that a
# metal-only change can move a bit's net to the other cell.
foreach pattern $floorplan(dont_touch) {
  foreach inst [get_cells -quiet -hierarchical $pattern] {
    set_dont_touch $inst
  }
}

# Area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze, so that a later netlist moves neither the block's edges nor its pins.
lassign $floorplan(die) die_width die_height
lassign $floorplan(core) core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, starting utilization %.1f%% of the fixed core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set site_master [[[ord::get_db] findMaster $tap_master] getSite]
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
foreach {name value step} [list "core width" $core_width $site_width "core height" $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $name $value um is not a whole number of [format %.3f $step] um steps"
  }
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros and their keep-outs, by the die's plan
source [file join [file dirname [info script]] macro_$floorplan(macro_plan).tcl]

# Rows and taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $floorplan(halo_x) \
  -halo_width_y $floorplan(halo_y) \
  -row_min_width $floorplan(channel_row_min)

# Pins
# Chip integration holds each die's pins as its table gives them, so each signal pin is made exactly
# as the table has it, on its layer with its rectangle, and is fixed. The table must name every
# signal port of the netlist and nothing else.
set pin_table [file join [file dirname [info script]] $floorplan(pin_table)]
set table_file [open $pin_table]
set table_rows [split [read $table_file] \n]
close $table_file
set tech [[ord::get_db] getTech]
set table_pins [dict create]
foreach line $table_rows {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] kind name direction layer x1 y1 x2 y2 edge order
  if {$kind eq "outline"} {
    if {abs($x2 - $die_width) > 1e-6 || abs($y2 - $die_height) > 1e-6} {
      error "pins: the table's outline $x2 x $y2 um is not the die's $die_width x $die_height um"
    }
  } elseif {$kind eq "pin"} {
    dict lappend table_pins $name [list $direction $layer $x1 $y1 $x2 $y2]
  } elseif {$kind ne "kind"} {
    error "pins: unreadable row in $pin_table: $line"
  }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set missing {}
foreach name $signal_ports {
  if {![dict exists $table_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $table_pins] {
  if {$name ni $signal_ports} {
    lappend extra $name
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports missing from $pin_table, first [lindex [lsort $missing] 0]"
}
if {[llength $extra] > 0} {
  error "pins: [llength $extra] pins of $pin_table are not ports of the netlist, first [lindex [lsort $extra] 0]"
}

foreach name $signal_ports {
  set bterm [$block findBTerm $name]
  if {[llength [$bterm getBPins]] > 0} {
    error "pins: $name already has a pin shape"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $table_pins $name] {
    lassign $shape direction layer_name x1 y1 x2 y2
    if {$direction ne [string tolower [$bterm getIoType]]} {
      error "pins: $name is [string tolower [$bterm getIoType]] in the netlist, $direction in the table"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins: $name is on $layer_name, which the technology does not have"
    }
    odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  $bpin setPlacementStatus FIRM
}
puts "pins: [llength $signal_ports] signal pins placed from [file tail $pin_table]"
source [file join [file dirname [info script]] pin_sides.tcl]

report_design_area
write_db [file join $build_dir 1_floorplan.odb]
