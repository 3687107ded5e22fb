signoff-13: release 1.3 built as a metal-only ECO and signed off from a clean build
===================================================================================

Commit ``f37d8e8``, cloned into an empty folder with an empty build folder, then::

    make signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-11 SIGNOFF_JOBS=12
    make views views-check views-check-bad PNR_CPUS=0-7
    make views views-check RELEASE=1.2 PNR_CPUS=0-7
    make mask-layers
    signoff run signoff/trevally_vcs_metal.toml --only drc --seed N --out build/signoff/drc_seedN

``make signoff`` took 70 minutes: release 1.2 from the sources, its sign-off and own checks, then
the patched copy, its synthesis, the metal-only ECO stage on the routed release 1.2 database, the
release 1.3 sign-off and its own checks.

Result
------

::

    SIGNOFF PASS trevally_vcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-own: PASS
    SIGNOFF PASS trevally_vcs_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-own: PASS

The record check wrote release 1.3's 19 figures to ``runs/signoff.csv`` (a new name,
``trevally_vcs_metal``), and release 1.2's rows came out unchanged. Some release 1.3 lines::

    PASS  frozen       10 of 10 items passed, 198 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  bench        16 of 16 items passed, 607 s
    PASS  rtl          7 of 7 items passed, 728 s
    PASS  gatesim      24 of 24 items passed, 813 s
    PASS  drc          3 of 3 items passed, 818 s
            note: the deck ran on 46 of the die's 228 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 126 s

The frozen table keeps the base layers, pins, pin order, outline and the layers M7 to M9 and V6 to
V8, with no ``except``: the change alters none of the kept items. The goals read ``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0`` and
``nets_rerouted 18 (at most 22)``. Equivalence proved 10,616 of 10,616 registers' next states,
clocks and resets and 577 outputs against the synthesized patched RTL. The three planted faults
were each caught by the axi run, for example::

    caught by bench:run/test=axi: BENCH FAIL, after: ERROR 5277.750 ns [axi] STATUS read 0x00000041:
      STATUS[6] RSV_REFUSED 1 and bits [31:7] 0000000, expected 0 and 0

The own checks on the release 1.3 layout::

    SCAN PASS (10,542 of 10,542 scan flops, chains as in release 1.2)
    FOURSTATE PASS (ID 0x5456_0103 on the patched RTL)
    REVISION PASS / revision-check: PASS (0x5456_0103 as built, 0x5456_0102 with bit 0 moved)
    TARGETS PASS (SS and FF), SCHEDULE PASS (the schedule made again for the release 1.3
      layout is the committed *Trevally-VCS skew schedule*, byte for byte)
    PASS 6 spares used, as the map lists for release 1.3
    spare_check: all passed

Base layers and the change
--------------------------

The ECO stage began with the base-layer comparison of the rebuilt release 1.2 layout::

    base_layers: build/pd/final.def adb22ad4c7df...a5f1 over 289731 components
    base_layers: doc/spare_map.rst adb22ad4c7df...a5f1 over 289731 components
    PASS the base layers are the spare map's

The rebuilt release 1.2 DEF and the release 1.3 DEF are byte-identical to those of the
development build (a copy of run signoff-12's build folder) in which the stage was written.

The gate-level change (``eco/reserve_refused_change.txt``) took six cells of group spare_c40
(58.1 um east, 170.2 um north), 103.9 um in all from the nets they join, against 107.8 um for
spare_c34. The wire lengths are the routed ones of each net, from ``scripts/eco_layers.py``:

.. list-table::
   :header-rows: 1
   :widths: 22 10 44 14 10

   * - Cell
     - Function
     - Inputs joined
     - Output net
     - Wire (um)
   * - spare_c40_sdfh_0
     - state
     - CLK on ``clknet_leaf_14_clk_cfg_out``, D ``eco13_next``
     - ``eco13_state_n``
     - 2.90
   * - spare_c40_nor2_0
     - set
     - A ``_010249_`` (write_execute, inverted), B ``net3162`` (not refused)
     - ``eco13_set``
     - 0.16
   * - spare_c40_aoi21_0
     - keep
     - A1 ``_036152_`` (STATUS write), A2 ``_011958_`` (data bit 6), B state_n
     - ``eco13_kept``
     - 2.21
   * - spare_c40_ao22_0
     - next
     - A1 and B1 ``net3041`` (cfg_reset_n), A2 set, B2 kept
     - ``eco13_next``
     - 0.81
   * - spare_c40_inv_0
     - state
     - A state_n
     - ``eco13_state``
     - 2.44
   * - spare_c40_ao32_0
     - read
     - A1 ``net5663`` (read_accept), A2 ``_013748_`` (STATUS read), A3 state,
       B1 ``net7479`` (old D), B2 the group's TIEHI
     - ``eco13_read_next_6``
     - 10.72

The existing nets that gained a branch grew by: ``_010249_`` 7.5 to 23.6 um, ``net3162`` 23.8 to
31.1, ``_036152_`` 4.1 to 18.2, ``_011958_`` 45.4 to 62.0, ``net3041`` 28.1 to 34.9, ``net5663``
39.3 to 41.6, ``_013748_`` 8.5 to 18.9 and the clock leaf 26.5 to 28.1. ``net7479`` (the old D of
``link_value[6]``, now the AO32's B1) went from 0.4 to 9.8 um. The group's TIELO net lost the
pins and went from 10.7 to 8.3 um, and its TIEHI net gained the AO32's B2 (2.2 to 3.6 um). The
revision bit's net ``_014330_`` moved to its TIEHI (1.6 to 1.7 um). The free population after the
change is 113 SDFH, 57 DFFASRHQN, 67 NAND2, 66 NOR2, 57 AND2, 57 OR2, 57 XOR2, 57 AND3, 56 AOI21,
57 OAI21, 66 AO22, 57 AOI22, 56 AO32, 133 INV, 67 BUFx2, 67 BUFx4, 134 HB4xp67, 67 TIELO and 57
TIEHI (the spare map, section Used spares). Spare_c40 keeps its second SDFH, so the worst control register
is 13.88 um from a free spare flop against 13.77 um before.

Routing and layers
------------------

::

    eco: 26 pin connections, 19 nets with changed pins, 3 of them lost a pin and were unrouted
    eco: detailed route left 0 violations
    eco: 289731 cells, 0 start cells changed or gone, 0 added
    eco: through the change, slow max slack 293.0 ps to u_cfg.link_value[6]$_DFFE_PP_/D
    eco: through the change, fast min slack 49.9 ps to spare_c40_sdfh_0/D
    ECO_LAYERS PASS changed layers M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5, all in the plan

The layer comparison counts routing elements added or removed: M1 67, M2 268, M3 240, M4 92, M5
26, M6 3, V1 67, V2 94, V3 46, V4 13, V5 2. Sign-off's frozen check found M7, M8, M9 and V6 to V8
unchanged, and ``make mask-layers`` compared the two GDS files: the 289,731 cell instances and every cell layout are the
same, and 11 layers differ: M1 (61 polygons of XOR), V1 (61), M2 (75), V2 (94), M3 (56), V3
(46), M4 (30), V4 (13), M5 (7), V5 (2) and M6 (1), against 38 layers that compare equal, the pin
and label layers among them.

No hold or setup miss needed a spare delay cell. The worst hold path through the change at FF is
the new register's own loop (QN, AOI21, AO22, D) at +49.9 ps, and the worst setup path at SS runs
from ``u_credit_mgr.idle[3][6]`` to ``link_value[6]`` at +293.0 ps.

DRC windows
-----------

Sign-off's DRC draws 46 of the 228 windows of about 10 um. It ran on the release 1.3 layout with
its default draw (in the whole run) and with seeds 2, 3, 4 and 5, each with its own ``--out``, and
every run found no violation outside the rules that stock blocks break (36,102 to 37,439
markers in 15 or 16 such rules, which sign-off does not judge). ``make drc-windows`` places
each run's windows on the die's 12 by 19 tiles against the 11 tiles that hold the rerouted
wiring::

    drc_windows: 19 changed nets, 1278 wire points
    drc_windows: 12 x 19 tiles of 9.77 x 9.88 um; the changed wiring lies in 11: 4,13 4,14 4,16 4,17 5,14 5,15 5,16 5,17 5,18 6,16 6,17
    drc_windows: default: 46 windows, 4 of them on changed wiring (4,16 5,15 5,17 6,16)
    drc_windows: seed2: 46 windows, 6 of them on changed wiring (4,13 4,14 4,17 5,16 5,17 5,18)
    drc_windows: seed3: 46 windows, 4 of them on changed wiring (4,13 5,15 5,17 6,16)
    drc_windows: seed4: 46 windows, 4 of them on changed wiring (4,13 4,16 5,18 6,16)
    drc_windows: seed5: 46 windows, 3 of them on changed wiring (4,16 5,17 6,17)
    drc_windows: all runs: 135 of 228 tiles drawn, 10 of the 11 with changed wiring

Before and after
----------------

=========================================  ==================  ==================
figure                                     signoff-12 (1.2)    signoff-13 (1.3)
=========================================  ==================  ==================
setup slack at SS, func / shift            +52.4 / +587.2 ps   +52.4 / +587.2 ps
hold slack at FF, func / shift             +12.1 / +12.1 ps    +12.1 / +12.1 ps
skew at SS, link / fab / cfg               27.1 / 23.3 / 2.8   27.1 / 23.3 / 2.9
insertion at SS, link / fab / cfg          257.4 / 169.6 /     257.4 / 169.5 /
                                           381.8 ps            381.8 ps
clk_cfg sinks                              521                 522
hold buffers, SLVT                         6.49%, 8.50%        6.49%, 8.50%
IR drop, VDD / VSS                         2.06% / 1.94%       2.06% / 1.94%
workload power (TT)                        148.1 mW            148.1 mW
placed cells, cell area (um2)              59,799, 8,489.3     59,799, 8,489.3
wire length (um), vias                     376,373, 556,008    376,476, 556,086
DRC, router violations                     0, 0                0, 0
coverage, lines / branches                 99.6% / 99.7%       99.6% / 99.7%
mutants, all / control                     93.3% / 100%        93.3% / 100%
spare cells used                           0                   6 of 1,354
cells added / removed / resized / moved    -                   0 / 0 / 0 / 0
nets rerouted                              -                   18
=========================================  ==================  ==================

The release 1.2 column is signoff-12's, which signoff-13's rebuild of release 1.2 repeated: the
same DEF, the same recorded figures, and wire length and vias as in the table.

Views
-----

``make views views-check views-check-bad`` on the release 1.3 views and ``make views views-check
RELEASE=1.2`` on release 1.2's passed::

    lef: PASS
    pin_table: PASS build/views/1.3/trevally_vcs.lef: outline 117.288 x 187.650 um and 1226 pins
      (565 west, 535 east, 108 north, 18 south) with their directions, layers, shapes and order
      along each edge as in tests/cases/release_1.0_lef_pins.tsv
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side

The LEF of release 1.3 is byte-identical to release 1.2's, and both Liberty sets have the same
1,227 pin groups and 2,412 timing arcs. Each of the 11 bad views failed on its own line.

Not checked
-----------

- The changed wiring lies in 11 tiles, and the five DRC draws together reached 10 of them. Tile
  5,14 (48.9 to 58.6 um east, 138.3 to 148.2 um north), which holds parts of the branches of
  ``_011958_`` and ``net3162``, was in no draw.
- The four-state bench does not read STATUS, so STATUS[6] after reset is checked by the
  two-state bench and sign-off's gate-level runs only.
- The held-net routing that could keep M5 and M6 was not tried (run eco-3).
