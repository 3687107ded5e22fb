spares-1: spare cells in the release 1.2 base layout
====================================================

Commit ``f289b78`` and its checks, built to GDS on three threads from the synthesized netlist of
release 1.0, then ``signoff run signoff/trevally_vcs.toml --only placement,size,electrical,slack``
and ``--only equiv,rtl``. Later fixes of release 1.2 must be metal-only, so the spare cells are
placed with the first placement and no later stage may move, size or remove them.

The placement stage
-------------------

After the first global placement and the pins, a timing- and routability-driven placement shows
where the units lie. ``flow/spares.tcl`` then puts the spare groups in free row space, fixed, and
the timing-driven placement of the design runs again around them::

    spares: 3561 registers of the control units u_cfg, u_reset_ctrl, u_arbiter, u_credit_mgr, u_fab_credit, u_credit_return
    spares: 47 control groups on the lattice of radius 11.0 um
    spares: 20 datapath groups by greedy cover within 20.0 um
    spares: 3 control and 0 datapath groups added for misses
    spares: 158.9 um2 with the ties, 2.12% of 7491.7 um2 of standard cells (taps aside)
    spares: utilization at the start of placement 59.13% without spares, 59.89% with them
    spares: on the preliminary placement, at most 10.99 um from a control register to a spare flop
    spares: on the preliminary placement, at most 19.94 um from a cell to a spare buffer

The three added control groups serve registers that were just over 11 um from the flops of their
lattice group, whose flops stand a row off its centre or whose group had to move off its lattice
point to a free place. The netlist has no revision field yet, so none was placed. On a copy of
the netlist with the 16 revision tie cells added by hand, the block went beside the config
registers' centroid (49.5, 155.5 um against 50.1, 155.8 um), and with one of the 16 taken out
the stage stopped on the incomplete field.

The routed layout
-----------------

``make spare-check`` on ``build/pd/final.def``::

    spares: 50 control groups, 20 datapath groups, 1350 cells
    spares: 158.9 um2 with the ties, 153.7 um2 without, against 8176.0 um2 of standard cells (taps, fill and spares aside)
    PASS spare area 1.94% of the standard cells with the ties, 1.88% without (bounds 1.5% to 2.5%, with the ties)
    PASS at most 11.58 um from a control-unit register to a spare flop, u_arbiter.deficit[10][5]$_SDFFE_PP0P_ to spare_c31_dffasr_0 (bar 15 um, 3561 cells)
    PASS at most 23.19 um from a standard cell to a spare buffer, rebuffer3753 to spare_d08_buf2_0 (bar 25 um, 57455 cells)
    spares: 8560 untested stuck-at faults, 8560 on 4280 spare pins and 0 on 0 open revision tie outputs

Every input was on its group's tie net, every output open and no spare pin on a chain's nets.
The spare flops have their clock tied low, so the trees had the same sinks as before (8,645 on
clk_link, 1,444 on clk_fab, 513 on clk_cfg), and the scan shift simulation passed on the eight
chains of 10,534 flops. The router's repair reported the 70 low tie nets of the groups as
holding too many pins and left them as they were, since they are dont_touch.

Before and after
----------------

The release 1.0 column is the same flow without spares, from the same netlist.

==================================  =======================  =======================
figure                              release 1.0              with spares
==================================  =======================  =======================
placed utilization                  59.6%                    60.3%
placed setup, clk_link              +36.9 ps                 +46.9 ps
skew SS, clk_link                   17.9 ps                  24.0 ps
global route, setup / hold          +16.3 / +1.8 ps          +29.5 / +3.1 ps
after repair there                  +35.2 / +10.1 ps         +20.9 / +10.2 ps
extracted, setup SS / hold FF       +49.1 / +8.8 ps          +35.3 / +5.6 ps
hold buffers                        4,938, 5.02%             5,068, 5.00%
overflow, 5% / 10% held back        0 / 0                    0 / 0
router violations                   0                        0
sign-off setup SS / hold FF         +64.0 / +6.2 ps          +44.5 / +0.7 ps
SLVT, of the standard cells         6.5%                     6.5%
==================================  =======================  =======================

The hold buffer share counts the spares among the standard cells (5.10% without them).

Result
------

``SIGNOFF PARTIAL``: placement, size, electrical (13 items) and slack (45 items) passed, and so
did equiv and rtl. The equivalence checks compare the registers of the synthesized netlist and of
the RTL, 10,603 each, and take no account of the spare flops, whose outputs reach nothing, so
they need no entry in the configuration. The worst hold at sign-off is 0.7 ps at FF in
functional mode, from ``scan_in[1]`` to the first flop of chain 1, against 6.2 ps on the same kind
of path (``scan_in[6]``) in release 1.0. No spare is on that path, but
the placement around the spares moved where chain 1 begins, and the path is the first to watch
in the next build.

Not run: the rest of sign-off, the project's own target, schedule and four-state checks, and the
release 1.1 ECO on this base layout.
