# Speed grade
# The link period, in ps, is set here and only here: 909 for the 1.1 GHz grade (the default), 1000 for
# the 1.0 GHz grade, whose sign-off sets LINK_PERIOD_PS. Every figure of the constraints that follows
# a functional period is derived from it or from the fabric's period.
if {[info exists ::env(LINK_PERIOD_PS)]} {
  set link_period $::env(LINK_PERIOD_PS)
} else {
  set link_period 909
}

# clk_fab is timed at its fastest DVFS point, 1.1 GHz, in both grades.
set fab_period 909

# clk_cfg is clk_link divided by two.
set cfg_period [expr {2 * $link_period}]

# Crossings and reset pins are bounded by the shorter of the two functional source periods, in shift
# mode too.
set crossing_bound [expr {min($link_period, $fab_period)}]
