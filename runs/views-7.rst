views-7: hand-off views of the H die at both grades
===================================================

The routed H die of commit ``5e42cc0`` (run h-fp-5's layout: ``final.def`` SHA-256
``8fa88e45...``, ``final.gds`` ``f9b7f998...``, ``final.v`` ``5479ba15...``) was copied into the
development build with its ``6_recover.odb``, and each grade's sign-off was run on it with
``--only parasitics,slack`` into ``build/signoff/trevally_vcs_h_1100`` and ``_h_1000``. Both
passed, with setup +23.1 ps at 909 ps and +24.7 ps at 1.0 ns at SS and hold +10.0 ps at FF. The
layout in run h-fp-5's sign-off folder is the same, and so are its parasitics but for the date. Then::

    make DIE=h views views-check views-check-bad PNR_CPUS=12-14 PNR_THREADS=3

with ``-o`` on the four layout files, so that make took them as they were. The views were built at
commit ``0ebef37`` (2 min 8 s on three cores), and ``views-check views-check-bad`` ran again after
the change below, which touches no input of the views.

Result::

    lef: PASS  (symmetry X)
    pin_table: PASS ... outline 183.708 x 115.020 um and 1226 pins (108 west, 18 east, 535 north,
      565 south) with their directions, layers, shapes and order along each edge as in flow/pins_h.tsv
    lef_shapes: PASS ... supply pins (VDD POWER, 26 shapes; VSS GROUND, 28 shapes) and 61
      obstructions as in build/tests_h/views/lef_shapes.tsv, and 10 pieces of its 2 rails
    liberty_grades: PASS (ss, ff, shift_ss, shift_ff)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (909 ps)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (1.0 ns)

Every bad input of ``views-check-bad`` failed on the line that it must bring. The pin on the wrong
layer is ``phy_credit[0]`` moved onto M4, and the symmetry case is the LEF without its ``SYMMETRY
X``.

The first ``views-check`` failed on the LEF's shapes::

    lef_shapes: FAIL .../trevally_vcs_h.lef against build/tests_h/views/lef_shapes.tsv:
      obstruction M1 11.610 2.151 28.890 2.169 is not in the reference (10 shapes differ)

The table from the settings had one M1 rail along each of the core's south and north edges, as the
E/W die's LEF has. On the H die the FIFO row stands on the south edge and the queue row on the
north, so the rows and their rails there run only in the five channels between the macros. The
rails now stand in the table as rails, and any piece of one passes. The E/W LEF passes against the
table drawn from its own settings and against release 1.0's. The supply straps, the core
obstructions and the outline are compared exactly, as before.

The E/W die's views were built at commit ``480dca6`` from the release 2.1 layout (run signoff-21's
files) with run views-6's sign-off folders, read only. All 11 files are byte-identical to
views-6's, and its checks and bad inputs give views-6's results, with the new symmetry case
(``SYMMETRY X`` added to the E/W LEF) failing as it should.
The E/W die's stages through placement, rebuilt at commit ``a3cb87e`` with the M9 strap offset
read from the settings, give ``placed.def`` and ``placed.v`` byte-identical to those of the
development build before these changes (28 s on three cores).

========================================  ====================================  ====================================
item                                      E/W die (views-6)                     H die (views-7)
========================================  ====================================  ====================================
cell                                      ``trevally_vcs``                      ``trevally_vcs_h``
views folder                              ``build/views/2.1``                   ``build/views/3.0/trevally_vcs_h``
LEF symmetry                              none                                  X
signal pins (W / E / N / S)               565 / 535 / 108 / 18                  108 / 18 / 535 / 565
supply shapes, VDD and VSS                27 and 28                             26 and 28
obstructions compared exactly             64                                    61, and 10 rail pieces
router's wires between core and die edge  3,516                                 3,960
clk_link minimum period at SS, 909 / 1.0  883.92 / 886.62 ps                    883.96 / 886.66 ps
clk_link minimum period at FF, 909 / 1.0  521.88 / 524.58 ps                    520.42 / 523.12 ps
furthest from sign-off                    4.6 ps, ``fab_flit[492]`` hold at SS  3.8 ps, ``fab_flit[264]`` hold at SS
========================================  ====================================  ====================================

Not checked: the 16 items a grade that neither side times (the reset pins' bypass paths under
``scan_mode`` = 0), as for the E/W die. The layout is the development build's, not one that a clean
``make signoff`` has rebuilt, and only the parasitics and slack checks of sign-off ran here (run
h-fp-5 ran the whole sign-off at 909 ps on the same layout). No chip has placed the H die, so its
mirrored placement rests on the LEF's symmetry and on the supply straps' table alone.
