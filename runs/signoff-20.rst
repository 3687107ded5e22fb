signoff-20: release 2.0 signed off at both speed grades from a clean build
==========================================================================

Commit ``0976266``, cloned into an empty folder with an empty build folder, then::

    make signoff SIGNOFF_FLAGS=--record PNR_CPUS=4-12 SIGNOFF_JOBS=9
    make views views-check views-check-bad PNR_CPUS=4-12
    make signoff-own-bad drc-coverage-bad base-layers-check base-layers-check-bad spare-check-bad
    make drc-coverage DRC_SEED_OUT=<the development build>/signoff/drc_seed

``make signoff`` took 80 minutes: synthesis and the layout flow to GDS (3 minutes), the whole run
of ``signoff/trevally_vcs_1100.toml`` (23 minutes), the whole run of
``signoff/trevally_vcs_1000.toml`` on the same layout (32 minutes), then the own checks. The 24
further DRC seeds ran side by side in the development build, on a GDS with the same bytes (see
*DRC over the whole die*).

Result
------

::

    SIGNOFF PASS trevally_vcs_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trevally_vcs_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff-own: PASS

The record check wrote 19 figures of each grade to ``runs/signoff.csv``, under the new names
``trevally_vcs_1100`` and ``trevally_vcs_1000``; the rows of releases 1.2 and 1.3 are unchanged.
Some lines of the 1.1 GHz run::

    PASS  slack        48 of 48 items passed, 230 s
    PASS  bench        16 of 16 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1022 s
            note: the deck ran on 46 of the die's 228 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  mutants      2 of 2 items passed, 1109 s
    PASS  clocks       19 of 19 items passed, 1230 s
    PASS  faults       6 of 6 items passed, 183 s

Both grades' benches ran all 16 runs at their own link period (909 ps and 1.0 ns), with the
workload at 1000 flits per 1000 link cycles and the credit return to first flit in 6 cycles. The
mutant draw left the two survivors that are equivalent at the ports (``signoff/pending``), and
the six planted faults were caught at both grades.

The own checks ran once for the layout and once a grade::

    scan: 10543 of 10543 scan flops on the chains              (chain 7, clk_cfg: 474 flops)
    fourstate: clk_link period 909 ps, clk_fab period 909 ps   FOURSTATE PASS
    fourstate: clk_link period 1000 ps, clk_fab period 909 ps  FOURSTATE PASS
    revision-check: PASS        (ID read 54560200 as built, 54560201 with bit 0 moved)
    layout: functional constraints with clk_link at 909 ps     TARGETS PASS at SS and FF
    layout: functional constraints with clk_link at 1000 ps    TARGETS PASS at SS and FF
    SCHEDULE PASS at both grades (no offset kept, the schedule byte-identical)
    spare_check: all passed     (0 spares used, as the map lists for release 2.0)

The rebuild gave the same layout as the development build in which the spare map, the picture
and the DRC seeds were made, and as run trial-3's DEF:

======================  ====================  ======================================
file                    SHA-256 (first 16)    same as
======================  ====================  ======================================
``final.def``           ``5f812e4ef34684f5``  the development build's
``final.v``             ``4978bc810fb78512``  the development build's
``final.gds``           ``64f4bc56d773efe1``  the development build's (no timestamps)
======================  ====================  ======================================

Hold in both modes
------------------

After its repair in the flow's constraints at both corners, the timing ECO stage now times the
routed layout in each of sign-off's modes with the fast corner alone, and repairs hold to the
flow's 10 ps margin where an end falls inside it. On this layout neither mode had such an end, so
no cell was added::

    eco: before, 0 setup, 20 hold and 0 electrical misses within the margins
    eco: after, 0 setup, 0 hold and 0 electrical misses within the margins
    eco: func FF hold before repair: 0 misses within the 10 ps margin, worst 11.0 ps
    eco: func FF hold repair added 0 cells and kept the database as it is, hold buffers 6.00% of standard-cell area
    eco: shift FF hold before repair: 0 misses within the 10 ps margin, worst 10.7 ps
    eco: shift FF hold repair added 0 cells and kept the database as it is, hold buffers 6.00% of standard-cell area
    eco: closing check: worst setup 28.9 ps, worst hold 10.0 ps, hold buffers 6.00% of standard-cell area

Sign-off reads hold +9.661 ps in functional mode and +9.782 ps in shift mode at FF, both at the
input ``phy_credit[3]`` into ``u_credit_mgr.credit_in[3]``. Its own extraction gives that path
about 1.2 ps less than the flow's, so the 10 ps margin is not met in sign-off's view, while the
target of 0 ps is. A repair timed on sign-off's parasitics was tried in a scratch session: it
added about 990 hold buffers in each mode (6.04% to 6.91% of standard-cell area) for those 0.3
ps, and it was not adopted. The shift-only paths from clk_cfg into clk_link registers that design
review row 62 names (about +7 ps at global route in run trial-1) are not the worst ends on the
routed layout; in shift mode the clk_cfg registers run on clk_link.

Skew schedule
-------------

The schedule was made again at 909 ps (run cts-5): the TX register 5.8 and 10.9 ps early, the
credit input register 4.5 ps late, and the queue and FIFO read clusters one tree level early,
each timed by sign-off's slack check. None gained without a loss elsewhere, so no offset is kept,
and ``doc/skew_schedule.rst`` says why each was dropped. The own check made the schedule again on
this layout at both grades, byte-identical.

Spares and revision
-------------------

``doc/spare_map.rst`` and ``doc/layout.png`` were written from the development build's routed
layout, which this run rebuilt byte for byte. The base-layer check passes on this run's DEF::

    base_layers: build/pd/final.def 5417693941406cf99cacadff0a80321f3c49618736d76e7cf6db4720dc2b0eed over 290237 components
    PASS the base layers are the spare map's
    PASS spare area 2.16% of the standard cells with the ties, 2.09% without (bounds 1.5% to 2.5%, with the ties)
    PASS at most 13.74 um from a control-unit register to a spare flop (bar 15 um, 5115 cells)
    PASS at most 19.82 um from a standard cell to a spare buffer (bar 25 um, 59011 cells)

DRC over the whole die
----------------------

Sign-off's drc check cuts 46 of the die's 228 windows of about 10 um from the GDS and runs the
deck on each. Which windows it cuts follows the seed and not the layout: the default draw on an
older layout of the same die cut the same 46 windows as on run trial-3's. Seeds 2 to 101 were
therefore each started once, on cores of their own, and stopped once their windows were cut,
before the deck ran. The 24 seeds of ``DRC_SEEDS`` were chosen from those draws, each in turn the
one that adds most windows to the whole run's draw and the seeds before it, and each then ran in
full with its own ``--out`` in the development build, on a GDS with the same bytes as this run's.
``make drc-coverage`` read every run. Each of the 25 runs reports ``drc pass, 0 violations``, and
the windows of each, as tiles of column and row, are::

    drc_windows: 12 x 19 tiles of 9.77 x 9.88 um
    drc_windows: default: 46 windows on 46 tiles, 46 not drawn by an earlier run
    drc_windows: default tiles:
        1,5 1,13 2,2 2,4 2,9 2,13 2,17 3,0 4,2 4,3 4,4 4,5 4,8 4,14 4,15 4,16 4,18 5,3 5,4 5,6 5,9
        5,10 5,11 5,15 5,16 6,5 6,6 6,7 6,13 6,14 6,16 7,7 7,8 7,9 7,11 7,14 7,15 8,0 8,2 8,16 9,5
        9,17 10,8 10,15 11,2 11,11
    drc_windows: seed24: 46 windows on 46 tiles, 38 not drawn by an earlier run
    drc_windows: seed24 tiles:
        1,2 1,3 1,7 1,8 1,9 1,10 1,11 1,16 2,1 2,11 2,12 2,15 2,16 2,17 3,2 3,13 3,18 4,1 4,7 4,8
        4,12 4,16 4,18 5,1 5,2 5,8 5,13 5,15 6,4 6,6 7,1 7,2 7,4 7,5 7,10 7,12 7,16 7,17 7,18 8,8
        9,16 9,17 9,18 10,2 10,4 10,8
    drc_windows: seed71: 46 windows on 46 tiles, 30 not drawn by an earlier run
    drc_windows: seed71 tiles:
        0,5 1,4 1,7 1,10 1,14 2,1 2,3 2,5 2,7 2,16 2,18 3,3 3,10 3,11 3,14 3,17 4,2 4,6 4,10 4,11
        4,12 4,16 5,3 5,7 5,10 5,15 5,17 5,18 6,1 6,2 6,4 6,6 6,8 6,10 6,11 6,15 7,7 7,8 7,16 8,0
        8,7 9,12 9,13 10,9 10,10 10,16
    drc_windows: seed6: 46 windows on 46 tiles, 23 not drawn by an earlier run
    drc_windows: seed6 tiles:
        1,2 1,9 1,11 1,12 1,17 2,17 3,1 3,16 4,5 4,6 4,7 4,9 4,18 5,1 5,3 5,4 5,9 6,0 6,1 6,2 6,3
        6,6 6,8 6,9 6,16 6,18 7,1 7,3 7,5 7,6 7,10 7,11 8,0 8,5 8,18 9,3 9,4 9,7 9,8 9,10 9,11 9,14
        9,18 10,3 10,6 10,18
    drc_windows: seed25: 46 windows on 46 tiles, 16 not drawn by an earlier run
    drc_windows: seed25 tiles:
        1,9 1,10 1,18 2,0 2,4 2,12 2,15 2,16 2,18 3,13 3,17 4,0 4,1 4,6 4,7 4,12 4,13 4,17 5,0 5,3
        5,4 5,5 5,6 5,7 5,8 5,9 5,12 5,14 6,0 6,2 6,4 6,5 6,12 6,16 6,18 7,13 8,0 8,17 8,18 9,17
        10,0 10,4 10,5 10,9 10,11 11,1
    drc_windows: seed65: 46 windows on 46 tiles, 10 not drawn by an earlier run
    drc_windows: seed65 tiles:
        0,18 1,1 1,7 1,17 2,3 2,12 2,13 3,1 3,3 3,4 3,6 3,9 4,5 4,14 4,15 5,0 5,2 5,3 5,9 5,14 5,16
        5,18 6,2 6,4 6,6 6,13 6,16 6,18 7,3 7,8 7,9 7,10 7,15 8,13 9,1 9,2 9,3 9,6 9,7 9,12 9,16
        10,4 10,10 10,11 10,12 10,15
    drc_windows: seed30: 46 windows on 46 tiles, 8 not drawn by an earlier run
    drc_windows: seed30 tiles:
        0,2 1,4 1,9 1,12 2,2 2,6 2,12 3,0 3,2 3,5 3,8 3,11 3,18 4,6 4,7 4,9 4,15 5,6 5,8 5,10 5,11
        6,1 6,2 6,4 6,7 6,8 6,9 6,14 6,16 7,0 7,6 7,10 7,12 7,13 8,1 8,6 8,8 8,16 9,3 9,5 9,10 9,16
        10,9 10,10 10,12 10,17
    drc_windows: seed38: 46 windows on 46 tiles, 8 not drawn by an earlier run
    drc_windows: seed38 tiles:
        0,10 1,4 1,6 1,16 2,2 2,10 3,0 3,1 4,2 4,3 4,10 4,11 4,12 4,17 4,18 5,0 5,2 5,3 5,4 5,10
        5,13 5,16 5,18 6,2 6,4 6,6 6,8 6,10 6,12 6,16 6,17 7,1 7,6 7,7 7,8 7,12 7,16 8,4 8,10 8,14
        9,16 10,3 10,5 10,14 10,15 10,16
    drc_windows: seed60: 46 windows on 46 tiles, 6 not drawn by an earlier run
    drc_windows: seed60 tiles:
        0,17 1,1 1,6 1,15 2,0 2,2 2,4 2,18 3,0 3,1 3,2 3,10 3,16 4,6 4,9 5,5 5,6 5,8 5,9 5,14 5,16
        5,18 6,2 6,5 6,7 6,10 6,13 6,14 6,15 7,6 7,9 7,12 7,13 7,14 7,18 8,9 8,16 8,18 9,0 9,4 9,7
        9,14 10,7 10,9 10,14 11,15
    drc_windows: seed40: 46 windows on 46 tiles, 5 not drawn by an earlier run
    drc_windows: seed40 tiles:
        0,16 1,1 1,8 2,1 2,3 2,6 2,9 2,13 2,14 2,18 3,0 3,3 3,7 3,12 3,16 3,17 4,11 4,17 5,1 5,2 5,3
        5,4 5,7 5,9 5,10 5,14 6,6 6,9 6,16 7,1 7,2 7,6 7,11 7,12 7,15 7,17 8,6 8,15 9,1 9,4 9,7 9,8
        9,12 9,17 10,10 10,11
    drc_windows: seed22: 46 windows on 46 tiles, 4 not drawn by an earlier run
    drc_windows: seed22 tiles:
        0,14 1,4 1,5 1,9 2,2 2,8 2,9 3,18 4,1 4,3 4,8 4,9 4,11 4,15 4,17 5,3 5,7 5,8 5,11 5,13 5,15
        5,18 6,2 6,5 6,7 6,8 6,12 6,14 6,15 6,16 7,3 7,12 7,14 7,17 8,8 8,11 8,13 9,5 9,10 9,15 9,17
        10,4 10,6 10,8 10,10 11,1
    drc_windows: seed37: 46 windows on 46 tiles, 3 not drawn by an earlier run
    drc_windows: seed37 tiles:
        0,8 1,5 1,9 1,14 1,17 1,18 2,2 2,3 2,9 2,11 3,2 3,16 3,17 4,2 4,5 4,9 4,11 4,12 4,13 4,14
        4,15 4,17 5,4 5,5 5,6 5,7 5,8 5,9 5,18 6,0 6,1 6,2 6,5 6,8 7,8 7,13 7,15 7,16 7,18 9,1 9,7
        9,8 9,9 10,2 10,15 11,18
    drc_windows: seed45: 46 windows on 46 tiles, 3 not drawn by an earlier run
    drc_windows: seed45 tiles:
        0,1 1,2 1,5 1,6 1,7 1,8 1,10 1,16 1,17 2,3 2,9 2,10 2,11 3,0 3,2 3,3 3,15 3,16 4,10 4,13
        4,15 5,0 5,1 5,4 5,7 5,11 5,12 6,0 6,1 6,2 6,11 6,13 6,14 7,1 7,3 7,6 7,11 7,12 7,17 8,13
        9,4 9,6 9,7 10,14 10,16 11,5
    drc_windows: seed10: 46 windows on 46 tiles, 2 not drawn by an earlier run
    drc_windows: seed10 tiles:
        0,6 1,2 1,14 1,17 2,1 2,2 2,3 2,9 3,1 4,0 4,3 4,6 4,8 4,16 5,1 5,2 5,3 5,4 5,5 5,6 5,7 5,10
        5,13 5,14 5,16 6,3 6,7 6,9 6,12 6,16 6,18 7,4 7,5 7,7 7,10 7,15 7,17 8,3 9,7 9,11 9,15 9,18
        10,6 10,8 10,12 10,16
    drc_windows: seed34: 46 windows on 46 tiles, 2 not drawn by an earlier run
    drc_windows: seed34 tiles:
        1,11 1,14 1,15 1,16 1,18 2,1 2,2 2,3 2,4 2,9 2,11 2,12 2,17 3,3 3,14 4,14 4,15 5,2 5,3 5,4
        5,16 5,17 6,3 6,4 6,5 6,7 6,13 6,16 7,2 7,7 7,9 7,14 7,17 7,18 8,14 9,2 9,7 9,8 10,1 10,2
        10,3 10,4 10,11 10,13 10,15 10,16
    drc_windows: seed63: 46 windows on 46 tiles, 2 not drawn by an earlier run
    drc_windows: seed63 tiles:
        0,13 0,15 1,16 1,17 1,18 2,2 2,3 2,4 2,12 2,13 2,15 4,4 4,8 4,18 5,1 5,2 5,3 5,5 5,13 5,14
        6,0 6,2 6,3 6,6 6,8 6,15 6,18 7,4 7,8 7,11 7,12 7,14 7,17 7,18 8,0 9,1 9,3 9,6 9,9 9,11 9,12
        10,3 10,7 10,10 10,12 10,15
    drc_windows: seed66: 46 windows on 46 tiles, 2 not drawn by an earlier run
    drc_windows: seed66 tiles:
        1,9 1,10 1,18 2,0 2,1 2,2 2,3 2,9 2,15 2,17 3,2 4,0 4,1 4,5 4,6 4,7 4,8 4,10 4,12 4,13 4,15
        4,17 5,1 5,8 5,11 5,13 5,17 5,18 6,0 6,2 6,3 6,9 7,3 7,4 7,8 7,12 7,15 7,17 7,18 8,5 9,15
        9,17 10,16 10,17 11,8 11,17
    drc_windows: seed4: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed4 tiles:
        0,9 1,3 1,11 1,12 1,14 1,15 2,3 2,4 2,18 3,1 4,1 4,2 4,3 4,4 4,9 4,10 4,13 4,16 5,1 5,3 5,4
        5,5 5,6 5,11 5,18 6,3 6,4 6,6 6,10 6,13 6,15 6,16 7,0 7,13 7,15 7,16 7,17 9,1 9,6 9,10 9,12
        9,14 9,17 9,18 10,3 10,10
    drc_windows: seed5: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed5 tiles:
        1,3 1,4 1,6 1,7 1,9 2,0 2,4 2,5 2,7 2,9 2,11 2,14 2,15 2,16 2,18 3,3 3,9 3,11 3,16 3,17 4,0
        4,3 4,7 4,8 4,11 4,14 4,16 5,1 5,3 5,4 5,17 6,3 6,9 6,15 7,0 7,2 7,13 7,15 7,16 8,16 9,1 9,3
        9,16 10,16 11,0 11,2
    drc_windows: seed15: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed15 tiles:
        0,17 1,11 1,13 1,15 1,16 1,18 2,4 2,10 2,11 2,16 3,0 3,2 3,14 3,16 3,17 4,1 4,5 4,8 4,11
        4,13 5,1 5,3 5,5 5,6 5,7 5,8 5,14 5,16 5,18 6,0 6,2 6,3 6,5 6,6 6,9 6,16 6,17 7,0 7,12 7,13
        8,8 8,16 9,3 9,12 10,10 11,12
    drc_windows: seed23: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed23 tiles:
        0,2 1,4 1,8 1,17 2,0 2,5 2,10 2,13 2,15 3,0 3,4 4,1 4,9 4,10 4,13 5,0 5,1 5,7 5,13 5,16 5,17
        6,3 6,5 6,6 6,7 6,11 6,13 6,17 7,5 7,6 7,12 7,14 7,15 7,18 9,2 9,4 9,5 9,8 9,9 9,10 9,11
        9,14 10,8 10,15 11,2 11,4
    drc_windows: seed26: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed26 tiles:
        0,18 1,2 1,10 1,14 1,18 2,0 2,1 2,3 2,5 2,10 2,13 2,15 3,6 4,0 4,4 4,7 4,8 4,9 4,12 4,17 5,0
        5,2 5,4 5,16 6,3 6,8 6,13 6,14 6,15 6,18 7,1 7,5 7,7 7,8 7,11 8,14 9,5 9,9 9,15 9,17 10,2
        10,5 10,9 10,12 11,2 11,16
    drc_windows: seed33: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed33 tiles:
        1,5 1,9 1,12 2,1 2,3 2,11 2,13 2,17 3,2 3,5 3,14 3,17 4,1 4,9 4,12 4,14 5,2 5,4 5,9 5,13
        5,18 6,1 6,2 6,4 6,6 6,11 6,14 6,16 6,17 6,18 7,1 7,4 7,5 7,10 7,13 7,17 8,17 9,8 9,11 9,12
        9,14 10,2 10,3 10,16 10,17 11,10
    drc_windows: seed57: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed57 tiles:
        1,3 1,4 1,7 1,15 2,9 2,10 2,17 2,18 3,1 3,2 3,6 3,7 3,10 3,12 4,2 4,4 4,11 5,0 5,2 5,4 5,5
        5,6 5,13 5,16 5,17 5,18 6,1 6,3 6,4 6,6 6,16 7,1 7,3 7,4 7,7 7,11 7,14 7,17 7,18 8,12 9,18
        10,5 10,10 10,15 10,16 11,2
    drc_windows: seed61: 46 windows on 46 tiles, 1 not drawn by an earlier run
    drc_windows: seed61 tiles:
        0,4 0,10 1,14 1,17 2,1 2,4 2,6 2,10 2,15 2,17 3,0 3,3 3,17 4,4 4,5 4,8 4,9 4,11 4,13 4,14
        4,16 4,17 5,3 5,4 5,7 5,9 5,16 5,18 6,2 6,6 6,9 6,11 6,13 7,2 7,8 7,15 7,18 8,10 8,15 9,1
        9,5 9,6 10,4 10,6 10,7 10,10
    drc_windows: all runs: 216 of 228 tiles drawn
    drc_windows: never drawn: 0,0 0,3 0,7 0,11 0,12 1,0 11,3 11,6 11,7 11,9 11,13 11,14
    FAIL 12 tiles never drawn

Of the 12 windows that no draw reached, ten lie almost wholly over a register-file macro of the
west (column 0) or east (column 11) macro columns, which sign-off takes as black boxes with no
layout, and two (tiles 0,0 and 1,0) at the die's south-west corner. None of them came up in the
101 draws (the default and seeds 2 to 101), so no seed that was screened reaches them. They are
not checked by sign-off's deck, and ``make drc-coverage`` fails on them, as it must.

Views and the LEF
-----------------

``make views views-check views-check-bad`` passed. The LEF has release 1.0's outline, its 1,226
signal pins in their order, and, new in this release, its supply pins and obstructions::

    pin_table: PASS build/views/2.0/trevally_vcs.lef: outline 117.288 x 187.650 um and 1226 pins (565 west, 535 east, 108 north, 18 south) ...
    lef_shapes: PASS build/views/2.0/trevally_vcs.lef: supply pins (VDD POWER, 27 shapes; VSS GROUND, 28 shapes) and 64 obstructions as in tests/cases/release_1.0_lef_shapes.tsv
    lef_shapes: not compared, the router's wires between the core and the die edge: M2 91, M3 229, M4 944, M5 936, M6 1161, M7 76

The two grades' Liberty views are equal line for line but for clk_link's minimum period (859.02
and 861.72 ps at SS), so one Liberty serves both, with an SDC for each grade. The stand-in chip
timed the hand-off Liberty against each grade's own sign-off run, and every port is within 6 ps
in both modes at both grades; the largest difference is 5.4 ps (``scan_out[7]`` setup at SS).
At four ends of ``rst_fab_n`` in shift mode at SS the views session reads 6.3 to 9.8 ps less slack
than sign-off, which the check reports and passes, since the Liberty is only pessimistic there.
Each bad input of ``views-check-bad`` failed on its own line.

Census
------

The target check and the timing trial now count cells, Vt and hold buffers with one census
(``scripts/census.tcl``), which counts tie cells among the standard cells. On this layout it
gives 60,419 cells, SLVT 10.16% of them and hold buffers 6.00% of standard-cell area, where the
old target check gave 10.40% and 6.04% without the 1,383 tie cells. ``make census-bad`` (run
through ``check-targets-bad``) fails on a cell whose Vt it cannot read::

    census: can't count: can't read the Vt of master BUFx2_ASAP7_75t_SRAM

Before and after
----------------

=========================================  ==================  ==================  ==================
figure                                     trial-3 (1.1 GHz)   signoff-20, 1.1     signoff-20, 1.0
                                                               GHz                 GHz
=========================================  ==================  ==================  ==================
verdict                                    FAIL (record)       PASS                PASS
setup slack at SS, func / shift            +35.1 / +584.8 ps   +35.1 / +584.8 ps   +39.1 / +584.8 ps
hold slack at FF, func / shift             +9.7 / +9.8 ps      +9.7 / +9.8 ps      +9.7 / +9.8 ps
skew at SS, link / fab / cfg               27.3 / 22.0 / 4.1   27.3 / 22.0 / 4.1   27.3 / 22.0 / 4.1
insertion at SS, link / fab / cfg          254.3 / 158.7 /     254.3 / 158.7 /     254.3 / 158.7 /
                                           357.6 ps            357.6 ps            357.6 ps
hold buffers, SLVT                         6.04%, 10.40%       6.00%, 10.16%       6.00%, 10.16%
                                           (old count)         (census)            (census)
IR drop, VDD / VSS                         2.14% / 2.02%       2.14% / 2.02%       2.06% / 1.94%
workload power (TT)                        156.9 mW            156.9 mW            147.4 mW
placed cells                               60,419              60,419              60,419
DRC, router violations                     0, 0                0, 0                0, 0
windows drawn by DRC                       46 of 228           216 of 228 (24      216 of 228 (same
                                                               further seeds)      layout and GDS)
coverage, lines / branches                 99.6% / 99.7%       99.6% / 99.7%       99.6% / 99.7%
mutants, all / control                     93.3% / 100%        93.3% / 100%        93.3% / 100%
spare check                                FAIL (1.3 map)      PASS                PASS
=========================================  ==================  ==================  ==================

The layout did not change between trial-3 and this run; the figures that moved are the verdict,
the spare map, the census and the seeded DRC windows.

Not checked
-----------

- The 12 DRC windows above.
- The 10 ps hold margin in sign-off's view (the target is met).
- The metal-only ECO section, which needs a 2.x revision.
