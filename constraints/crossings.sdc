# Crossings between clk_fab and clk_link (clk_cfg is derived from clk_link). Each is bounded by the
# shorter period (crossing_bound from the functional clocks, 909 ps in both grades), without clock
# latency, and has no hold check. The first stage of every
# synchronizer takes nothing but the crossing signal.

# FIFO write pointer, Gray coded: bits skewed by less than a period leave the synchronized pointer
# at most one step old, never wrong
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_ingress_fifo.write_gray*] -to [get_cells *u_write_sync.stage1*]
set_false_path -hold -from [get_cells *u_ingress_fifo.write_gray*] -to [get_cells *u_write_sync.stage1*]

# FIFO read pointer, Gray coded, back to the fabric side for the slot credits
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_ingress_fifo.read_gray*] -to [get_cells *u_read_sync.stage1*]
set_false_path -hold -from [get_cells *u_ingress_fifo.read_gray*] -to [get_cells *u_read_sync.stage1*]

# Freed-entry counts of each reserve VC and of the pool, Gray coded like the pointers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_credit_return.*return_gray*}] -to [get_cells {*u_return_sync.stage1* *u_pool_sync.stage1*}]
set_false_path -hold -from [get_cells {*u_credit_return.*return_gray*}] -to [get_cells {*u_return_sync.stage1* *u_pool_sync.stage1*}]

# Block-reset handshake: request and credit restart to the fabric side, acknowledge back. Each is a
# level that holds for many cycles of the slower clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_reset_ctrl.block_request* *u_reset_ctrl.credit_go*}] -to [get_cells {*u_request_sync.stage1* *u_go_sync.stage1*}]
set_false_path -hold -from [get_cells {*u_reset_ctrl.block_request* *u_reset_ctrl.credit_go*}] -to [get_cells {*u_request_sync.stage1* *u_go_sync.stage1*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_reset_ctrl.block_acknowledge*] -to [get_cells *u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells *u_reset_ctrl.block_acknowledge*] -to [get_cells *u_acknowledge_sync.stage1*]

# Active reserve map and pool size, read by the fabric side without a synchronizer. They load only
# while the block-reset request is up and the fabric side has not yet acknowledged it, so they are
# still when the fabric side reloads its owed counts from them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {*u_region_map.active_map* *u_region_map.pool_size*}] -to [get_clocks clk_fab]
set_false_path -hold -from [get_cells {*u_region_map.active_map* *u_region_map.pool_size*}] -to [get_clocks clk_fab]

# Sticky error bits into the status register: between block resets each changes only at a new
# error or at the clear edge of a STATUS write
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_fab_credit.error_sticky*] -to [get_cells *u_error_sync.stage1*]
set_false_path -hold -from [get_cells *u_fab_credit.error_sticky*] -to [get_cells *u_error_sync.stage1*]

# STATUS error-bit clear: request to the fabric side, a level that holds until the acknowledge has
# come back, and the acknowledge back, a level that follows the request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_cfg.clear_request*] -to [get_cells *u_fab_credit.u_clear_request_sync.stage1*]
set_false_path -hold -from [get_cells *u_cfg.clear_request*] -to [get_cells *u_fab_credit.u_clear_request_sync.stage1*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_fab_credit.clear_acknowledge*] -to [get_cells *u_cfg.u_clear_acknowledge_sync.stage1*]
set_false_path -hold -from [get_cells *u_fab_credit.clear_acknowledge*] -to [get_cells *u_cfg.u_clear_acknowledge_sync.stage1*]

# Clear mask, taken by the error bits without a synchronizer. It loads only with a clear write, which
# cannot start before the previous handshake has ended, and the error bits take it only while the
# synchronized request is high, so it is still whenever it is read.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells *u_cfg.clear_mask*] -to [get_cells *u_fab_credit.error_sticky*]
set_false_path -hold -from [get_cells *u_cfg.clear_mask*] -to [get_cells *u_fab_credit.error_sticky*]
