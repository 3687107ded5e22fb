# Scan shift mode (200 MHz on every clock)
set constraints_dir [file dirname [info script]]

source $constraints_dir/clocks_shift.sdc

# Shift: the divider's scan mux passes clk_link, reset synchronizers are bypassed and clock gates open
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/derates.sdc
source $constraints_dir/drivers.sdc

source /opt/signoff/sdc.tcl

# Tester budget on every port: 2 ns of the 5 ns shift period each way. The AXI side runs on
# clk_link here, like the configuration registers.
set link_edge [at_mean_arrival clk_link]
set fab_edge [at_mean_arrival clk_fab]
set link_inputs [get_ports {phy_credit* cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready cfg_araddr* cfg_arvalid cfg_rready}]
set link_outputs [get_ports {phy_tx_flit* phy_tx_vc* phy_tx_valid cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay {*}$link_edge -max 2000 $link_inputs
set_input_delay {*}$link_edge -min 0 $link_inputs
set_output_delay {*}$link_edge -max 2000 $link_outputs
set_output_delay {*}$link_edge -min 0 $link_outputs
set_input_delay {*}$fab_edge -max 2000 [get_ports {fab_flit* fab_hdr* fab_valid}]
set_input_delay {*}$fab_edge -min 0 [get_ports {fab_flit* fab_hdr* fab_valid}]
set_output_delay {*}$fab_edge -max 2000 [get_ports {fab_credit fab_vc_credit* fab_pool_credit}]
set_output_delay {*}$fab_edge -min 0 [get_ports {fab_credit fab_vc_credit* fab_pool_credit}]

# Reset pins
# In shift mode the selects pass each reset pin straight to its domain's logic. The tester holds
# the pins still while the chains shift, so they stay asynchronous and get what the tester's budget
# leaves of the period: 5 ns less its 2 ns and the 150 ps uncertainty.
set_max_delay 2850 -ignore_clock_latency -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]
# The pins hold still while the chains shift, so the minimum bound is 0. It only makes each pin's
# earliest arrival a timed path, so that the shift views carry it.
set_min_delay 0 -ignore_clock_latency -from [get_ports {rst_link_n rst_fab_n rst_cfg_n}]

set scan_chain_clocks {clk_fab clk_link clk_link clk_link clk_link clk_link clk_link clk_link}
set scan_port_delay 2000
source $constraints_dir/scan_ports.sdc

# The crossings keep the bound they have in functional mode, the 909 ps fabric period, because the
# shift clocks set no crossing_bound of their own.
set crossing_bound 909
source $constraints_dir/crossings.sdc
