# H die: long edges north and south, PHY on the north, fabric on the south

set design_top trevally_vcs_h

# Outline
# Release 2.1's netlist holds 6,068.2 um2 of cells and 4,634.8 um2 of macros, so 54% asks for a core
# near 19,820 um2. At 1.6:1 with the 2.16 um margin that is 114.81 um of die height, rounded to 410
# rows (an even count) and a core 3,322 sites wide: 53.9% at the start, 21,130 um2 of die.
set floorplan(die) {183.708 115.020}
set floorplan(core) {2.160 2.160 181.548 112.860}
set floorplan(long_edges) {north south}

# Macro rows
# Bit-sliced: FIFO macro k stands below queue macro k, both holding bits 64k to 64k+63 of an entry.
# Each entry: row name, macro master, the core edge the row stands on. The slices and their
# orientations are listed west to east, so that neighbours pair up with their pins facing the channel
# between them. Slice 8 (header, spare bits and every control pin) stands alone in the middle with a
# channel of its own, beside the arbiter, credit manager and enqueue in the central band.
set floorplan(macro_plan) rows
set floorplan(rows) {
  {fifo  fakeregfile_64x64  south}
  {queue fakeregfile_128x64 north}
}
set floorplan(row_slices) {0 1 2 3 8 4 5 6 7}
set floorplan(row_orients) {MY R0 MY R0 R0 MY R0 MY R0}
# Pins of the macros, and the depth inside their pin edges that the router keeps vias off on the
# layer above, up to where the macros' own M4 obstruction begins
set floorplan(macro_pin_layer) M4
set floorplan(pin_via_keepout) 0.100

# Pins
# The table is written by scripts/pin_plan.tcl from these rules. Each slice's bits of a bus lie on
# its row's edge, over the channel that its macro faces, and the other pins of that edge follow the
# bits of the slice named, with a clock pin at the middle of its channel. The short edges hold their
# pins evenly over the central band.
set floorplan(pin_table) pins_h.tsv
set floorplan(pin_sides) {
  {north {phy_* clk_link rst_link_n}}
  {south {fab_* clk_fab rst_fab_n}}
  {west  {cfg_* clk_cfg_out rst_cfg_n}}
  {east  {scan_*}}
}
set floorplan(slice_pins) {
  {north queue phy_tx_flit 64}
  {south fifo fab_flit 64}
}
set floorplan(slice_extra_pins) {
  {north 8 {phy_credit rst_link_n clk_link phy_tx_valid phy_tx_vc}}
  {south 8 {fab_hdr fab_valid fab_credit rst_fab_n clk_fab fab_pool_credit fab_vc_credit}}
}
# Pins of one edge alternate between its two layers, at least this far apart
set floorplan(pin_pitch) 0.096

# Clock entry points, and the forwarded clk_cfg_out, which carries the clk_cfg tree, each near the
# middle of its edge
set floorplan(clock_pins) {{clk_link north} {clk_fab south} {clk_cfg_out west}}

# Power grid
# The M8 straps, the only supply pins that a mirror about the x axis moves, stand symmetric about the
# die's mid-height, VSS at 3.51 um plus multiples of 10.8 um and VDD 5.4 um above, so that the chip's
# one M8 lattice meets VDD on VDD whether the die is placed R0 on a north edge or MX on a south one.
set pdn(m8_offset) 1.35
set pdn(m8_spacing) 3.8

# The clk_cfg divider sits below the clk_link pin, a little into the central band, and its trunk runs
# west to the config block at the band's west end.
set cts(divider_place) below_link_pin
set cts(divider_band_depth) 2.0

# No clock offset is set.
set cts(offsets) {}

# Scan chains end near the east edge, where their ports are, and run in tiles of about one leaf
# clock cluster (24 registers over 9 um of a half strip).
set scan(port_edge) east
set scan(tile_length) 5.4

# Views
# The chip places the die R0 on a north edge and mirrored about the x axis (MX) on a south one.
set views(lef_symmetry) X
