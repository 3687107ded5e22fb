spares-2: spare cells for the enqueue stage, on a 13 um lattice
================================================================

Commit ``a28ce10``, built to GDS on seven threads from the synthesized release 1.2 netlist, then
``signoff run signoff/trevally_vcs.toml --only placement,size,electrical,slack``. Against spares-1 the control units now include the free list
and linked lists of the enqueue stage, the lattice radius is 13 um in place of 11 um, buffer groups
go wherever a cell is more than 19 um from a spare buffer, the delay cells are HB4xp67 and the
control group has no OR3x1. The netlist is release 1.2's, with the revision field, where spares-1
took release 1.0's.

The placement stage
-------------------

The first build stopped where it should: the legal placement had a credit manager register
15.04 um from a spare flop. The registers of ``u_credit_mgr.u_realloc`` sat in the FIFO channel
west of the FB column in the preliminary placement, and the lattice point of their diamond falls
on the column, so their group went to their centroid in the channel, among them. The timing-driven
placement after the spares then took them across the column, 13 um east. The 0.6 um that spares-1 found was
the growth of the worst distance, and it says little about how far registers move, here 2.5 um at
the median and up to 47 um.

We now measure both distances a second time on the timing-driven placement and cover each miss
with a group before legal placement. That build passed the placement check at 12.85 um, but with 5%
and 10% of the tracks held back its global route overflowed by 1 and 3 under the FB column, where
no spare stands. The same netlist without spares had no overflow, so we made the timing-driven
placement after the spares incremental. It goes on from the preliminary placement, so the units
stay where their spares were built, and the 99th percentile of the control registers' movement
falls from 32 um to 16 um. That build is the one recorded here::

    spares: 5114 registers of the control units: u_cfg 519, u_fab_credit 1405, u_reset_ctrl 24, u_arbiter 304, u_credit_mgr 1049, u_credit_return 272, u_enqueue 1541
    spares: 54 control groups on the lattice of radius 13.0 um
    spares: 12 datapath groups by greedy cover within 19.0 um
    spares: on the preliminary placement, 25 control registers farther than 13.0 um from a spare flop and 0 cells farther than 19.0 um from a spare buffer, 9 control and 0 datapath groups added
    spares: on the preliminary placement, at most 12.88 um from a control register to a spare flop (u_cfg.link_value\[7\]$_DFFE_PP_)
    spares: on the preliminary placement, at most 18.65 um from a cell to a spare buffer (_056842_)
    spares: on the timing-driven placement, 4 control registers farther than 13.0 um from a spare flop and 0 cells farther than 19.0 um from a spare buffer, 2 control and 0 datapath groups added
    spares: on the timing-driven placement, at most 12.99 um from a control register to a spare flop (u_credit_mgr.idle\[4\]\[2\]$_SDFFE_PP0P_)
    spares: on the timing-driven placement, at most 18.50 um from a cell to a spare buffer (_056842_)
    spares: 197.4 um2 with the ties, 2.63% of 7496.6 um2 of standard cells at the start of placement (taps aside)
    spares: utilization at the start of placement 59.15% without spares, 60.10% with them
    PASS at most 13.28 um from a control-unit register to a spare flop, u_enqueue.next_entry[21][1]$_DFFE_PP_ to spare_c23_sdfh_0 (bar 15 um, 5114 cells)
    PASS at most 18.52 um from a standard cell to a spare buffer, _057907_ to spare_c31_buf2_0 (bar 25 um, 50504 cells)

The last two lines are the check of the legal placement, which now runs in the placement stage.
The 2.63% is against the cells before repair. A control group is three rows of about 3.6 um with
a flop in the middle of each row (outline 3.72 by 0.81 um), and a datapath group two rows with a
buffer in each (1.67 by 0.54 um). The revision field went beside the config registers' centroid
(49.90, 155.52 um against 50.53, 155.89 um).

The clock tree stage of the release 1.2 netlist stopped once on a clock leaf of clk_cfg, which the
FIFO read cluster of slice 8 had taken as a clk_link leaf. The clk_cfg tree hangs on the net of the
``clk_cfg_out`` port, so it passed the test for a leaf that reaches a port through buffers. A leaf
must now reach the port of its own clock (commit ``712df10``).

The routed layout
-----------------

``make spare-check`` on ``build/pd/final.def``::

    spares: 65 control groups, 12 datapath groups, 1550 cells
    spares: 197.4 um2 with the ties, 191.2 um2 without, against 8173.7 um2 of standard cells (taps, fill and spares aside)
    PASS spare area 2.42% of the standard cells with the ties, 2.34% without (bounds 1.5% to 2.5%, with the ties)
    PASS at most 13.28 um from a control-unit register to a spare flop, u_enqueue.next_entry[21][1]$_DFFE_PP_ to spare_c23_sdfh_0 (bar 15 um, 5114 cells)
    PASS at most 19.44 um from a standard cell to a spare buffer, input6914 to spare_d08_buf2_0 (bar 25 um, 57158 cells)
    PASS revision field fixed, grouped, one tie of each bit driving it and each pair side by side
    spares: 9952 untested stuck-at faults, 9936 on 4968 spare pins and 16 on 8 open revision tie outputs

The spares are these cells:

==========================  =======  ========  =====
cell                        control  datapath  total
==========================  =======  ========  =====
SDFHx1                      130      0         130
DFFASRHQNx1                 65       0         65
NAND2x1, NOR2x1             65 each  12 each   77 each
AND2x2, OR2x2, XOR2x2       65 each  0         65 each
AND3x1, AO32x1              65 each  0         65 each
AOI21x1, OAI21x1, AOI22x1   65 each  0         65 each
AO22x1                      65       12        77
INVx1                       130      24        154
BUFx2, BUFx4                65 each  12 each   77 each
HB4xp67                     130      24        154
TIELOx1                     65       12        77
TIEHIx1                     65       0         65
==========================  =======  ========  =====

The buffer distance grows from 18.52 um to 19.44 um between legal placement and routing, because
the clock tree and route stages add buffers (``input6914`` is a port buffer), and 5.6 um of the
allowance is left. ``make spare-map`` wrote *Trevally-VCS spare map* with each group's nearest
leaf of clk_link, clk_fab and clk_cfg (384, 65 and 34 leaves, of which 68 clk_link leaves lie
behind a clock gate) and the base-layer digest
``9e1813cb4172decc1de9ba201904c3040a6566e1e59f08243acbef4ff95770d9`` over 292,513 components,
which ``make base-layers-check`` compares. A rebuild from commit ``75debfd``, whose settings
differ only in a comment, gave a byte-identical ``final.def``, and the check passed on it. ``make base-layers-check-bad`` failed the layout with
``_049279_`` moved by one site, and ``make spare-check-bad`` failed the routed layout without
``spare_c36``, with a floating spare input, and the legal placement without ``spare_c36``.
``make revision-check`` passed: ID reads 0x5456_0102, and 0x5456_0103 with bit 0 moved to its
tie-high cell.

Before and after
----------------

==================================  =======================  =======================
figure                              spares-1 (release 1.0)   spares-2 (release 1.2)
==================================  =======================  =======================
control registers served            3,561                    5,114
control / datapath groups           50 / 20                  65 / 12
spare cells                         1,350                    1,550
spare area, with / without ties     158.9 / 153.7 um2        197.4 / 191.2 um2
share of the standard cells         1.94% / 1.88%            2.42% / 2.34%
utilization at placement start      59.13% / 59.89%          59.15% / 60.10%
flop distance, preliminary          10.99 um                 12.88 um
flop distance, routed               11.58 um                 13.28 um
buffer distance, preliminary        19.94 um                 18.65 um
buffer distance, routed             23.19 um                 19.44 um
untested stuck-at faults            8,560                    9,952
placed utilization                  60.3%                    60.5%
placed setup, clk_link              +46.9 ps                 +74.2 ps
skew SS, clk_link                   24.0 ps                  23.5 ps
global route, setup / hold          +29.5 / +3.1 ps          +12.9 / +2.7 ps
after repair there                  +20.9 / +10.2 ps         +41.0 / +10.6 ps
extracted, setup SS / hold FF       +35.3 / +5.6 ps          +48.0 / +7.9 ps
overflow, 5% / 10% held back        0 / 0                    0 / 0
router violations                   0                        0
sign-off setup SS / hold FF         +44.5 / +0.7 ps          +53.9 / +2.2 ps
SLVT, of the standard cells         6.5%                     5.7%
==================================  =======================  =======================

The utilization figures are without and with the spares. The build without the incremental
placement had +28.8 / +10.1 ps after repair at global route and the overflow of 1 and 3.

Result
------

``SIGNOFF PARTIAL``: size, placement, electrical (13 items) and slack (45 items) passed, in
``build/signoff/spares2``. The worst setup at SS is +53.9 ps, from
``u_credit_mgr.ratio_setting[14]`` to ``u_credit_mgr.u_realloc.weighted[3][5]``. The worst hold
at FF is +2.2 ps, from ``scan_in[1]`` to the first flop of chain 1, the same kind of path as in
spares-1.

The spare area has 7 um2 left below the 2.5% ceiling, about two control groups. Not run: equiv
and rtl, the rest of sign-off, the scan shift simulation and the project's other own checks.
