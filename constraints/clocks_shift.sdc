# Shift clocks from the tester

# The crossing bounds keep the functional grade's figure
source [file join [file dirname [info script]] grade.sdc]

create_clock -name clk_link -period 5000 [get_ports clk_link]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

# clk_cfg_out carries clk_link through the divider's scan mux
create_generated_clock -name clk_cfg_out -source [get_ports clk_link] -divide_by 1 [get_ports clk_cfg_out]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
