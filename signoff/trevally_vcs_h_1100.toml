# The H die at the 1.1 GHz speed grade: the E/W die's netlist under the cell name trevally_vcs_h, with
# its long edges north and south, clk_link at 909 ps, and a design file whose top is so renamed
# (make DIE=h die-design)
include = ["signoff/trevally_vcs_h_1100.limits.toml", "signoff/trevally_vcs_common.toml"]
design = "build/die_h/design.json"

# Layout of the H die
[files]
synth = "build/synth_h/trevally_vcs_h.v"
def = "build/pd_h/final.def"
gds = "build/pd_h/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Runs for the mutant survivors of release 2.1's draw, as a second entry of the bench, whose DUT is
# the renamed top like the design file's own copy
[[extra_bench]]
top = "trv_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/trv_ref_model.sv", "build/die_h/tb/trv_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=entry_delay", "+test=entry_reuse", "+test=message_shares", "+test=reset_tx_hold", "+test=fab_credit_edge"]

# The H die's goals against run signoff-21 on the same workload (specification, The H die):
# standard cells at most 5% above release 2.1's 17.97 mW, the cell count, and setup and hold margins
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 18.868

[[goal]]
figure = "placed_cells"
max = 58400

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
