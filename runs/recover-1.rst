recover-1: Vt recovery after the timing ECO on the release 2.0 layout
======================================================================

The release 2.0 layout was rebuilt with ``make gds`` (``final.def`` and ``final.v`` equal to run
signoff-20's, SHA-256 ``5f812e4e...`` and ``4978bc81...``), and the new Vt recovery stage
(``flow/recover.tcl``, ``make recover``) was run on its ECO database. Each layout was judged by
sign-off's timing and power checks at 909 ps::

    signoff run signoff/trevally_vcs_1100.toml --only parasitics,slack,electrical,power -j 3 --out build/so_NAME

The power check runs the workload on the final netlist for its activity. ``so_base`` is release
2.0, ``so_recover1`` the first version of the stage and ``so_recover2`` the stage as committed
(``053088d``). The same layout was also judged at the 1.0 GHz grade (``so_recover2_1000``).

The stage
---------

A higher Vt only changes the implant layers of a cell. The kit's three flavours of every cell have
the same size, pins and pin shapes in their LEF, so ``replace_cell`` swaps them on the routed
database and no cell or wire moves. The kit's DRC deck checks only that Vt layers do not overlap.
The stage raises SLVT cells to LVT and then LVT cells to RVT, most setup slack first, in batches of
1024, 128, 16, 2 and 1. A swap is kept only where, afterwards, the paths through the cell and through
the pins that drive it keep 25 ps of setup at SS and 10 ps of hold at FF in sign-off's constraints of
the mode, or do not lose slack where they had less before. The design's worst setup and hold are
held to the same rule, and a batch that breaks it is undone. The search runs in functional mode at
both corners. A shift-mode session then undoes every swap that breaks the rule there, and a last
functional session fails on any swap that still does. Clock-tree cells, the clock gates, the
divider, spare cells and fixed cells keep their Vt, and so do registers (see below). Smaller drive
strengths were not tried, because a smaller cell changes its footprint and would need placement and
routing again. The stage gives the same database with 2 and 3 threads (``final.def``
``47510de9...`` both times). It took 5.5 minutes on three cores, most of it in the search.

::

    recover: func search: 13621 cells may change Vt; left out 560 on clock nets, 1132 registers, 0 fixed, 0 spares, 0 whose flavours differ
    recover: func search: SL to L: 5923 cells tried in 5 rounds, 4872 kept
    recover: func search: L to R: 12570 cells tried in 5 rounds, 6560 kept
    recover: func search: standard-cell leakage at SS 0.5126 mW before, 0.2702 mW after
    recover: func search: worst setup 31.8 ps before, 25.0 ps after; at SS 25.0 ps after
    recover: shift verify: 0 swaps undone
    recover: func check: 0 swaps undone

Of the 9,830 cells raised, 3,270 went from SLVT to LVT, 1,602 from SLVT to RVT and 4,958 from LVT to
RVT. 1,238 of them are tie cells. No hold buffer changed, since all are already RVT.

First version: registers swapped
--------------------------------

The first version also raised 339 registers. In sign-off's view hold at FF then fell below release
2.0's figure in both modes, by 0.01 ps (functional, +9.661 to +9.651 ps) and 0.16 ps (shift,
+9.782 to +9.620 ps), at ``credit_in[3]``, ``[6]`` and ``[14]`` behind the ``phy_credit`` pins. The data path
of those ends has no raised cell. A higher Vt flop has a smaller clock pin (SDFHx1 0.560 fF in SLVT,
0.520 fF in RVT at FF), so its leaf buffer and the capture clock arrive slightly earlier, and the
register nearest the mean arrival, from which the port's input delay counts, changed::

    so_base      0.1200 ^ u_credit_return.g_reserve[7].g_used.count[6]$_DFFE_PP_/CLK
    so_recover1  0.1198 ^ u_enqueue.entry_timestamp[85][10]$_DFFE_PP_/CLK

The flow's two-corner sessions read these ends above 10 ps and did not see it. Registers therefore
keep their Vt, so the clock nets carry the same loads as before. A swap also lightens the load on
the pins that drive the cell, which can speed up their other paths, so the rule now covers those
pins too. With both changes sign-off reads the same hold as release 2.0 in both modes. Of the
23,020 functional hold ends, 5,078 lose some slack, all of them to 10 ps or more, and none of the
three ends below 10 ps changes.

Before and after
----------------

Sign-off's figures at 909 ps, power in mW at TT for the workload, unless the row says otherwise.
The SS leakage is the flow's, from the stage's own report at the slow corner.

====================================  ======================  ======================  ======================
figure                                so_base                 so_recover1             so_recover2
====================================  ======================  ======================  ======================
setup slack at SS, func / shift       +35.1 / +584.8          +26.2 / +584.8          +27.5 / +584.8
hold slack at FF, func / shift        +9.661 / +9.782         +9.651 / +9.620         +9.661 / +9.782
power_mw                              156.861                 156.693                 156.756
macro power                           128.732                 128.732                 128.732
standard-cell power                   28.129                  27.961                  28.024
leakage_power_mw (macros included)    2.4090                  2.3554                  2.3585
standard-cell leakage at TT           0.0888                  0.0352                  0.0383
standard-cell leakage at SS (flow)    0.513                   0.249                   0.270
cells R / L / SL                      45,106 / 9,176 / 6,137  51,652 / 7,595 / 1,172  51,666 / 7,488 / 1,265
SLVT share of cells                   10.16%                  1.94%                   2.09%
slack, electrical, parasitics, power  pass                    pass                    pass
====================================  ======================  ======================  ======================

At TT an SLVT cell leaks about ten times an LVT one and a hundred times an RVT one (INVx1: 5,104,
503 and 51 pW), so SLVT held 82% of the standard-cell leakage before, and the stage removes 57% of
it at TT and 47% at SS. Standard-cell leakage is only 0.3% of the standard-cell power at TT, so the
workload's standard-cell power falls by 0.4% (0.105 mW). The recovery's goal of 10% less
standard-cell power is not reached by Vt alone, because most of it (22 of the 28 mW) is the
registers' and the clock trees' internal and switching power. Placed cells and cell area are unchanged (60,419 cells,
8,491 um2).

At the 1.0 GHz grade the same layout reads:

====================================  ====================  ==================
figure                                signoff-20, 1.0 GHz   so_recover2_1000
====================================  ====================  ==================
setup slack at SS, func               +39.1                 +29.1
hold slack at FF, func                +9.661                +9.661
power_mw                              147.442               147.342
standard-cell leakage at TT           0.0888 (so_base)      0.0383
====================================  ====================  ==================

At 909 ps the worst setup end moves from ``credit_in[13]`` (behind ``phy_credit[13]``) to the
reallocation's ``weighted[10][8]``. At 1.0 GHz it lies on clk_fab (``u_fab_credit``), which runs at
909 ps in both grades and was recovered down to the same floor. The macros' power does not change
with the stage, so the 0.100 mW less is standard-cell power. The
leakage before is so_base's, since leakage does not depend on the workload's period.

Census in the flow's reports
----------------------------

On the rebuilt release 2.0 layout, before the stage, the placement report, the route stage's
hold-buffer line and the floorplan check now count with the cell census (``2adacf6``). The
placement report's old count took the 4,072 taps for RVT cells, and its instance count held taps
and macros::

    before  place: utilization 60.7% (12571 um2 of cells, taps and macros in 20710 um2 of core), 56613 instances
    before  place: cells by threshold RVT 40913, LVT 10226, SLVT 5456 (9.6% SLVT)
    after   place: cells 52523, 7817.0 um2 (macros, taps, fill and decap aside); macros 4634.8 um2, taps 118.7 um2, core 20710.4 um2
    after   place: utilization 60.7% (cells, taps and macros over the core)
    after   place: Vt R   36841 cells (70.14%), 5808.3 um2 (74.30% of standard-cell area)
    after   place: Vt L   10226 cells (19.47%), 1381.3 um2 (17.67% of standard-cell area)
    after   place: Vt SL   5456 cells (10.39%), 627.4 um2 (8.03% of standard-cell area)
    after   place: hold buffers 24, 1.7 um2, 0.02% of standard-cell area

The route summary reads the same as before (``route: 5281 hold buffers, 431.9 um2, 5.13% of 8412.0
um2 of standard cells``), and the floorplan check gives the same verdicts (placed utilization 60.7%,
4,072 tap cells). ``make check-floorplan-bad`` still fails on the flipped column::

    FAIL column FA orientation R0 (planned MY)
    FAIL column FA pins face east
    check_floorplan: 2 FAILED

The layout did not change (same ``final.def`` and ``final.v``), and the timing trial runs with the
shared reading of the mode's constraints.

Not checked
-----------

- The whole sign-off run, so DRC, LVS, IR drop and the clocks check did not run on the new GDS.
- The 1.0 GHz grade before the stage, which is compared with run signoff-20's figures of the same
  layout instead.
- Smaller drive strengths.
