# The 1.0 GHz speed grade: clk_link at 1000 ps, given to the constraints by LINK_PERIOD_PS. The name
# keeps the recorded figures of releases 1.0 to 1.2, which were timed at this grade.
include = ["signoff/trevally_vcs.limits.toml", "signoff/trevally_vcs_common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_test_off.sdc"]
vars = { LINK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
