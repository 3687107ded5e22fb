# Spare cells and the revision field, placed fixed on the preliminary placement

set db [ord::get_db]
set report_dir [file join $build_dir reports]
set core [$block getCoreArea]
set row_height [[[$db findMaster $tap_master] getSite] getHeight]
set site_width [[[$db findMaster $tap_master] getSite] getWidth]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free row space
# Each row height keeps its free spans, without taps, macros, blockages and the spares placed so far.
set free [dict create]
set row_orient [dict create]
set site_phase ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend free $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
  set phase [expr {[$box xMin] % $site_width}]
  if {$site_phase eq ""} {
    set site_phase $phase
  } elseif {$phase != $site_phase} {
    error "spares: row [$row getName] is off the site grid of the others"
  }
}
dict for {y spans} $free {
  dict set free $y [lsort -integer -index 0 $spans]
}

proc take {y low high} {
  if {![dict exists $::free $y]} {
    return
  }
  set kept {}
  foreach span [dict get $::free $y] {
    lassign $span start end
    if {$end <= $low || $start >= $high} {
      lappend kept $span
      continue
    }
    if {$start < $low} {
      lappend kept [list $start $low]
    }
    if {$end > $high} {
      lappend kept [list $high $end]
    }
  }
  dict set ::free $y $kept
}

proc take_box {box} {
  set low [expr {[$box xMin] - ([$box xMin] - $::site_phase) % $::site_width}]
  set high [expr {[$box xMax] + (($::site_width - ([$box xMax] - $::site_phase) % $::site_width) % $::site_width)}]
  dict for {y spans} $::free {
    if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
      take $y $low $high
    }
  }
}

foreach blockage [$block getBlockages] {
  take_box [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    take_box [$inst getBBox]
  }
}

# Group layout
# A layout is a list of rows, each {cells left right}, with every cell as {name master offset}.
# Offsets count from the left edge of the row's anchor, so the anchors of all rows stand one above
# the other; left and right are the row's extents to either side of that edge.
proc width_of {master} {
  return [[$::db findMaster $master] getWidth]
}

proc spare_layout {group cells anchors} {
  set rows {}
  set others {}
  foreach entry $cells {
    lassign $entry function master count
    if {[$::db findMaster $master] eq "NULL"} {
      error "spares: no master $master"
    }
    for {set k 0} {$k < $count} {incr k} {
      set name ${group}_${function}_$k
      if {$function in $anchors} {
        lappend rows [list [list $name $master] {} {}]
      } else {
        lappend others [list $name $master [width_of $master]]
      }
    }
  }
  if {[llength $rows] == 0} {
    error "spares: group $group has no anchor cell"
  }

  # Widest first, each to the narrowest row and there to its narrower side
  set widths [lmap row $rows {width_of [lindex $row 0 1]}]
  set lefts [lmap row $rows {expr 0}]
  set rights [lmap row $rows {expr 0}]
  foreach cell [lsort -integer -decreasing -index 2 $others] {
    lassign $cell name master width
    set best 0
    for {set i 1} {$i < [llength $rows]} {incr i} {
      if {[lindex $widths $i] < [lindex $widths $best]} {
        set best $i
      }
    }
    set row [lindex $rows $best]
    if {[lindex $lefts $best] <= [lindex $rights $best]} {
      lset row 1 [linsert [lindex $row 1] 0 [list $name $master]]
      lset lefts $best [expr {[lindex $lefts $best] + $width}]
    } else {
      lset row 2 [concat [lindex $row 2] [list [list $name $master]]]
      lset rights $best [expr {[lindex $rights $best] + $width}]
    }
    lset rows $best $row
    lset widths $best [expr {[lindex $widths $best] + $width}]
  }

  set layout {}
  foreach row $rows left $lefts {
    lassign $row anchor left_cells right_cells
    set placed {}
    set offset [expr {-$left}]
    foreach cell $left_cells {
      lappend placed [list {*}$cell $offset]
      incr offset [width_of [lindex $cell 1]]
    }
    lappend placed [list {*}$anchor 0]
    set offset [width_of [lindex $anchor 1]]
    foreach cell $right_cells {
      lappend placed [list {*}$cell $offset]
      incr offset [width_of [lindex $cell 1]]
    }
    lappend layout [list $placed $left $offset]
  }
  return $layout
}

# Nearest free place
# The anchor's left edge is put as close as the free spans allow to the target, less half the
# first anchor's width, in the group's rows centred on the target's height.
proc intersect {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] a_low a_high
    lassign [lindex $second $j] b_low b_high
    set low [expr {max($a_low, $b_low)}]
    set high [expr {min($a_high, $b_high)}]
    if {$low <= $high} {
      lappend result [list $low $high]
    }
    if {$a_high < $b_high} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

proc find_place {layout center_offset target_x target_y} {
  set count [llength $layout]
  set want_x [expr {$target_x - $center_offset}]
  set limit [dbu $::spares(max_move)]
  set candidates {}
  foreach y [dict keys $::free] {
    set vertical [expr {abs($y + $count * $::row_height / 2 - $target_y)}]
    if {$vertical <= $limit} {
      lappend candidates [list $y $vertical]
    }
  }
  set best ""
  set best_cost [expr {$limit + 1}]
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate bottom vertical
    if {$vertical >= $best_cost} {
      break
    }
    set allowed {{-1000000000 1000000000}}
    for {set i 0} {$i < $count && [llength $allowed] > 0} {incr i} {
      set y [expr {$bottom + $i * $::row_height}]
      if {![dict exists $::free $y]} {
        set allowed {}
        break
      }
      lassign [lindex $layout $i] cells left right
      set spans {}
      foreach span [dict get $::free $y] {
        lassign $span low high
        if {$low + $left <= $high - $right} {
          lappend spans [list [expr {$low + $left}] [expr {$high - $right}]]
        }
      }
      set allowed [intersect $allowed $spans]
    }
    foreach span $allowed {
      lassign $span low high
      set x [expr {$::site_phase + round(($want_x - $::site_phase) / double($::site_width)) * $::site_width}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x - $want_x) + $vertical}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $bottom]
      }
    }
  }
  if {$best eq ""} {
    error [format "spares: no free place within %.1f um of %.2f %.2f um" $::spares(max_move) \
      [um $target_x] [um $target_y]]
  }
  return $best
}

# Puts a layout's cells at a place, fixed, and takes their row space.
proc put_layout {layout x bottom group create} {
  set insts {}
  set i 0
  foreach row $layout {
    set y [expr {$bottom + $i * $::row_height}]
    lassign $row cells left right
    foreach cell $cells {
      lassign $cell name master offset
      if {$create} {
        if {[$::block findInst $name] ne "NULL"} {
          error "spares: an instance $name exists already"
        }
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
      } else {
        set inst [$::block findInst $name]
      }
      $inst setOrient [dict get $::row_orient $y]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus FIRM
      $group addInst $inst
      lappend insts $inst
    }
    take $y [expr {$x - $left}] [expr {$x + $right}]
    incr i
  }
  return $insts
}

# Ties every input of the new group's cells, and leaves every output open.
proc tie_inputs {name insts} {
  set ties [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $::spare_tie low]} {
      dict set ties low $inst
    } elseif {$master eq [dict get $::spare_tie high]} {
      dict set ties high $inst
    }
  }
  set nets [dict create]
  dict for {level inst} $ties {
    set net_name ${name}_tie$level
    if {[$::block findNet $net_name] ne "NULL"} {
      error "spares: a net $net_name exists already"
    }
    set net [odb::dbNet_create $::block $net_name]
    [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0] connect $net
    dict set nets $level $net
  }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set level [expr {[[$iterm getMTerm] getName] in $::spares(tie_high_pins) ? "high" : "low"}]
      if {![dict exists $nets $level]} {
        error "spares: group $name has no tie $level cell for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      $iterm connect [dict get $nets $level]
    }
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
}

set spare_tie [dict create low "" high ""]
foreach entry $spares(control_cells) {
  lassign $entry function master count
  if {$function eq "tielo"} {
    dict set spare_tie low $master
  } elseif {$function eq "tiehi"} {
    dict set spare_tie high $master
  }
}

set groups {}
set flop_points {}
set buffer_points {}
set control_count 0
set datapath_count 0
proc add_group {kind target_x target_y} {
  if {$kind eq "control"} {
    set name [format "%sc%02d" $::spares(prefix) [incr ::control_count]]
    set layout [spare_layout $name $::spares(control_cells) $::spares(control_anchors)]
  } else {
    set name [format "%sd%02d" $::spares(prefix) [incr ::datapath_count]]
    set layout [spare_layout $name $::spares(datapath_cells) $::spares(datapath_anchors)]
  }
  set anchor [lsearch -inline -integer -index 2 [lindex $layout 0 0] 0]
  set center_offset [expr {[width_of [lindex $anchor 1]] / 2}]
  lassign [find_place $layout $center_offset $target_x $target_y] x bottom
  if {[$::block findGroup $name] ne "NULL"} {
    error "spares: a group $name exists already"
  }
  set group [odb::dbGroup_create $::block $name]
  set insts [put_layout $layout $x $bottom $group 1]
  tie_inputs $name $insts
  foreach inst $insts {
    $inst setDoNotTouch 1
    regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> function
    if {$function in $::spares(flop_functions)} {
      lappend ::flop_points [list {*}[center $inst] [$inst getName]]
    }
    if {$function in $::spares(buffer_functions)} {
      lappend ::buffer_points [list {*}[center $inst] [$inst getName]]
    }
  }
  lappend ::groups [list $name $kind [expr {$x + $center_offset}] [expr {$bottom + [llength $layout] * $::row_height / 2}]]
  return $name
}

# Distance to the nearest of a set of points, within a reach
proc grid_of {points bin} {
  set grid [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend grid [list [expr {$x / $bin}] [expr {$y / $bin}]] $point
  }
  return $grid
}

proc nearest {grid bin x y reach} {
  set best ""
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set span [expr {$reach / $bin + 1}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $grid [list $i $j]]} {
        continue
      }
      foreach point [dict get $grid [list $i $j]] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $point 2]]
        }
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $reach} {
    return ""
  }
  return $best
}

# Cells of the preliminary placement
proc control_register {name master} {
  set matched 0
  foreach pattern $::spares(register_masters) {
    if {[string match $pattern $master]} {
      set matched 1
    }
  }
  if {!$matched} {
    return 0
  }
  foreach pattern $::spares(control_registers) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Positions of the control units' registers and of all standard cells but the spares
proc placed_points {} {
  set ::control_registers {}
  set ::cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$master getName] eq $::tap_master || [string match $::spares(prefix)* $name]} {
      continue
    }
    lappend ::cells [list {*}[center $inst] $name]
    if {[$master isSequential] && [control_register [string map {\\ {}} $name] [$master getName]]} {
      lappend ::control_registers [list {*}[center $inst] $name]
    }
  }
}

set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
  } elseif {[$master getName] eq $tap_master} {
    incr tap_area $area
  } else {
    incr cell_area $area
  }
}
placed_points
set registers_by_unit [dict create]
foreach point $control_registers {
  dict incr registers_by_unit [lindex [split [string map {\\ {}} [lindex $point 2]] .] 0]
}
puts "spares: [llength $control_registers] registers of the control units:\
  [join [lmap {unit count} $registers_by_unit {string cat $unit " " $count}] {, }]"

# Revision field
# Each bit's wrapper holds a tie high and a tie low cell, and only one drives the field. The block
# goes beside the centroid of the config registers, the bits in order and each pair side by side.
proc revision_inst {bit cell} {
  set wrapper [format $::spares(revision_wrapper) $bit]
  foreach name [list $wrapper.$cell [string map {[ \\[ ] \\]} $wrapper].$cell] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return ""
}

set revision_pattern [string map {[ \\[ ] \\] %d *} $spares(revision_wrapper)].*
set revision_found {}
foreach inst [$block getInsts] {
  if {[string match $revision_pattern [string map {\\ {}} [$inst getName]]]} {
    lappend revision_found [$inst getName]
  }
}
set revision_cells {}
set missing {}
for {set bit 0} {$bit < $spares(revision_bits)} {incr bit} {
  set driving 0
  foreach {cell master} $spares(revision_ties) {
    set inst [revision_inst $bit $cell]
    if {$inst eq ""} {
      lappend missing [format $spares(revision_wrapper) $bit].$cell
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "spares: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    lappend revision_cells [list $bit $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr driving
      }
    }
  }
  if {[llength $missing] == 0 && $driving != 1} {
    error "spares: revision bit $bit has $driving tie cells driving the field, not one"
  }
}
set revision_expected [expr {$spares(revision_bits) * [llength $spares(revision_ties)] / 2}]
if {[llength $revision_found] == 0} {
  puts "spares: the netlist has no revision field yet (no cell matches $revision_pattern), so none is placed"
} elseif {[llength $missing] > 0 || [llength $revision_found] != $revision_expected} {
  error "spares: the revision field is incomplete: [llength $revision_found] cells match $revision_pattern,\
    $revision_expected expected, [llength $missing] missing such as [lindex $missing 0]"
} else {
  set config [lmap point $control_registers {
    if {![string match u_cfg.* [lindex $point 2]]} continue
    set point
  }]
  set config_x [expr {[tcl::mathop::+ {*}[lmap point $config {lindex $point 0}]] / [llength $config]}]
  set config_y [expr {[tcl::mathop::+ {*}[lmap point $config {lindex $point 1}]] / [llength $config]}]
  set per_row [expr {int(ceil(double($spares(revision_bits)) / $spares(revision_rows)))}]
  set layout {}
  for {set row 0} {$row < $spares(revision_rows)} {incr row} {
    set placed {}
    set offset 0
    foreach entry [lrange $revision_cells [expr {2 * $row * $per_row}] [expr {2 * ($row + 1) * $per_row - 1}]] {
      lassign $entry bit inst
      lappend placed [list [$inst getName] [[$inst getMaster] getName] $offset]
      incr offset [[$inst getMaster] getWidth]
    }
    lappend layout [list $placed 0 $offset]
  }
  set block_width [lindex $layout 0 2]
  lassign [find_place $layout [expr {$block_width / 2}] $config_x $config_y] x bottom
  set group [odb::dbGroup_create $block $spares(revision_group)]
  foreach inst [put_layout $layout $x $bottom $group 0] {
    $inst setDoNotTouch 1
  }
  puts [format "spares: revision field, %d tie cells of %d bits at %.2f %.2f um, the config registers' centroid at %.2f %.2f um" \
    [llength $revision_cells] $spares(revision_bits) [um $x] [um $bottom] [um $config_x] [um $config_y]]
}

# Control groups on the lattice
# In coordinates turned by 45 degrees the lattice is a square grid of pitch twice the radius, so the
# nearest point to a register is found by rounding.
set radius [dbu $spares(control_radius)]
set origin_x [$core xMin]
set origin_y [$core yMin]
set lattice [dict create]
foreach point $control_registers {
  lassign $point x y
  set u [expr {round(double(($x - $origin_x) + ($y - $origin_y)) / (2 * $radius))}]
  set v [expr {round(double(($x - $origin_x) - ($y - $origin_y)) / (2 * $radius))}]
  dict incr lattice [list $u $v]
}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $lattice]]] {
  lassign $key u v
  add_group control [expr {$origin_x + $radius * ($u + $v)}] [expr {$origin_y + $radius * ($u - $v)}]
}
set lattice_groups $control_count
puts "spares: $lattice_groups control groups on the lattice of radius $spares(control_radius) um"

# Greedy cover
# The place that brings the most of the given cells within reach of a new group's flops or buffers
# gets a group, until every cell is covered. Cells are counted in bins of 2 um, and a group that
# covers none of them stops the stage, since its free place lies too far off.
proc uncovered {points targets reach} {
  set coarse [dbu 10.0]
  set grid [grid_of $targets $coarse]
  return [lmap point $points {
    if {[nearest $grid $coarse {*}[lrange $point 0 1] $reach] ne ""} continue
    set point
  }]
}

proc greedy_cover {kind points reach} {
  set targets [expr {$kind eq "control" ? "::flop_points" : "::buffer_points"}]
  set points [uncovered $points [set $targets] $reach]
  set bin [dbu 2.0]
  set bin_reach [expr {$reach / $bin - 1}]
  set added 0
  while {[llength $points] > 0} {
    set counts [dict create]
    foreach point $points {
      dict incr counts [list [expr {[lindex $point 0] / $bin}] [expr {[lindex $point 1] / $bin}]]
    }
    set best ""
    set best_score 0
    foreach key [lsort [dict keys $counts]] {
      lassign $key bx by
      set score 0
      for {set i [expr {-$bin_reach}]} {$i <= $bin_reach} {incr i} {
        set rest [expr {$bin_reach - abs($i)}]
        for {set j [expr {-$rest}]} {$j <= $rest} {incr j} {
          set other [list [expr {$bx + $i}] [expr {$by + $j}]]
          if {[dict exists $counts $other]} {
            incr score [dict get $counts $other]
          }
        }
      }
      if {$score > $best_score} {
        set best_score $score
        set best $key
      }
    }
    lassign $best bx by
    add_group $kind [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]
    incr added
    set before [llength $points]
    set points [uncovered $points [set $targets] $reach]
    if {[llength $points] >= $before} {
      error "spares: a $kind group near [um [expr {$bx * $bin}]] [um [expr {$by * $bin}]] um covered no cell"
    }
  }
  return $added
}

# Worst distance from a set of covered cells to the nearest spare flop or buffer, as {distance name}
proc worst_distance {points targets reach} {
  set coarse [dbu 10.0]
  set grid [grid_of $targets $coarse]
  set worst {0 ""}
  foreach point $points {
    set found [nearest $grid $coarse {*}[lrange $point 0 1] $reach]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst [list [lindex $found 0] [lindex $point 2]]
    }
  }
  return $worst
}

# Misses on a placement
# A group's flops and buffers stand a little off its centre, legal places lie off the lattice, and
# the placement after this one moves cells, so the distances are measured on each placement and
# every miss gets a group of its own kind.
proc cover_misses {placement} {
  placed_points
  set misses [llength [uncovered $::control_registers $::flop_points [dbu $::spares(control_radius)]]]
  set control [greedy_cover control $::control_registers [dbu $::spares(control_radius)]]
  set cell_misses [llength [uncovered $::cells $::buffer_points [dbu $::spares(buffer_radius)]]]
  set datapath [greedy_cover datapath $::cells [dbu $::spares(buffer_radius)]]
  set worst_flop [worst_distance $::control_registers $::flop_points [dbu $::spares(control_radius)]]
  set worst_buffer [worst_distance $::cells $::buffer_points [dbu $::spares(buffer_radius)]]
  set lines {}
  lappend lines "spares: on the $placement placement, $misses control registers farther than\
    $::spares(control_radius) um from a spare flop and $cell_misses cells farther than\
    $::spares(buffer_radius) um from a spare buffer, $control control and $datapath datapath groups added"
  lappend lines [format "spares: on the %s placement, at most %.2f um from a control register to a spare flop (%s)" \
    $placement [um [lindex $worst_flop 0]] [lindex $worst_flop 1]]
  lappend lines [format "spares: on the %s placement, at most %.2f um from a cell to a spare buffer (%s)" \
    $placement [um [lindex $worst_buffer 0]] [lindex $worst_buffer 1]]
  foreach line $lines {
    puts $line
    lappend ::spare_lines $line
  }
  if {$control + $datapath > 0} {
    global_connect
  }
  spare_report
  return [expr {$control + $datapath}]
}

# Figures and the list of groups, rewritten after each pass
proc spare_report {} {
  set spare_area 0
  set by_master [dict create]
  set counts [dict create control 0 datapath 0]
  foreach inst [$::block getInsts] {
    if {[string match $::spares(prefix)* [$inst getName]]} {
      set master [$inst getMaster]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      dict incr by_master [$master getName]
    }
  }
  foreach entry $::groups {
    dict incr counts [lindex $entry 1]
  }
  set area_um2 [expr {double($::dbu * $::dbu)}]
  set lines {}
  lappend lines "spares: [dict get $counts control] control groups ($::lattice_groups on the lattice),\
    [dict get $counts datapath] datapath groups ($::greedy_groups by greedy cover)"
  lappend lines "spares: [tcl::mathop::+ {*}[dict values $by_master]] cells:\
    [join [lmap {master count} [lsort -stride 2 -index 0 $by_master] {string cat $count " " $master}] {, }]"
  lappend lines [format "spares: %.1f um2 with the ties, %.2f%% of %.1f um2 of standard cells at the start of placement (taps aside)" \
    [expr {$spare_area / $area_um2}] [expr {100.0 * $spare_area / $::cell_area}] [expr {$::cell_area / $area_um2}]]
  set fixed [expr {$::cell_area + $::tap_area + $::macro_area}]
  lappend lines [format "spares: utilization at the start of placement %.2f%% without spares, %.2f%% with them" \
    [expr {100.0 * $fixed / $::core_area}] [expr {100.0 * ($fixed + $spare_area) / $::core_area}]]
  set report [open [file join $::report_dir spares.txt] w]
  foreach line [concat $::spare_lines $lines] {
    puts $report $line
  }
  foreach entry $::groups {
    lassign $entry name kind x y
    puts $report [format "%-12s %-9s %8.2f %8.2f" $name $kind [um $x] [um $y]]
  }
  close $report
  foreach line $lines {
    puts $line
  }
}

# Datapath groups by greedy cover
set greedy_groups [greedy_cover datapath $cells [dbu $spares(buffer_radius)]]
puts "spares: $greedy_groups datapath groups by greedy cover within $spares(buffer_radius) um"

# Supplies, then the misses of the preliminary placement
global_connect
set core_area [expr {[$core dx] * [$core dy]}]
set spare_lines {}
cover_misses preliminary
