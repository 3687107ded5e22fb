# The layout constraints with 1.8 ns more setup uncertainty on clk_cfg, so that the paths through
# the release 1.3 change miss setup and the ECO stage must stop
source [file join [pwd] constraints flow.sdc]
set_clock_uncertainty -setup 1800 [get_clocks clk_cfg]
