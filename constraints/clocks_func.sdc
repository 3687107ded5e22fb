# Functional clocks

source [file join [file dirname [info script]] grade.sdc]

# clk_link from the PHY adapter
create_clock -name clk_link -period $link_period [get_ports clk_link]

# clk_fab from the CPU fabric
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

# clk_cfg is defined on the clock-select cell behind the divider register. A clock on the divider's
# own output stops the tree builder, and with scan_mode held at 0 only the register path reaches it.
set cfg_root [get_pins *u_clock_select/Y]
create_generated_clock -name clk_cfg -source [get_ports clk_link] -divide_by 2 $cfg_root

# clk_cfg forwarded to the AXI master
create_generated_clock -name clk_cfg_out -source $cfg_root -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

# Uncertainty: 3% of each period for setup, rounded up to 0.1 ps (30, 27.3 and 60 ps at a 1000 ps
# link period; 27.3, 27.3 and 54.6 ps at 909), 8 ps for hold
proc setup_uncertainty {period} {
  return [expr {ceil(3.0 * $period / 10.0) / 10.0}]
}
set_clock_uncertainty -setup [setup_uncertainty $link_period] [get_clocks clk_link]
set_clock_uncertainty -setup [setup_uncertainty $fab_period] [get_clocks clk_fab]
set_clock_uncertainty -setup [setup_uncertainty $cfg_period] [get_clocks {clk_cfg clk_cfg_out}]
set_clock_uncertainty -hold 8 [all_clocks]
