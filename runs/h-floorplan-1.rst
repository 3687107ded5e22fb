h-floorplan-1: the H die's floorplan from placement to a whole sign-off at 909 ps
=================================================================================

The H die is release 2.1's netlist under the cell name ``trevally_vcs_h``, in an outline of
183.708 x 115.020 um with its long edges north and south (``flow/die_h.tcl``). Every build below
ran ``make DIE=h`` on 8 threads from a fresh floorplan, with the same netlist (39,529 cells at
synthesis) and the flow's settings of release 2.1.

Floorplans tried
----------------

The FIFO macros stand in a row on the south core edge and the queue macros in a row on the north
one, FIFO macro k below queue macro k, with neighbours paired (MY, R0) around a shared channel of
19.5 um. We built three arrangements of that plan.

=====  ===================================================  ============================
build  slices west to east, and pins                        commit
=====  ===================================================  ============================
F1     0 to 8, slice 8 alone at the east end; link and       ``8e22b63``
       fabric control pins with slice 4 in the middle
P1     0 1 2 3 8 4 5 6 7, slice 8 alone in the middle with   not committed
       every control pin; clk_cfg_out at the band's top
P2     as P1, with clk_cfg_out at the middle of the west     ``4de15f6``
       edge
=====  ===================================================  ============================

Global-route trial (``make DIE=h trial-report``), setup at SS in functional mode at 909 ps by
path class, in ps. F1 had no trial report, only its global route stage.

==========================  =======  =======  =======
figure                      F1       P1       P2
==========================  =======  =======  =======
grant loop                  \-       +26.8    +49.3
enqueue                     \-       +27.8    +59.0
credit manager              \-       +26.8    +47.3
configuration to link       \-       +24.7    +56.8
TX outputs                  \-       +40.5    +49.0
PHY credit inputs           \-       +42.8    +52.0
fabric-side logic           \-       +31.5    +24.6
worst after repair          +44.1    +24.4    +25.5
clk_link skew at the tree   52.2     52.2     67.5
hold buffers at the tree    4.65%    4.59%    5.15%
global route overflow       0        0        0
==========================  =======  =======  =======

P1 and P2 differ only in the place of one pin, so the spread between them (the grant loop's 22 ps,
the tree's 15 ps of skew, half a point of hold buffers) is what placement and the tree builder
vary by, not a property of the floorplan. No class failed in either, and both routed globally with
no overflow. We kept slice 8 in the middle: the header, VC and credit bits then sit beside the
arbiter, credit manager and enqueue, and the PHY credit pins above the middle channel, where the
credit input registers are. The clock pins are put at the middle of their runs of pins.

Detailed route
--------------

P2 left 989 violations after the router's last round, and extraction stopped on the shorts::

    route: detailed route left 989 violations
    [ERROR RCX-0577] 140 faults of the layout; no parasitics are kept.

900 of them lay along the pin edges of queue macros 4, 7 and 8, on M4, between the router's
wires and the macros' own VDD and VSS bars (``Corner Spacing``, ``Short``, ``Lef58EolKeepOut``).
The 128x64 macro's supply bars start 0.024 um behind its pins (the 64x64 macro's 0.072 um), and at
those three macros an M5 track crossed the pins. The router reached each pin there by a V4 via on
that track, whose M4 pad came within 0.012 um of a bar::

    NEW M4 ( 115308 79500 ) RECT ( 11 -12 61 12 )
    NEW M4 ( 115308 79500 ) VIA45

Moving the macros so that the pins lay midway between M5 tracks (P3) left 6 violations at queue
macro 1, where the router took the track just inside the pin edge. Using the track offsets of the
E/W die's queue columns (P4), which route clean on that die, left 55 at queue macro 4. The offset
alone does not settle the router's choice, so we removed its cause: an M5 obstruction from each
macro pin edge to the macro's own M4 obstruction, 0.1 um deep, keeps vias off the pins and the
bars, and the router then reaches every pin on M4 from the channel (P5, commit ``5e42cc0``).

=====  =======================================  ==========  ==============
build  macro pins                               violations  extraction
=====  =======================================  ==========  ==============
P2     as placed                                989         stopped
P3     midway between M5 tracks                 6           stopped
P4     at the E/W queue columns' offsets         55          stopped
P5     M5 kept off a 0.1 um strip at each edge  0           done
=====  =======================================  ==========  ==============

P5 went on through the timing ECO, hold repair in both modes and the Vt recovery to GDS in
25 minutes. With 5% of the tracks held back the global route still had no overflow, with 10% one
track. Commit ``5e42cc0`` rebuilds P5 exactly: its ``flow/macro_rows.tcl`` differs from the one P5
ran with only in a comment, the floorplan stage rebuilt from it gave the same ``1_floorplan.odb``
(sha256 ``8d33262d...``, the one the power grid stage's stamp holds), and ``make DIE=h gds`` then
found every later stage up to date.

Sign-off at 909 ps
------------------

``signoff run signoff/trevally_vcs_h_1100.toml -j 8 --out build/signoff/h1100_try`` on P5 passed
29 checks and its goals, and failed only the record, since ``runs/signoff.csv`` has no row for the
configuration yet::

    PASS  slack        48 of 48 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1222 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL trevally_vcs_h_1100 (not signed off): 29 passed; failed: record

==================================  =================  ==============
figure                              H die, P5          goal
==================================  =================  ==============
setup at SS, func / shift           +23.1 / +589.6 ps  +20 ps func
hold at FF, func / shift            +10.0 / +10.0 ps   +10 ps
standard-cell power                 18.42 mW           at most 18.868
power                               147.14 mW          none set
placed cells                        51,692             at most 58,400
die area                            21,130 um2         at most 21,300
utilization                         63.9%              none set
static IR drop                      2.09%              3%
wire length                         352,273 um         none set
SLVT, by the flow's census          2.06%              at most 10.16%
hold buffers, by the flow's census  5.64%              at most 5.0%
==================================  =================  ==============

The hold buffers miss the H die's goal. Counted by the paths that they pad after the tree, against
release 2.1's die (run signoff-21's database): 1,105 against 799 on the fabric inputs, and 1,194
against 644 on scan hops, of which 203 against 76 between the TX and bypass registers. The H die's
input registers stand right above their pins, with no macro to cross, so the 0 ps minimum input
delay asks for about two delay cells a bit. The scan hops move with the tree's skew (64.9 ps at SS
in P5, 49.3 ps on release 2.1's die), and the TX and bypass registers now spread over four
channels under one clock gate each.

Not done in this run: the 1.0 GHz grade's sign-off, the project's own checks (scan shift,
four-state, targets, spare check, skew schedule) and the hand-off views of the H die.
