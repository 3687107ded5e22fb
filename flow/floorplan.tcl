# Floorplan: outline, macro columns, keep-outs, pins and taps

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

# Every column must fit the core height, and the channels and columns its width.
set macro_width {}
set macro_height {}
foreach column $floorplan(columns) {
  lassign $column name master count orient pin_side
  set lib_master [[ord::get_db] findMaster $master]
  dict set macro_width $name [um [$lib_master getWidth]]
  dict set macro_height $name [um [$lib_master getHeight]]
  set height [expr {$count * [dict get $macro_height $name] + ($count - 1) * $floorplan(macro_gap_y)}]
  set height_needed [expr {$height + 2.0 * $floorplan(halo_y) + 4.0 * $row_height}]
  if {$height_needed > $core_height} {
    error [format "floorplan: column %s needs %.2f um of core height, the core has %.2f" $name $height_needed $core_height]
  }
}
set channel [snap_up [expr {$floorplan(channel_row_min) + 2.0 * $floorplan(halo_x) + $floorplan(channel_row_slack)}] $site_width]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source [file join $platform_dir openRoad make_tracks.tcl]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro columns, west to east
# FA and QB sit against the core edges; each pair faces its channel.
set fa_width [dict get $macro_width FA]
set fb_width [dict get $macro_width FB]
set qa_width [dict get $macro_width QA]
set qb_width [dict get $macro_width QB]
set column_x [dict create \
  FA $core_llx \
  FB [expr {$core_llx + $fa_width + $channel}] \
  QB [expr {$core_urx - $qb_width}] \
  QA [expr {$core_urx - $qb_width - $channel - $qa_width}]]
set logic_width [expr {[dict get $column_x QA] - [dict get $column_x FB] - $fb_width}]
if {$logic_width < $channel} {
  error "floorplan: the logic region between FB and QA is only $logic_width um wide"
}

set macros_by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros_by_master [$master getName] [$inst getName]
  }
}
dict for {master names} $macros_by_master {
  dict set macros_by_master $master [lsort -dictionary $names]
}

foreach column $floorplan(columns) {
  lassign $column name master count orient pin_side
  set names [dict get $macros_by_master $master]
  if {[llength $names] < $count} {
    error "floorplan: column $name needs $count $master, [llength $names] left"
  }
  set members [lrange $names 0 [expr {$count - 1}]]
  dict set macros_by_master $master [lrange $names $count end]
  set height [dict get $macro_height $name]
  set span [expr {$count * $height + ($count - 1) * $floorplan(macro_gap_y)}]
  set y [expr {$core_lly + [snap_down [expr {($core_height - $span) / 2.0}] $row_height]}]
  set boxes {}
  foreach inst_name $members {
    place_macro -macro_name $inst_name -location [list [dict get $column_x $name] $y] -orientation $orient
    set inst [$block findInst $inst_name]
    $inst setPlacementStatus FIRM
    lappend boxes [$inst getBBox]
    set y [expr {$y + $height + $floorplan(macro_gap_y)}]
  }
  dict set column_span $name [list \
    [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
  puts "floorplan: column $name $orient pins $pin_side: [join $members { }]"
}
dict for {master names} $macros_by_master {
  if {[llength $names] > 0} {
    error "floorplan: $master instances without a column: $names"
  }
}

# Keep-outs
# Rows are cut a halo away from every macro, which also removes the rows between stacked macros.
# A soft blockage along each pin edge keeps the placer's cells off the pin access area;
# the legalizer and repair may still use it.
foreach column $floorplan(columns) {
  lassign $column name master count orient pin_side
  lassign [dict get $column_span $name] x1 y1 x2 y2
  if {$pin_side eq "west"} {
    set box [list [expr {$x1 - $floorplan(halo_x) - $floorplan(pin_side_keepout)}] $y1 $x1 $y2]
  } else {
    set box [list $x2 $y1 [expr {$x2 + $floorplan(halo_x) + $floorplan(pin_side_keepout)}] $y2]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap v $box {expr {round($v * $dbu)}}]]
  $blockage setSoft
}

# Rows and taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $floorplan(halo_x) \
  -halo_width_y $floorplan(halo_y) \
  -row_min_width $floorplan(channel_row_min)

# Pins
# Clocks enter mid-height: clk_link on the east edge beside the TX channel, clk_fab on the west.
set die_mid_y [expr {$die_height / 2.0}]
place_pin -pin_name clk_link -layer M4 -location [list $die_width $die_mid_y] \
  -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name clk_fab -layer M4 -location [list 0 $die_mid_y] \
  -pin_size {0.192 0.024} -force_to_die_boundary

source [file join [file dirname [info script]] pin_sides.tcl]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 4 -min_distance 1 -min_distance_in_tracks

report_design_area
write_db [file join $build_dir 1_floorplan.odb]
