# Hold buffers of a routed layout by the path that they sit on, with count and area per class

source [file join [file dirname [info script]] layout_session.tcl]
source [file join [file dirname [info script]] census.tcl]

set report_file [required_env CHECK_REPORT]
set hold_pattern {^hold\d+$}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock domain and leaf clock driver of every register
set domain_of [dict create]
foreach clock {clk_fab clk_link clk_cfg} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
proc leaf_of {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk wclk rclk}} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
        return [[$driver getInst] getName]
      }
    }
  }
  return ""
}
proc is_macro {inst_name} {
  return [[[$::block findInst $inst_name] getMaster] isBlock]
}
proc is_register {inst_name} {
  return [dict exists $::domain_of $inst_name]
}

# The worst hold path through the buffer names its class: the first that fits, in this order.
proc pin_inst {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
}

proc classify {buffer} {
  set through [get_pins [$buffer getName]/Y]
  set path_end [find_timing_paths -through $through -path_delay min -group_path_count 1]
  if {[llength $path_end] == 0} {
    return [list untimed "" "" ""]
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [format %.1f [get_property $path_end slack]]
  set names [list [get_full_name $start] [get_full_name $end] $slack]
  set start_inst [pin_inst $start]
  set end_inst [pin_inst $end]
  if {$start_inst eq ""} {
    if {[string match scan_in* [get_full_name $start]]} {
      return [concat scan_input_port $names]
    }
    return [concat port_input $names]
  }
  if {$end_inst eq ""} {
    return [concat port_output $names]
  }
  if {[is_macro $start_inst] || [is_macro $end_inst]} {
    return [concat macro_pin $names]
  }
  if {![is_register $start_inst] || ![is_register $end_inst]} {
    return [concat other $names]
  }
  if {[dict get $::domain_of $start_inst] ne [dict get $::domain_of $end_inst]} {
    return [concat between_domains $names]
  }
  set cluster [expr {[leaf_of $start_inst] eq [leaf_of $end_inst] ? "same_cluster" : "cluster_to_cluster"}]
  if {[get_property $end lib_pin_name] eq "SI"} {
    return [concat scan_$cluster $names]
  }
  return [concat data_$cluster $names]
}

set census [census $block]
set cell_area [dict get $census cell_area]
set counts [dict create]
set areas [dict create]
set detail [open $report_file.buffers w]
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  lassign [classify $inst] class start end slack
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
  puts $detail [join [list [$inst getName] [$master getName] $class $slack $start $end] \t]
}
close $detail

set report [open $report_file w]
puts $report [join {class buffers area_um2 share_pct} \t]
set total_count 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
  set area [dict get $areas $class]
  puts $report [join [list $class [dict get $counts $class] [format %.2f $area] \
    [format %.3f [expr {100.0 * $area / $cell_area}]]] \t]
  incr total_count [dict get $counts $class]
  set total_area [expr {$total_area + $area}]
}
puts $report [join [list all $total_count [format %.2f $total_area] \
  [format %.3f [expr {100.0 * $total_area / $cell_area}]]] \t]
close $report
puts [format "layout: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells, classes in %s" \
  $total_count $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area $report_file]
