# Revision cells of a netlist, with CHECK_NETLIST and FLOW_HOME set
# Each bit's net must have one driver, a cell of its pair, and a load, and the other cell of the
# pair must be present with its output open, so that a metal-only change can move the net.

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
proc verdict {ok message} {
  if {$ok} {
    puts "revision: PASS $message"
  } else {
    puts "revision: FAIL $message"
    incr ::failures
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_top
set block [ord::get_db_block]

# Pairs by bit
foreach inst [$block getInsts] {
  if {[regexp {g_revision\\?\[([0-9]+)\\?\]\.u_revision_bit\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
    if {[info exists pair($bit,$kind)]} {
      verdict 0 "bit $bit has two tie-$kind cells"
    }
    set pair($bit,$kind) $inst
  }
}

# Drivers and loads of a cell's output net, ports included
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc net_ends {net} {
  set drivers 0
  set loads 0
  if {$net eq "NULL"} {
    return [list 0 0]
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  return [list $drivers $loads]
}

set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  set present 1
  foreach kind {high low} {
    set master_pattern [expr {$kind eq "high" ? "TIEHI*" : "TIELO*"}]
    if {![info exists pair($bit,$kind)]} {
      verdict 0 "bit $bit has no tie-$kind cell"
      set present 0
      continue
    }
    set master [[$pair($bit,$kind) getMaster] getName]
    if {![string match $master_pattern $master]} {
      verdict 0 "bit $bit tie-$kind cell is a $master"
      set present 0
      continue
    }
    set term [output_term $pair($bit,$kind)]
    if {$term eq ""} {
      verdict 0 "bit $bit tie-$kind cell has no output"
      set present 0
      continue
    }
    set net($kind) [$term getNet]
    set net_name($kind) [expr {$net($kind) eq "NULL" ? "none" : [$net($kind) getName]}]
    lassign [net_ends $net($kind)] drivers($kind) loads($kind)
  }
  if {!$present} {
    continue
  }

  set loaded {}
  foreach kind {high low} {
    if {$loads($kind) > 0} {
      lappend loaded $kind
    }
  }
  if {[llength $loaded] != 1} {
    verdict 0 [format "bit %d has loads on %d cells of its pair (high net %s %d, low net %s %d)" \
      $bit [llength $loaded] $net_name(high) $loads(high) $net_name(low) $loads(low)]
    continue
  }
  set driver [lindex $loaded 0]
  set other [expr {$driver eq "high" ? "low" : "high"}]
  verdict [expr {$drivers($driver) == 1}] [format "bit %d net %s from the tie-%s cell, drivers %d, loads %d" \
    $bit $net_name($driver) $driver $drivers($driver) $loads($driver)]
  verdict [expr {$drivers($other) <= 1}] [format "bit %d tie-%s cell present, output %s open" \
    $bit $other $net_name($other)]
  if {$driver eq "high"} {
    set revision [expr {$revision | (1 << $bit)}]
  }
}

puts [format "revision: the netlist reads revision 0x%02X" $revision]
if {$failures == 0} {
  puts "REVISION PASS"
} else {
  puts "revision: $failures checks failed"
  puts "REVISION FAIL"
}
