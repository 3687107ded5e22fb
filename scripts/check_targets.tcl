# Block targets that sign-off does not judge, on the routed layout at one corner

set failures 0
set results {}

proc result {name figure limit passed} {
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "targets: %-28s %-22s %-14s %s" $name $figure $limit $verdict]
  if {!$passed} {
    incr ::failures
  }
}

if {[catch {
  source [file join [file dirname [info script]] layout_session.tcl]
  source [file join $script_dir census.tcl]

  set skew_limit 80.0
  set insertion_limit [dict create clk_link 350.0 clk_fab 350.0 clk_cfg 420.0]
  set offset_window 120.0
  set hold_share_limit 10.0
  set slvt_share_limit 25.0

  # Offsets of the flow settings
  set offsets [dict create]
  foreach offset $cts(offsets) {
    lassign $offset name cell count
    dict set offsets $name [lmap pin [offset_sinks $name] {get_full_name $pin}]
  }
  set offset_pins [concat {*}[dict values $offsets]]
  set source_pins [clock_source_sinks]
  puts "targets: [dict size $offsets] offsets, [llength $offset_pins] offset clock pins,\
    clock sources aside: [join $source_pins {, }]"

  # Skew, insertion delay and offsets per tree
  foreach clock $tree_clocks {
    set sinks [clock_sinks $clock]
    set balanced {}
    dict for {pin latency} $sinks {
      if {$pin ni $offset_pins && $pin ni $source_pins} {
        lappend balanced $latency
      }
    }
    if {[llength $balanced] == 0} {
      error "clock $clock has no balanced sink"
    }
    set low [tcl::mathfunc::min {*}$balanced]
    set high [tcl::mathfunc::max {*}$balanced]
    set middle [median $balanced]
    set insertion [tcl::mathfunc::max {*}[dict values $sinks]]
    puts [format "targets: %s at %s, %d sinks (%d balanced), latency %.1f to %.1f ps, median %.1f" \
      $clock $corner [dict size $sinks] [llength $balanced] $low $high $middle]
    result "skew $clock $corner" [format "%.1f ps" [expr {$high - $low}]] "<= $skew_limit" \
      [expr {$high - $low <= $skew_limit}]
    set limit [dict get $insertion_limit $clock]
    result "insertion $clock $corner" [format "%.1f ps" $insertion] "<= $limit" \
      [expr {$insertion <= $limit}]

    dict for {name pins} $offsets {
      set latencies {}
      foreach pin $pins {
        if {[dict exists $sinks $pin]} {
          lappend latencies [dict get $sinks $pin]
        }
      }
      if {[llength $latencies] == 0} {
        continue
      }
      if {[llength $latencies] != [llength $pins]} {
        error "offset $name mixes clocks"
      }
      set early [expr {[tcl::mathfunc::min {*}$latencies] - $middle}]
      set late [expr {[tcl::mathfunc::max {*}$latencies] - $middle}]
      set worst [expr {abs($early) > abs($late) ? $early : $late}]
      result "offset $name $corner" [format "%+.1f ps" $worst] "within $offset_window" \
        [expr {abs($early) <= $offset_window && abs($late) <= $offset_window}]
    }
  }

  # Offset buffers in the layout against the settings
  set layout_offsets [lsort -unique [lmap inst [$block getInsts] {
    if {![regexp {^clk_(.+)_offset\d*$} [$inst getName] -> name]} continue
    set name
  }]]
  foreach name $layout_offsets {
    if {![dict exists $offsets $name]} {
      result "offset $name listed" "not in the settings" "listed" 0
    }
  }
  foreach offset $cts(offsets) {
    lassign $offset name cell count
    set found [offset_count $name]
    result "offset $name in layout" "$found" "$count" [expr {$found == $count}]
  }
  if {[dict size $offsets] == 0 && [llength $layout_offsets] == 0} {
    puts "targets: no offsets in the settings or the layout"
  }

  # Census of cells, Vt mix and hold buffers
  if {$corner eq "SS"} {
    set census [census $block]
    foreach line [census_lines $census] {
      puts "targets: $line"
    }
    if {[dict get $census hold_cells] == 0} {
      error "the layout has no hold buffer"
    }
    set hold_share [census_hold_share $census]
    result "hold buffer area" [format "%.2f %%" $hold_share] "< $hold_share_limit %" \
      [expr {$hold_share < $hold_share_limit}]
    set slvt_share [census_vt_share $census SL]
    result "SLVT cells" [format "%.2f %%" $slvt_share] "<= $slvt_share_limit %" \
      [expr {$slvt_share <= $slvt_share_limit}]

    # Goals of a die beyond the targets, where make gives them
    if {[info exists ::env(TARGETS_HOLD_GOAL)]} {
      result "hold buffer area, goal" [format "%.2f %%" $hold_share] "<= $::env(TARGETS_HOLD_GOAL) %" \
        [expr {$hold_share <= $::env(TARGETS_HOLD_GOAL)}]
    }
    if {[info exists ::env(TARGETS_SLVT_GOAL)]} {
      result "SLVT cells, goal" [format "%.2f %%" $slvt_share] "<= $::env(TARGETS_SLVT_GOAL) %" \
        [expr {$slvt_share <= $::env(TARGETS_SLVT_GOAL)}]
    }
    set utilization [census_utilization $census]
    result "utilization" [format "%.1f %%" $utilization] "<= $place(max_utilization) %" \
      [expr {$utilization <= $place(max_utilization)}]
  }
} message]} {
  puts "targets: can't measure: $message"
  puts "TARGETS FAIL"
  exit 1
}

if {$failures > 0} {
  puts "TARGETS FAIL ($failures)"
  exit 1
}
puts "TARGETS PASS"
exit 0
