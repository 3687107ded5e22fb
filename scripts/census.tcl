# Cell census of a layout: cells, Vt flavours and hold buffers

# A cell is an instance of a standard-cell master of class CORE, CORE TIEHIGH or CORE TIELOW, so
# logic, tie cells, spares, clock-tree buffers and hold buffers all count. Macros, taps (CORE
# WELLTAP), and fill and decap (CORE SPACER) stand aside. A master of any other class stops the
# census, and so does a cell whose master name does not end in a Vt the census knows (_R, _L or
# _SL), because a cell left out of every flavour would make the SLVT share look smaller.
# A hold buffer is a buffer that hold repair inserted, which names it hold and a number.
set census_vts {R L SL}

proc census_vt {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    error "can't read the Vt of master $master_name"
  }
  return $vt
}

proc census_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
      default {return 0}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc census {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_cells 0
  set tap_area 0.0
  set macro_area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach vt $::census_vts {
    dict set vt_cells $vt 0
    dict set vt_area $vt 0.0
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    switch -- [$master getType] {
      CORE - CORE_TIEHIGH - CORE_TIELOW {}
      CORE_WELLTAP {
        incr tap_cells
        set tap_area [expr {$tap_area + $area}]
        continue
      }
      CORE_SPACER {
        continue
      }
      default {
        error "no rule for [$inst getName], master [$master getName] of class [$master getType]"
      }
    }
    set vt [census_vt [$master getName]]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr vt_cells $vt
    dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      if {![census_buffer $master]} {
        error "[$inst getName] is named as a hold buffer, but [$master getName] is no buffer"
      }
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }

  if {$cells == 0} {
    error "the layout has no standard cells"
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  if {$core_area <= 0} {
    error "the layout has no core area"
  }
  return [dict create cells $cells cell_area $cell_area tap_cells $tap_cells tap_area $tap_area macro_area $macro_area \
    hold_cells $hold_cells hold_area $hold_area vt_cells $vt_cells vt_area $vt_area core_area $core_area]
}

proc census_hold_share {census} {
  return [expr {100.0 * [dict get $census hold_area] / [dict get $census cell_area]}]
}

proc census_vt_share {census vt} {
  return [expr {100.0 * [dict get $census vt_cells $vt] / [dict get $census cells]}]
}

proc census_utilization {census} {
  dict with census {
    return [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  }
}

# Report lines, the same in every script that takes a census
proc census_lines {census} {
  set lines {}
  lappend lines [format "cells %d, %.1f um2 (macros, taps, fill and decap aside); macros %.1f um2, taps %.1f um2, core %.1f um2" \
    [dict get $census cells] [dict get $census cell_area] [dict get $census macro_area] \
    [dict get $census tap_area] [dict get $census core_area]]
  lappend lines [format "utilization %.1f%% (cells, taps and macros over the core)" [census_utilization $census]]
  foreach vt $::census_vts {
    lappend lines [format "Vt %-2s %6d cells (%.2f%%), %.1f um2 (%.2f%% of standard-cell area)" $vt \
      [dict get $census vt_cells $vt] [census_vt_share $census $vt] [dict get $census vt_area $vt] \
      [expr {100.0 * [dict get $census vt_area $vt] / [dict get $census cell_area]}]]
  }
  lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of standard-cell area" [dict get $census hold_cells] \
    [dict get $census hold_area] [census_hold_share $census]]
  return $lines
}
