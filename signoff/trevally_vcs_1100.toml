# Release 2.0, the 1.1 GHz speed grade: clk_link at 909 ps, the constraints' default period
include = ["signoff/trevally_vcs_1100.limits.toml", "signoff/trevally_vcs_common.toml"]
design = "design.json"

# Layout of the E/W die
[files]
synth = "build/synth/trevally_vcs.v"
def = "build/pd/final.def"
gds = "build/pd/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Runs for the mutant survivors of release 2.1's draw, phy_tx held through a link reset and the fabric
# credit edge. design.json already lists the twelve runs
# that sign-off allows a bench, so these are a second entry of the same bench.
[[extra_bench]]
top = "trv_tb"
files = ["tb/models/fakeregfile_64x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/trv_ref_model.sv", "tb/trv_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=entry_delay", "+test=entry_reuse", "+test=message_shares", "+test=reset_tx_hold", "+test=fab_credit_edge"]

# Release 2.1 power goals (specification, Release 2.1, power and area recovery, Goals): standard
# cells at least 10% under run signoff-20's figure at 909 ps, with the macros at that run's figure
[[goal]]
figure = "power_mw"
max = 154.048

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.316
