# Routed layout at one corner with its parasitics and the functional constraints, and clock sink queries

set script_dir [file dirname [info script]]
set project_dir [file normalize [file join $script_dir ..]]
source [file join $project_dir flow settings.tcl]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc required_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

set layout_def [required_file [required_env CHECK_DEF]]
set layout_spef [required_file [required_env CHECK_SPEF]]
set corner [required_env CHECK_CORNER]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}

# Libraries of the corner; the macros have a typical view only
set corner_libs {}
foreach lib $cell_libs {
  set name [regsub {_SS_} [file tail $lib] "_${corner}_"]
  lappend corner_libs [required_file [file join [file dirname $lib] $name]]
}
foreach lib $macro_libs {
  lappend corner_libs [required_file $lib]
}

suppress_message STA 1212
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $layout_def
set block [ord::get_db_block]
if {[$block getName] ne $design_top} {
  error "the layout is of [$block getName], not $design_top"
}
read_spef $layout_spef

# Functional mode as sign-off reads it, with the tree built
set ::clock_tree_built 1
foreach sdc {func.sdc func_test_off.sdc} {
  read_sdc [required_file [file join $project_dir constraints $sdc]]
}
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  foreach sdc $::env(CHECK_EXTRA_SDC) {
    read_sdc [required_file [file join $project_dir $sdc]]
  }
}
set_propagated_clock [all_clocks]
set dbu [$block getDbUnitsPerMicron]
puts "layout: $layout_def at $corner, parasitics $layout_spef"
puts [format "layout: functional constraints with clk_link at %g ps" [get_property [get_clocks clk_link] period]]

# Late arrival of the clock's rising edge at a clock pin, in ps, or "" when the clock does not reach it
proc sink_latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    return ""
  }
  return $late
}

# Clock pins of registers and macros that a clock reaches, as {pin latency} pairs
proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set latency [sink_latency $pin $clock]
    if {$latency ne ""} {
      dict set sinks [get_full_name $pin] $latency
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $::cts(macro_clock_pins) {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {$pin eq ""} {
        error "macro pin [$inst getName]/$name not found"
      }
      set latency [sink_latency $pin $clock]
      if {$latency ne ""} {
        dict set sinks [get_full_name $pin] $latency
      }
    }
  }
  if {[dict size $sinks] == 0} {
    error "clock $clock reaches no register"
  }
  return $sinks
}

# Registers behind a generated clock's source pin (the clk_cfg divider) are clocked from the root on
# purpose, so they stand outside their clock's balancing.
proc clock_source_sinks {} {
  set names {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        continue
      }
      foreach cell [get_fanin -to $source -startpoints_only -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} {
              lappend names [get_full_name [sta_pin $iterm]]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $names]
}

# Timing pin of a database pin; database names keep the escapes that the timer's patterns need
proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock input of a tree buffer, a cluster buffer or a clock gate
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Driver of an offset cluster: its own buffer, or for the TX register the clock gate that most of
# the register hangs on, as the clock tree stage chose it
proc offset_driver {name} {
  if {$name eq "tx_register"} {
    set gates [dict create]
    foreach cell [get_cells -quiet -hierarchical $::cts(tx_register)] {
      set flop [sta::sta_to_db_inst $cell]
      if {![[$flop getMaster] isSequential]} {
        continue
      }
      set inst [net_driver [[$flop findITerm CLK] getNet]]
      while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
      }
      if {$inst ne "" && [string match ICG* [[$inst getMaster] getName]]} {
        dict incr gates $inst
      }
    }
    if {[dict size $gates] == 0} {
      error "offset tx_register: no clock gate drives the TX register"
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $gates] 0]
  }
  # The buffer insertion appends a number to the name it is given.
  set found [lmap inst [$::block getInsts] {
    if {![regexp "^clk_${name}\\d*\$" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "offset $name: [llength $found] cluster buffers clk_$name in the layout"
  }
  return [lindex $found 0]
}

# Clock pins of registers and macros behind an offset cluster's driver
proc offset_sinks {name} {
  set pins {}
  set frontier [list [offset_driver $name]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set master [[$load getInst] getMaster]
          if {[$master isBlock] || [$master isSequential]} {
            lappend pins [sta_pin $load]
          } else {
            lappend next [$load getInst]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $pins] == 0} {
    error "offset $name: its cluster driver reaches no clock pin"
  }
  return $pins
}

proc offset_buffer_count {name} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[regexp "^clk_${name}_offset\\d*\$" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Tree buffers between the clock port and an instance's clock input, delay cells of offsets aside;
# the port's name goes into port_name when one is given
proc tree_depth {inst {port_name ""}} {
  if {$port_name ne ""} {
    upvar $port_name port
  }
  set depth 0
  set net [[clock_input $inst] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "the clock of [$inst getName] does not reach a port through buffers alone"
    }
    if {![regexp {^clk_.+_offset\d*$} [$driver getName]]} {
      incr depth
    }
    set net [[$driver findITerm A] getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  return $depth
}

# Most common value of a list
proc most_common {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Tree level at which an unmoved driver of this kind sits: the leaf buffers' level for a cluster
# buffer, the other clock gates' level for a clock gate
proc natural_depth {driver clock} {
  set depths {}
  if {[string match ICG* [[$driver getMaster] getName]]} {
    foreach inst [$::block getInsts] {
      if {$inst ne $driver && [string match ICG* [[$inst getMaster] getName]]
          && ![catch {tree_depth $inst port}] && $port eq $clock} {
        lappend depths [tree_depth $inst]
      }
    }
  } else {
    set leaves [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set leaf [net_driver [[sta::sta_to_db_pin $pin] getNet]]
      if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
        dict set leaves $leaf 1
      }
    }
    foreach leaf [dict keys $leaves] {
      if {![catch {tree_depth $leaf} depth]} {
        lappend depths $depth
      }
    }
  }
  if {[llength $depths] == 0} {
    error "no driver like [$driver getName] on clock $clock to compare its tree level with"
  }
  return [most_common $depths]
}

# An offset as the layout holds it, counted as the settings count it: delay cells in front of the
# cluster, less the levels that its driver was moved up the tree
proc offset_count {name} {
  set clock [expr {[string match fifo_write* $name] ? "clk_fab" : "clk_link"}]
  set driver [offset_driver $name]
  set levels [expr {[natural_depth $driver $clock] - [tree_depth $driver]}]
  return [expr {[offset_buffer_count $name] - $levels}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

set tree_clocks {clk_link clk_fab clk_cfg}
