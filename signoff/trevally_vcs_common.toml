# Trevally-VCS: what both speed grades of both dies share. Each configuration includes its locked
# limits and this file, and gives its layout files and modes.

# Tester budgets, which the specification leaves open: scan ports in functional mode, every port in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register-file macros of the kit, with typical Liberty only and the project's own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# Crossings between clk_fab and clk_link
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_fab_n", "rst_cfg_n"]
modes = ["func"]
reason = "Release: each reset pin rises through a two-flop reset synchronizer of every clock it reaches. Assertion: the pin clears those synchronizers and the port handshake registers at once. The link reset's port copy also reaches, with no register between, the enable of the TX register's clock gate (read_valid and the port copy), so a fall of rst_link_n in the gate latch's setup window can still load phy_tx_flit and phy_tx_vc at that edge or clip the gated clock; this is accepted because those bits matter only while phy_tx_valid is high, and phy_tx_valid falls with the pin. All other logic takes the reset from a register of its own clock that has no asynchronous clear (for clk_cfg, a clk_link register, because clk_cfg is divided from clk_link and stops during a block reset)."

[[crossing]]
scheme = "other"
from = ["rst_link_n", "rst_fab_n", "rst_cfg_n"]
modes = ["shift"]
reason = "In scan mode the tester drives each reset pin straight past its synchronizer and holds it still while it shifts."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray"]
reason = "Ingress FIFO pointers, Gray coded, so a synchronized pointer is at most one step old."

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_return.return_gray", "u_credit_return.pool_return_gray"]
reason = "Freed-entry counts of each reserve VC and of the pool, Gray coded like the FIFO pointers."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.block_request", "u_reset_ctrl.credit_go", "u_reset_ctrl.block_acknowledge"]
reason = "Block-reset request, credit restart and acknowledge: levels that hold until the other side has answered."

[[crossing]]
scheme = "qualified"
from = ["u_region_map.active_map", "u_region_map.pool_size"]
reason = "The active reserve map and pool size load only while the block-reset request is up and not yet acknowledged; the fabric side reads it while its synchronized copy of that request holds it in block clear."

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_credit.error_sticky"]
reason = "Sticky error bits, read in the status register through a synchronizer. Between block resets they change only at a new error or at the clear edge of the driver's clear."

# Clear handshake of the error bits between clk_cfg and clk_fab
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.clear_request"]
reason = "Clear request, a level that holds until the synchronized acknowledge has come back."

[[crossing]]
scheme = "qualified"
from = ["u_cfg.clear_mask"]
reason = "The clear mask loads only with a clear write, which cannot start before the previous handshake has ended, and the error bits take it only at the clear edge, which the synchronized request selects."

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_credit.clear_acknowledge"]
reason = "Clear acknowledge, a level that follows the synchronized request one register behind."

# AXI bits that no register uses
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "Registers are 32-bit words, so the byte offset within a word is ignored."

[[allow]]
what = "unread_input"
names = ["cfg_wstrb[2]", "cfg_wstrb[3]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "No writable register field lies above bit 15, so the two upper write lanes are never stored."

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added after placement. The RTL has the scan ports, with scan_out tied low."

# Faults in the logic of STATUS[6] (refused RESERVE writes), which the mutant draw does not reach:
# each must fail the bench
[[fault]]
patch = "tests/cases/fault_status6_clear_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_status6_set_on_accept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_status6_clear_any_write.patch"
fails = "bench"

# Queueing delay off by one cycle either way, which the head delays of the delay_wrap run must show
[[fault]]
patch = "tests/cases/fault_delay_plus_one.patch"
fails = "bench:run/test=delay_wrap"

[[fault]]
patch = "tests/cases/fault_delay_minus_one.patch"
fails = "bench:run/test=delay_wrap"

# FIFO-slot credits at half rate, which the workload run's throughput and fabric-port counts must show
[[fault]]
patch = "tests/cases/fault_slot_credit_every_other_cycle.patch"
fails = "bench:run/test=workload"
