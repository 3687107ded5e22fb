# Release 2.0, the 1.1 GHz speed grade: clk_link at 909 ps, the constraints' default period
include = ["signoff/trevally_vcs_1100.limits.toml", "signoff/trevally_vcs_common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
