# Flow settings, by stage

# Kit
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $lef_dir $master.lef]
  lappend macro_libs [file join $lib_dir $master.lib]
}

# Libraries by corner. Placement times the slow corner alone, the clock tree and later stages
# both; the macros have a typical view only, which serves at each corner.
set corner_tags {slow SS fast FF}
set corner_libs [dict create]
foreach {corner tag} $corner_tags {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs [file join $lib_dir asap7sc7p5t_[format $group $vt $tag]]
    }
  }
  dict set corner_libs $corner $libs
}
set cell_libs [dict get $corner_libs slow]

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*}

# Layers
set signal_layers M1-M7
set route_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set supply_pin_layers {M8 M9}

# Floorplan
# Sizing rules of both dies
set floorplan(utilization) 0.54
set floorplan(aspect) 1.6
set floorplan(channel_row_min) 14.0
# Rows shorter than 14 um get no taps; the slack covers snapping of the cut rows to sites.
set floorplan(channel_row_slack) 0.54
set floorplan(halo_x) 1.08
set floorplan(halo_y) 0.54
set floorplan(pin_side_keepout) 1.08
set floorplan(macro_gap_y) 1.08
set floorplan(tap_distance) 25
set floorplan(dont_touch) {*u_clock_select *u_revision_bit.u_tie_high *u_revision_bit.u_tie_low}

# Power grid
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.2
set pdn(m7_pitch) 10.8
set pdn(m8_width) 1.6
set pdn(m8_pitch) 10.8
set pdn(m9_width) 1.6
set pdn(m9_spacing) 1.0
set pdn(m9_pitch) 10.8
set pdn(m9_offset) 4.0
# Wider via pitches keep V6 and V8 cuts apart as the kit's deck wants.
set pdn(m6_m7_cut_pitch) 0.078
set pdn(m8_m9_cut_pitch) 0.114
# The kit gives M8 and M9 no resistance, so grid analysis needs these.
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# Scan
set scan(chains) 8
# Clock of chain k, as the scan port constraints time scan_in[k] and scan_out[k]
set scan(chain_clocks) {clk_fab clk_link clk_link clk_link clk_link clk_link clk_link clk_cfg}
set scan(flop_pattern) {DFFHQNx*}
set scan(enable_port) scan_en
set scan(in_port) scan_in
set scan(out_port) scan_out
set scan(clock_groups) {{clk_link clk_cfg} {clk_fab}}
# Columns in each half of a chain's strip, an odd count so that each half ends at the far edge
set scan(half_strip_columns) 3

# Placement
set place(density) 0.62
set place(setup_margin) 0.0
set place(max_utilization) 80

# Spare cells
# Later fixes must be metal-only, so the spares are placed with the first placement. A control group
# sits on every point of a diamond lattice whose diamond holds a register of a control unit, and a
# datapath group wherever a cell is farther from every spare buffer than the buffer radius. Both
# radii are measured on the preliminary and the timing-driven placement and stay below the bars,
# which the legal placement and the routed layout are held to.
set spares(prefix) spare_
# Registers of the control units, by instance name. The enqueue stage counts with its free list,
# linked lists and stage registers, but not with the per-entry data and the head and second info.
set spares(control_registers) {
  u_cfg.* u_reset_ctrl.* u_arbiter.* u_credit_mgr.* u_fab_credit.* u_credit_return.*
  u_enqueue.free_* u_enqueue.head_entry* u_enqueue.second_entry* u_enqueue.tail_entry*
  u_enqueue.next_entry* u_enqueue.occupancy* u_enqueue.occupied* u_enqueue.allocate_entry*
  u_enqueue.grant_* u_enqueue.fetch_*
}
set spares(register_masters) {SDFH* DFF*}
# The bars leave 1 um for the registers' movement from the timing-driven to the routed placement
# (0.3 um seen) and 6 um for the cells that repair adds after the preliminary placement (4 um seen).
# At 13 um the groups took 2.6% of the standard-cell area, over the 2.5% ceiling.
set spares(control_radius) 14.0
set spares(buffer_radius) 19.0
set spares(flop_bar) 15.0
set spares(buffer_bar) 25.0
# Spare area against the standard cells, taps, fill and spares aside, in percent
set spares(share) {1.5 2.5}

# Cells of each group as {function master count}. The flops and buffers sit in the middle of the
# group's rows, one a row, and the other cells beside them.
set spares(control_cells) {
  {sdfh SDFHx1_ASAP7_75t_R 2}
  {dffasr DFFASRHQNx1_ASAP7_75t_R 1}
  {nand2 NAND2x1_ASAP7_75t_R 1}
  {nor2 NOR2x1_ASAP7_75t_R 1}
  {and2 AND2x2_ASAP7_75t_R 1}
  {or2 OR2x2_ASAP7_75t_R 1}
  {xor2 XOR2x2_ASAP7_75t_R 1}
  {and3 AND3x1_ASAP7_75t_R 1}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {ao22 AO22x1_ASAP7_75t_R 1}
  {aoi22 AOI22x1_ASAP7_75t_R 1}
  {ao32 AO32x1_ASAP7_75t_R 1}
  {inv INVx1_ASAP7_75t_R 2}
  {buf2 BUFx2_ASAP7_75t_R 1}
  {buf4 BUFx4_ASAP7_75t_R 1}
  {delay HB4xp67_ASAP7_75t_R 2}
  {tielo TIELOx1_ASAP7_75t_R 1}
  {tiehi TIEHIx1_ASAP7_75t_R 1}
}
set spares(control_anchors) {sdfh dffasr}
set spares(datapath_cells) {
  {buf2 BUFx2_ASAP7_75t_R 1}
  {buf4 BUFx4_ASAP7_75t_R 1}
  {delay HB4xp67_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 1}
  {nor2 NOR2x1_ASAP7_75t_R 1}
  {ao22 AO22x1_ASAP7_75t_R 1}
  {tielo TIELOx1_ASAP7_75t_R 1}
}
set spares(datapath_anchors) {buf2 buf4}
set spares(flop_functions) {sdfh dffasr}
set spares(buffer_functions) {buf2 buf4}
# Inputs of the spares are tied low, but for the active-low set and clear, which are tied high.
set spares(tie_high_pins) {SETN RESETN}
# Furthest a group may be moved from its lattice point or chosen place to free row space
set spares(max_move) 30.0

# Clock leaves in the spare map: each clock's source, a port or an instance, and the cells of the trees
set spares(clock_sources) {{clk_link clk_link} {clk_fab clk_fab} {clk_cfg *u_clock_div.u_clock_select}}
set spares(clock_buffers) {BUF*}
set spares(clock_gates) {ICG*}

# Revision field: the tie cells of each revision bit, placed side by side as one fixed block near
# the config registers, so that a metal-only change can move each bit to the other tie
set spares(revision_bits) 8
set spares(revision_wrapper) {u_cfg.g_revision[%d].u_revision_bit}
set spares(revision_ties) {u_tie_high TIEHIx1_ASAP7_75t_R u_tie_low TIELOx1_ASAP7_75t_R}
set spares(revision_group) revision_field
set spares(revision_rows) 2

# Clock tree
# Clock wires are estimated on M5, where the tree's upper levels run.
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(cluster_size) 24
set cts(cluster_diameter) 20
set cts(macro_clock_pins) {wclk rclk}
set cts(macro_cluster_buffer) BUFx12f_ASAP7_75t_L
set cts(queue_master) fakeregfile_128x64
set cts(credit_register) {*u_credit_mgr.credit_in*}
set cts(tx_register) {*u_tx_format.phy_tx_*}
set cts(port_buffer) BUFx4_ASAP7_75t_R
# Ports that the functional constraints hold at 0 by case analysis
set cts(case_ports) {scan_mode}
# Percent of the slew limit kept in hand on those nets, which are repaired on estimated wires
set cts(case_slew_margin) 20
set cts(divider_select) {*u_clock_div.u_clock_select}
set cts(divider_load_buffer) BUFx2_ASAP7_75t_R
set cts(trunk_rule) clock_trunk
# Offsets, each die's own cts(offsets), as {cluster delay_cell count}. A positive count delays the
# cluster by that many cells, a negative one moves its driver that many tree levels up and names no
# cell (-). Clusters: queue_N, fifo_read_N, fifo_write_N, credit_input and tx_register.

# Cell of every clock gate on a clock net: the tree buffers' flavour (LVT), one size above the RTL's
set cts(gate_cell) ICGx3_ASAP7_75t_L
set cts(setup_margin) 10
set cts(hold_margin) 10
set cts(max_utilization) 80

# Routing
set route(overflow_max) 0
# Global routing counts every track. Over the FIFO columns M6 is the only horizontal layer, and
# with a share held back the router reported one track short on a few edges over column FB, each
# with tracks still free; detailed routing is left to judge those.
set route(layer_adjustment) 0.0
# Shares held back when the headroom for later metal ECOs is measured
set route(headroom_shares) {0.05 0.10}
# Detailed routing starts only when global-route timing is within these
set route(setup_floor) -20
set route(hold_floor) -10
# Fillers of every threshold flavour, so each gap matches the implant of its neighbours. Decap
# cells stay out: their first metal can touch signal wires already routed.
set route(fill_cells) {}
foreach tag $vt_tags {
  lappend route(fill_cells) FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# ECO on extracted wires
# The router's own extraction read about 9% more capacitance than sign-off's on the same wires, so
# its hold was up to 1.8 ps above sign-off's on the worst ends at FF. The ECO sessions therefore
# take their parasitics from the extractor that sign-off runs, with the kit's via resistances.
set eco(extractor) openroad
set eco(via_resistance) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set eco(setup_margin) 5
# A port's input delay counts from a reference register's clock arrival, which the flow's timer and
# sign-off's pick apart: 121.2 against 116.6 ps for scan_in[4] at FF, so sign-off read 5 ps less hold.
set eco(hold_margin) 10
# The hold repair of each mode aims this much above the margin. The other mode's repair reroutes nets
# after it, and input ports keep a small gap between the two timers: on the E/W die of the reset
# mend's first layout the closing check read clk_fab 9.8 ps after both sessions had ended at 10.1, and
# sign-off read scan_in[5] at 9.2 ps in shift mode.
set eco(hold_guard) 1

# Vt recovery after the ECO
# A cell goes up one Vt step (SLVT to LVT, then LVT to RVT) only where, after the swap, the worst path
# through it keeps this setup slack at SS in every mode. The floor lies 5 ps above the setup that the
# 1.1 GHz grade must keep in sign-off's view (+20 ps), for the flow's timer and sign-off's differ by
# a few picoseconds. Hold at FF through the cell must stay at the ECO's margin or not fall.
set recover(setup_floor) 25
set recover(hold_floor) $eco(hold_margin)
set recover(steps) {{SL L} {L R}}
set recover(first_batch) 1024
set recover(batch_divisor) 8

# Die
# FLOW_DIE names the die that the stages build, ew or h. Its outline, pins, macro places and clock
# entry points are set in its own file.
if {![info exists ::env(FLOW_DIE)]} {
  error "settings: FLOW_DIE is not set, give ew or h"
}
set die_settings [file join [file dirname [file normalize [info script]]] die_$::env(FLOW_DIE).tcl]
if {![file exists $die_settings]} {
  error "settings: no die $::env(FLOW_DIE), only ew and h"
}
source $die_settings
