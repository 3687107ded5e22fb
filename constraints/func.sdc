# Functional mode (link at the speed grade's period, fabric at 1.1 GHz)
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_func.sdc

# Test mode off: the divider's scan mux passes the divided clock, and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_mode]

source $constraints_dir/derates.sdc
source $constraints_dir/drivers.sdc

source /opt/signoff/sdc.tcl
source $constraints_dir/interfaces.sdc

set scan_chain_clocks {clk_fab clk_link clk_link clk_link clk_link clk_link clk_link clk_cfg}
set scan_port_delay 400
source $constraints_dir/scan_ports.sdc

source $constraints_dir/crossings.sdc
source $constraints_dir/resets_func.sdc
