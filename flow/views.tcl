# Hand-off views of the routed block, one session each for the abstract and for each mode and corner

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]
set build_dir $::env(PD_DIR)
set views_dir $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)
file mkdir $views_dir

# Each session loads one corner. With both loaded, the fast model would take the slow corner's
# clock-to-output. Parts: abstract, constraints, slow, fast, shift_slow, shift_fast. Each but the
# abstract is of one speed grade, whose link period LINK_PERIOD_PS gives to the constraints.
set mode func
set corner $part
if {$part in {abstract constraints}} {
  set corner slow
} elseif {[regexp {^shift_(\w+)$} $part -> corner]} {
  set mode shift
}
set corner_tag [dict get $corner_tags $corner]

suppress_message STA 1212
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db [file join $build_dir $::env(VIEWS_DB)]

# Extracted wires of this corner. Every driver with a load must be annotated, so a file of
# another layout stops the session. Unused outputs (ports, carry pins, macro bits) have no wire.
set spef_file [file join $::env(PARASITICS_DIR) $corner_tag.spef]
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "views: no parasitic annotation count in\n$annotation"
}
set bare_loaded {}
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "views: unannotated driver $name not found in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare_loaded $name
  }
}
if {[llength $bare_loaded] > 0} {
  error "views: [llength $bare_loaded] loaded drivers without parasitics in $spef_file,\
    first [lindex $bare_loaded 0]"
}
puts "views: every loaded net annotated from [file tail $spef_file]"

# Constraints against the routed tree; every one must match something.
set ::clock_tree_built 1
proc read_constraints {files} {
  utl::teeStringBegin
  foreach file $files {
    read_sdc $file
  }
  # Constraints read after the mode's own, such as an ECO's
  foreach file [split $::env(VIEWS_EXTRA_SDC)] {
    if {$file ne ""} {
      read_sdc [file normalize $file]
    }
  }
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+[^\n]*} $messages first_warning]} {
    error "views: $first_warning"
  }
}

set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir

if {$part eq "constraints"} {
  # Functional mode as sign-off reads it, written out flat, with the clock arrivals resolved
  read_constraints [list [file join $constraints_dir func.sdc] [file join $constraints_dir func_test_off.sdc]]
  write_sdc -digits 4 $::env(VIEWS_SDC)
  puts "views: [file tail $::env(VIEWS_SDC)] written with clk_link at [format %g [get_property [get_clocks clk_link] period]] ps"
  exit
}

if {$part eq "abstract"} {
  # Abstract for the chip's router. Grown to merge, the shapes leave tracks on which the chip can
  # route through the block, and beside a pin they break the spacing of the route to it. So the
  # exact shapes are kept between core and die edge, where the pins are reached, and the core is
  # obstructed whole on every signal layer. The supply straps above keep their own shapes.
  set exact_lef [file join $work_dir ${design_top}_exact.lef]
  write_abstract_lef -bloat_factor 0 $exact_lef
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
  }] core_x0 core_y0 core_x1 core_y1
  lassign [lmap name [split $signal_layers -] {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
  }] lowest highest
  set covered {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
      lappend covered [$layer getName]
    }
  }

  set exact [open $exact_lef]
  set abstract [open [file join $views_dir $design_top.lef] w]
  set in_obstructions 0
  set layer_line ""
  set kept 0
  while {[gets $exact line] >= 0} {
    if {[regexp {^  SIZE } $line] && $views(lef_symmetry) ne ""} {
      puts $abstract $line
      puts $abstract "  SYMMETRY $views(lef_symmetry) ;"
      continue
    }
    if {$line eq "  OBS"} {
      set in_obstructions 1
      puts $abstract $line
      foreach name $covered {
        puts $abstract "    LAYER $name ;"
        puts $abstract "     RECT  $core_x0 $core_y0 $core_x1 $core_y1 ;"
      }
      continue
    }
    if {$in_obstructions && $line eq "  END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer_name]} {
      # A layer is written with its first shape that stays
      set layer_line $line
      continue
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
      if {$layer_name ni $supply_pin_layers && $x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && \
          $y1 <= $core_y1} {
        continue
      }
      if {$layer_line ne ""} {
        puts $abstract $layer_line
        set layer_line ""
      }
      incr kept
    }
    puts $abstract $line
  }
  close $exact
  close $abstract
  file delete $exact_lef
  puts "views: $design_top.lef written, the core obstructed on [join $covered {, }]\
    and $kept exact shapes kept outside it[expr {$views(lef_symmetry) eq "" ? "" : ", symmetry $views(lef_symmetry)"}]"
  exit
}

# The mode's constraints without the input drivers: the timing model would count the clock port's
# driver into every arc, and the chip's own clock tree drives that port.
if {$mode eq "func"} {
  read_constraints [list [file join $constraints_dir views.sdc]]
} else {
  set ::views_without_drivers 1
  read_constraints [list [file join $constraints_dir shift.sdc]]
  unset ::views_without_drivers
}
set_propagated_clock [all_clocks]

# Gate inputs timed one at a time, as sign-off times them, for every arc of the model
if {[info commands tool_signoff_timing] ne ""} {
  tool_signoff_timing
}

# The raw model and the measurements that complete it go to the work folder, and the
# post-processing step writes the hand-off Liberty from both.
set stem $design_top[expr {$mode eq "func" ? "" : "_$mode"}]_[string tolower $corner_tag]
set model_file [file join $work_dir $stem.lib]
write_timing_model -library_name $stem -cell_name $design_top $model_file
puts "views: [file tail $model_file] written in $mode mode at the $corner corner"

# Early and late arrival at a pin, as {CLOCK EDGE} {rise_early rise_late fall_early fall_late}
proc arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late \
        fall_early fall_late]} {
      dict set found [list $clock $edge] [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

proc worst_slack {side args} {
  set slack ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set slack [get_property $path_end slack]
  }
  return $slack
}

# A clock at a pin, with clk_link's edge at zero: rise and fall delay, early and late, then the
# early and late slew of each edge
proc clock_timing {pin clock half_period} {
  set edges [arrivals $pin]
  lassign [dict get $edges [list $clock ^]] rise_early rise_late
  lassign [lrange [dict get $edges [list $clock v]] 2 3] fall_early fall_late
  set values [list $rise_early $rise_late [expr {$fall_early - $half_period}] [expr {$fall_late - $half_period}]]
  foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
    lappend values [get_property $pin $property]
  }
  lmap value $values { format %.4f $value }
}

# The clocks of a port's registers, those that capture an input or launch an output, whether the
# constraints bound its paths with set_max_delay instead of its clocks' periods, and with which
# set_min_delay if they have one, and the clock of its input or output delay
proc port_timing {port} {
  if {[get_property $port direction] eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side endpoint_clock
  } else {
    set path_ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint_clock
  }
  set clocks {}
  foreach path_end $path_ends {
    set clock [get_property $path_end $side]
    if {$clock ni {"" NULL}} {
      lappend clocks [get_name $clock]
    }
  }
  set style clocked
  set budget_clock none
  if {[llength $path_ends] > 0} {
    if {$side eq "endpoint_clock"} {
      with_output_to_variable text {report_checks -from $port -path_delay max}
      if {[regexp -line {^\s*(\S+)\s+\S+\s+max_delay$} $text -> limit]} {
        set style [list bound $limit]
        with_output_to_variable min_text {report_checks -from $port -path_delay min}
        if {[regexp -line {^\s*(\S+)\s+\S+\s+min_delay$} $min_text -> limit_min]} {
          lappend style $limit_min
        }
      }
    } else {
      with_output_to_variable text {report_checks -to $port -path_delay max}
    }
    regexp {port clocked by (\S+)\)} $text -> budget_clock
  }
  list $style [lsort -unique $clocks] $budget_clock
}

# Measurements of this session, in the library's time and load units
set measured_file [file join $work_dir $stem.tsv]
set measured [open $measured_file w]
puts $measured [join [list mode $mode] \t]

# Registers that each clock's port budgets count from
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [all_registers -clock $name]] == 0} {
    continue
  }
  set reference [lindex [at_mean_arrival $name] end]
  lassign [dict get [arrivals $reference] [list $name ^]] early late
  puts $measured [join [list reference $name [get_full_name $reference] $early $late] \t]
}

# Every port with registers behind it, by its registers' clocks
set port_styles {}
set port_clocks {}
set budget_clocks {}
foreach port [get_ports *] {
  if {[get_property $port is_clock]} {
    continue
  }
  lassign [port_timing $port] style clocks budget_clock
  if {[llength $clocks] == 0} {
    continue
  }
  set name [get_full_name $port]
  if {[lindex $style 0] eq "bound"} {
    puts $measured [join [list limit $name [lindex $style 1]] \t]
    if {[llength $style] > 2} {
      puts $measured [join [list limit_min $name [lindex $style 2]] \t]
    }
    set style bound
  }
  dict set port_styles $name $style
  dict set port_clocks $name $clocks
  dict set budget_clocks $name $budget_clock
  puts $measured [join [concat port $name [get_property $port direction] $style $clocks] \t]
}

# A port bounded by set_max_delay -ignore_clock_latency keeps its registers' checks in the model,
# less their early clock arrival, and each clock's arc takes the worst end so counted. A chip that
# bounds the pin as sign-off does then reads more slack than sign-off, by that end's arrival. Each
# end is written with its slack and its clock arrival from the pin of the arc's clock; on clk_cfg
# the arc moves to the divider's output, so the arrival counts from there.
# A set_min_delay -ignore_clock_latency on the same port gives its hold or removal check, with the
# late clock arrival at the register added, and the chip then reads less slack than sign-off by that
# arrival. Those ends are written too, each with the kind of its check.
proc bound_ends {port divider_early divider_late} {
  set lines {}
  foreach {side kind column divider} [list max bound_end 0 $divider_early min bound_end_min 1 $divider_late] {
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1] {
      set clock [get_property $path_end endpoint_clock]
      if {$clock in {"" NULL}} {
        continue
      }
      set clock [get_name $clock]
      set clock_pin [get_property $path_end endpoint_clock_pin]
      set arrival [lindex [dict get [arrivals $clock_pin] [list $clock ^]] $column]
      if {$clock eq "clk_cfg"} {
        set arrival [expr {$arrival - $divider}]
      }
      set end [get_full_name [get_property $path_end endpoint]]
      set line [list $kind $port $clock $end [get_property $path_end slack] [format %.4f $arrival]]
      if {$side eq "min"} {
        lappend line [expr {[regexp {/(RESETN|SETN)$} $end] ? "removal" : "hold"}]
      }
      lappend lines $line
    }
  }
  return $lines
}

if {$mode eq "func"} {
  set forwarded [get_ports clk_cfg_out]
  set divider [get_property [get_clocks clk_cfg] sources]
  set half_period [expr {[get_property [get_clocks clk_cfg_out] period] / 2.0}]
  puts $measured [join [list period clk_cfg_out [expr {2 * $half_period}]] \t]
  set probe $divider
  set probe_clock clk_cfg

  # The clocks as the ports on clk_cfg see them
  set divider_timing [clock_timing $divider clk_cfg $half_period]
  puts $measured [join [concat divider derated $divider_timing] \t]
  puts $measured [join [concat forwarded derated [clock_timing $forwarded clk_cfg_out $half_period]] \t]
  set divider_early [lindex $divider_timing 0]
  set divider_late [lindex $divider_timing 1]
} else {
  set probe [lindex [at_mean_arrival clk_link] end]
  set probe_clock clk_link
  set divider_early 0
  set divider_late 0
}
puts $measured [join [concat probe derated [get_full_name $probe] \
  [lrange [dict get [arrivals $probe] [list $probe_clock ^]] 0 1]] \t]

dict for {name style} $port_styles {
  if {$style eq "bound"} {
    foreach line [bound_ends $name $divider_early $divider_late] {
      puts $measured [join $line \t]
    }
  }
}

if {$mode eq "func"} {
  # Ports whose registers are all on clk_cfg. The chip has that clock only from clk_cfg_out, whose
  # branch leaves the clk_cfg trunk below the divider, so a chip register shares at most the trunk
  # down to that branch with the block's registers. Outputs, and inputs whose budgets count from
  # clk_cfg_out, are timed against that pin with zero budgets and uncertainty and keep that credit.
  # An input's setup slack is then the period less its setup check and its hold slack the negative
  # hold check, and an output's slacks give its delay from the pin. The arrival at an output counts
  # from clk_link. Inputs with budgets on clk_cfg itself, whose credit at sign-off stops at the
  # divider, and those that set_max_delay bounds move by the divider's delay instead.
  set divided_inputs {}
  set divided_outputs {}
  dict for {name clocks} $port_clocks {
    if {$clocks ne "clk_cfg"} {
      continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction eq "input" && [dict get $budget_clocks $name] ne "clk_cfg_out"} {
      puts $measured [join [list divided $name [dict get $budget_clocks $name]] \t]
    } elseif {$direction eq "input"} {
      lappend divided_inputs $port
    } else {
      lappend divided_outputs $port
    }
  }
  set_clock_uncertainty 0 [get_clocks {clk_cfg clk_cfg_out}]
  set_input_delay 0 -clock clk_cfg_out $divided_inputs
  set_output_delay 0 -clock clk_cfg_out $divided_outputs
  foreach port $divided_inputs {
    set setup [worst_slack max -from $port]
    if {$setup ne ""} {
      puts $measured [join [list against [get_full_name $port] input $setup [worst_slack min -from $port]] \t]
    }
  }
  foreach port $divided_outputs {
    lassign [dict get [arrivals $port] {clk_cfg ^}] rise_early rise_late fall_early fall_late
    puts $measured [join [list against [get_full_name $port] output [worst_slack max -to $port] \
      [worst_slack min -to $port] [expr {min($rise_early, $fall_early)}] [expr {max($rise_late, $fall_late)}]] \t]
  }

  # An output with budgets on clk_cfg counts, at sign-off, from a register of the block, whose clock
  # path shares more of the tree with the launching register than clk_cfg_out's branch does. The
  # view keeps only the branch's credit; the difference is written for the check.
  # The reference register is the one that sign-off named for the port in the constraints it timed,
  # since a pick by mean arrival here can land elsewhere once the register set changes.
  lassign [lrange [dict get [arrivals $forwarded] {clk_cfg_out ^}] 0 1] pin_early pin_late
  set timed_sdc_file [file join $::env(PARASITICS_DIR) .. timing func $corner_tag effective.sdc]
  set timed_sdc [open $timed_sdc_file]
  set timed_sdc_text [read $timed_sdc]
  close $timed_sdc
  foreach port $divided_outputs {
    set name [get_full_name $port]
    if {[dict get $budget_clocks $name] ne "clk_cfg"} {
      continue
    }
    set pattern "set_output_delay \\S+ -clock \\\[get_clocks \\{clk_cfg\\}\\\] -max -add_delay -reference_pin\
      \\\[get_pins \\{(\\S+)\\}\\\] \\\[get_ports \\{[string map {[ \\[ ] \\]} $name]\\}\\\]"
    if {![regexp $pattern $timed_sdc_text -> reference_pin]} {
      error "views: no clk_cfg reference register for $name in $timed_sdc_file"
    }
    set cfg_edge [list -clock [get_clocks clk_cfg] -reference_pin [get_pins $reference_pin]]
    lassign [dict get [arrivals [get_pins $reference_pin]] {clk_cfg ^}] reference_early reference_late
    set at_pin [list [worst_slack max -to $port] [worst_slack min -to $port]]
    set_output_delay 0 {*}$cfg_edge $port
    set setup [expr {[worst_slack max -to $port] - [lindex $at_pin 0] - ($reference_early - $pin_early)}]
    set hold [expr {[worst_slack min -to $port] - [lindex $at_pin 1] + ($reference_late - $pin_late)}]
    puts $measured [join [list reconvergence $name [format %.4f $setup] [format %.4f $hold]] \t]
  }

  # The clocks over clk_link's transition and the load on clk_cfg_out
  set link_port [get_ports clk_link]
  foreach slew {0 80 160 320} {
    set_input_transition $slew $link_port
    puts $measured [join [concat divider $slew [clock_timing $divider clk_cfg $half_period]] \t]
    foreach load {0.4509 1.44 2.88 5.76 11.52 23.04 46.08 92.16} {
      set_load $load $forwarded
      puts $measured [join [concat forwarded $slew $load [clock_timing $forwarded clk_cfg_out $half_period]] \t]
    }
  }
  set_input_transition 0 $link_port
}

# The model's delays leave the derates out and its checks keep them. A clock path without them
# gives the factors that put them back.
unset_timing_derate
puts $measured [join [concat probe nominal [get_full_name $probe] \
  [lrange [dict get [arrivals $probe] [list $probe_clock ^]] 0 1]] \t]
if {$mode eq "func"} {
  puts $measured [join [concat divider nominal [clock_timing $divider clk_cfg $half_period]] \t]
}
close $measured
puts "views: [file tail $measured_file] measured in $mode mode at the $corner corner"
