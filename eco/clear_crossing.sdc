# Clear handshake of the STATUS error bits between clk_cfg and clk_fab (release 1.1). Like the other
# crossings, each path is bounded by the shorter period, 909 ps, without clock latency, and has no
# hold check.

# Clear request to the fabric side: a level that holds until the acknowledge has come back
set_max_delay 909 -ignore_clock_latency -from [get_cells *u_cfg.clear_request*] -to [get_cells *u_fab_credit.u_clear_request_sync.stage1*]
set_false_path -hold -from [get_cells *u_cfg.clear_request*] -to [get_cells *u_fab_credit.u_clear_request_sync.stage1*]

# Clear mask, taken by the error bits without a synchronizer. It loads only with a clear write, which
# cannot start before the previous handshake has ended, and the error bits take it only while the
# synchronized request is high, so it is still whenever it is read.
set_max_delay 909 -ignore_clock_latency -from [get_cells *u_cfg.clear_mask*] -to [get_cells *u_fab_credit.error_sticky*]
set_false_path -hold -from [get_cells *u_cfg.clear_mask*] -to [get_cells *u_fab_credit.error_sticky*]

# Acknowledge back to the configuration side, a level that follows the request
set_max_delay 909 -ignore_clock_latency -from [get_cells *u_fab_credit.clear_acknowledge*] -to [get_cells *u_cfg.u_clear_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells *u_fab_credit.clear_acknowledge*] -to [get_cells *u_cfg.u_clear_acknowledge_sync.stage1*]
