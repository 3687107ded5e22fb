# E/W die: long edges east and west, PHY on the east, fabric on the west

set design_top trevally_vcs

# Outline
# Die and core as derived at RTL freeze from 54% starting utilization of cells and macros over
# the core, at 1.6:1 with the long edges east and west. The check still compares both figures.
set floorplan(die) {117.288 187.650}
set floorplan(core) {2.160 2.160 115.128 185.490}
set floorplan(long_edges) {east west}

# Macro columns, west to east
# Each entry: column name, macro master, instance count, orientation, pin side after orientation.
set floorplan(macro_plan) columns
set floorplan(columns) {
  {FA fakeregfile_64x64  5 MY east}
  {FB fakeregfile_64x64  4 R0 west}
  {QA fakeregfile_128x64 5 MY east}
  {QB fakeregfile_128x64 4 R0 west}
}

# Pins
# The table is release 1.0's, which chip integration holds.
set floorplan(pin_table) pins.tsv
set floorplan(pin_sides) {
  {west  {fab_* clk_fab rst_fab_n}}
  {east  {phy_* clk_link rst_link_n}}
  {north {cfg_* clk_cfg_out rst_cfg_n}}
  {south {scan_*}}
}

# Clock entry points, each at the middle of its edge
set floorplan(clock_pins) {{clk_link east} {clk_fab west}}

# Power grid: the M8 strap pairs, from the core's south edge
set pdn(m8_offset) 4.0
set pdn(m8_spacing) 1.0

# The clk_cfg divider sits in the TX channel between the queue columns, at mid-height.
set cts(divider_place) queue_channel

# No clock offset is set: every trial and the figure that dropped it is in the skew schedule.
set cts(offsets) {}

# Scan chains end near the south edge, where their ports are.
set scan(port_edge) south

# Views
# The LEF declares no symmetry, as release 1.0's did.
set views(lef_symmetry) {}
