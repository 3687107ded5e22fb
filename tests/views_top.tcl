# The block's Liberty in the stand-in chip at one corner, under the block's own port budgets of one mode

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
read_liberty [file join $lib_dir asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
read_liberty [file join $lib_dir asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib]
read_liberty $::env(VIEWS_LIB)
# views_top.v, with the block's instance of the views' own cell
read_verilog $::env(VIEWS_NETLIST)
link_design views_top

# Clocks as the block's constraints have them. In functional mode clk_cfg stands on the block's
# internal pin and takes the chip's clk_link port as its source, because from the block's pin, which
# carries pulse-width checks against itself, the timer's search for its latency does not end.
# The shift-mode Liberty has no arc to clk_cfg_out, so that port gets no clock there.
# The speed grade's periods come from the block's own grade file (LINK_PERIOD_PS), and setup
# uncertainty is 3% of each, rounded up to 0.1 ps.
source [file join [file dirname [info script]] .. constraints grade.sdc]
proc setup_uncertainty {period} {
  return [expr {ceil(3.0 * $period / 10.0) / 10.0}]
}
if {$mode eq "func"} {
  create_clock -name clk_link -period $link_period [get_ports {clk_link clk_link_chip}]
  create_clock -name clk_fab -period $fab_period [get_ports {clk_fab clk_fab_chip}]
  create_generated_clock -name clk_cfg -source [get_ports clk_link] -divide_by 2 [get_pins u_block/clk_cfg]
  create_generated_clock -name clk_cfg_out -source [get_pins u_block/clk_cfg] -master_clock clk_cfg \
    -divide_by 1 [get_pins u_block/clk_cfg_out]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup [setup_uncertainty $link_period] [get_clocks clk_link]
  set_clock_uncertainty -setup [setup_uncertainty $fab_period] [get_clocks clk_fab]
  set_clock_uncertainty -setup [setup_uncertainty $cfg_period] [get_clocks {clk_cfg clk_cfg_out}]
  set_clock_uncertainty -hold 8 [all_clocks]
} else {
  create_clock -name clk_link -period 5000 [get_ports {clk_link clk_link_chip}]
  create_clock -name clk_fab -period 5000 [get_ports {clk_fab clk_fab_chip}]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 150 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
}

# The AXI master's register sits at the clk_cfg_out pin through a buffer without delay, so the pin
# carries the limits' 5 fF.
set_assigned_delay -cell -from [get_pins u_cfg_clock/A] -to [get_pins u_cfg_clock/Y] 0
set_load [expr {5 - [get_property [get_lib_pins */BUFx4_ASAP7_75t_R/A] capacitance]}] [get_nets clk_cfg_out]

# Drivers and loads of the limits. The clock ports keep ideal edges, as in the views session that
# measured the reference registers.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [get_ports {phy_* fab_* cfg_* rst_* scan_*} -filter "direction == input"]
set_load 5 [get_ports {phy_* scan_*} -filter "direction == output"]
set_load 10 [get_ports {fab_* cfg_*} -filter "direction == output"]

# Chip registers
# Each domain's register is clocked where the block's budgets count from, at the mean register
# arrival of this mode and corner, early and late, as the check derived it. The one on clk_cfg hangs
# on the forwarded clock, so only the rest of its arrival is added after the pin.
set registers {clk_link u_phy_register clk_fab u_fabric_register clk_cfg u_scan_cfg_register}
set sources {clk_link clk_link_chip clk_fab clk_fab_chip clk_cfg u_cfg_clock/Y}
set references [open $::env(VIEWS_REFERENCES)]
foreach line [split [read $references] \n] {
  lassign [split $line \t] kind clock early late
  if {$kind ne "reference"} {
    continue
  }
  set register [dict get $registers $clock]
  set source [dict get $sources $clock]
  if {$clock eq "clk_cfg"} {
    with_output_to_variable text [list report_arrival [get_pins $source]]
    if {![regexp {\(clk_cfg_out \^\) r (\S+):(\S+)} $text -> pin_early pin_late]} {
      error "views_top: no arrival of clk_cfg_out at $source"
    }
    set early [expr {$early - $pin_early}]
    set late [expr {$late - $pin_late}]
    if {$early < 0 || $late < 0} {
      error "views_top: the clk_cfg registers' mean arrival is ahead of clk_cfg_out at the pin"
    }
    set source [get_pins $source]
  } else {
    set source [get_ports $source]
  }
  set_assigned_delay -net -from $source -to [get_pins $register/CLK] -min $early
  set_assigned_delay -net -from $source -to [get_pins $register/CLK] -max $late
}
close $references

# Port budgets of the functional interfaces
if {$mode eq "func"} {
  # East: PHY adapter on clk_link
  set link_edge [list -clock clk_link -reference_pin [get_pins u_phy_register/CLK]]
  set_input_delay {*}$link_edge -max 650 [get_ports phy_credit*]
  set_input_delay {*}$link_edge -min 0 [get_ports phy_credit*]
  set_output_delay {*}$link_edge -max 650 [get_ports phy_tx_*]
  set_output_delay {*}$link_edge -min 0 [get_ports phy_tx_*]

  # West: CPU fabric on clk_fab
  set fabric_edge [list -clock clk_fab -reference_pin [get_pins u_fabric_register/CLK]]
  set_input_delay {*}$fabric_edge -max 400 [get_ports fab_* -filter "direction == input"]
  set_input_delay {*}$fabric_edge -min 0 [get_ports fab_* -filter "direction == input"]
  set_output_delay {*}$fabric_edge -max 450 [get_ports fab_* -filter "direction == output"]
  set_output_delay {*}$fabric_edge -min 0 [get_ports fab_* -filter "direction == output"]

  # North: AXI4-Lite against clk_cfg_out at the pin
  set cfg_inputs [get_ports cfg_* -filter "direction == input"]
  set cfg_outputs [get_ports cfg_* -filter "direction == output"]
  set_input_delay -clock clk_cfg_out -max 1000 $cfg_inputs
  set_input_delay -clock clk_cfg_out -min 0 $cfg_inputs
  set_output_delay -clock clk_cfg_out -max 1000 $cfg_outputs
  set_output_delay -clock clk_cfg_out -min 0 $cfg_outputs
} else {
  # Tester budgets, the AXI side on clk_link like the configuration registers
  set link_edge [list -clock clk_link -reference_pin [get_pins u_phy_register/CLK]]
  set fabric_edge [list -clock clk_fab -reference_pin [get_pins u_fabric_register/CLK]]
  set link_inputs [get_ports {phy_* cfg_*} -filter "direction == input"]
  set link_outputs [get_ports {phy_* cfg_*} -filter "direction == output"]
  set_input_delay {*}$link_edge -max 2000 $link_inputs
  set_input_delay {*}$link_edge -min 0 $link_inputs
  set_output_delay {*}$link_edge -max 2000 $link_outputs
  set_output_delay {*}$link_edge -min 0 $link_outputs
  set_input_delay {*}$fabric_edge -max 2000 [get_ports fab_* -filter "direction == input"]
  set_input_delay {*}$fabric_edge -min 0 [get_ports fab_* -filter "direction == input"]
  set_output_delay {*}$fabric_edge -max 2000 [get_ports fab_* -filter "direction == output"]
  set_output_delay {*}$fabric_edge -min 0 [get_ports fab_* -filter "direction == output"]
}

# South: tester budgets of the scan ports, each against its chain's domain. The chain on clk_cfg in
# functional mode runs on clk_link in shift. In functional mode its register takes clk_cfg_out.
if {$mode eq "func"} {
  set scan_budget 400
  set chain_clocks {clk_fab clk_link clk_link clk_link clk_link clk_link clk_link clk_cfg}
} else {
  set scan_budget 2000
  set chain_clocks {clk_fab clk_link clk_link clk_link clk_link clk_link clk_link clk_link}
}
set chip_clocks {clk_link clk_link clk_fab clk_fab clk_cfg clk_cfg_out}
foreach chain {0 1 2 3 4 5 6 7} domain $chain_clocks {
  set clock [dict get $chip_clocks $domain]
  set chain_edge [list -clock $clock -reference_pin [get_pins [dict get $registers $domain]/CLK]]
  set_input_delay {*}$chain_edge -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_edge -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Reset pins, bounded as the block's constraints bound them: without clock latency, to the shorter
# functional period or to what the tester's budget leaves of the shift period, and at least 0
set reset_ports [get_ports rst_*]
set_max_delay [expr {$mode eq "func" ? $crossing_bound : 2850}] -ignore_clock_latency -from $reset_ports
set_min_delay 0 -ignore_clock_latency -from $reset_ports

# Worst slack at each port: an input's paths end on the block's pin, an output's on the port. The
# block's clock of a port is the one that captures an input and launches an output.
set slacks {}
set block_clocks {}
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    set block_clock [get_property $path_end endpoint_clock]
    if {![regsub {^u_block/} $end {} end]} {
      set block_clock [get_property $path_end startpoint_clock]
    }
    dict set slacks $side $end [get_property $path_end slack]
    if {$side eq "max" && $block_clock ni {"" NULL}} {
      dict set block_clocks $end [get_name $block_clock]
    }
  }
}

set out [open $::env(VIEWS_SLACKS) w]
with_output_to_variable text {report_arrival [get_pins u_block/clk_cfg_out]}
if {[regexp {\(clk_cfg_out \^\) r (\S+):(\S+)} $text -> early late]} {
  puts $out [join [list forwarded $early $late] \t]
}
set ports [get_ports {phy_* fab_* cfg_* rst_* scan_*}]
foreach port $ports {
  set name [get_full_name $port]
  set found {}
  foreach side {max min} {
    lappend found [expr {[dict exists $slacks $side $name] ? [dict get $slacks $side $name] : ""}]
  }
  lappend found [expr {[dict exists $block_clocks $name] ? [dict get $block_clocks $name] : ""}]
  puts $out [join [concat port $name [get_property $port direction] $found] \t]
}

# A reset pin reaches synchronizers of more than one clock, so its slack is kept for each
foreach port $reset_ports {
  set name [get_full_name $port]
  foreach side {max min} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -to [get_pins u_block/$name] -group_path_count 100 \
        -endpoint_path_count 100] {
      set clock [get_property $path_end endpoint_clock]
      set clock [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
    }
    dict for {clock slack} $worst {
      puts $out [join [list clocked $name $side $clock $slack] \t]
    }
  }
}
close $out
puts "views_top: [llength $ports] ports timed in $mode mode at $corner"
