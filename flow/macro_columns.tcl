# Macro columns of the E/W die, west to east, and their keep-outs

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

# Columns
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

