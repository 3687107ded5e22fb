h-sign-1: the H die's own checks, views, GDS names and DRC seeds on the head's layout
=====================================================================================

Run h-hold-1 signed the H die off at both grades in the development build of commit ``30033ad``,
with only the record check failing for want of rows. This run built the same layout again from
the head of ``main`` (commit ``24e0142``, four threads on cores 8 to 11, ``make gds`` and
``make DIE=h gds``) and ran what the whole sign-off does not.

Both dies from the head
-----------------------

The E/W die's routed files keep release 2.1's bytes, and the H die's equal h-hold-1's, which were
built on eight threads:

=========  ================================  ================================
file       E/W die (signoff-21)              H die (h-hold-1, build A6)
=========  ================================  ================================
final.def  ``6a6ed78f...``, the same         ``1c18df60...``, the same
final.v    ``8fde65f2...``, the same         ``4ef97e56...``, the same
final.gds  ``5ae3b951...``, the same         ``a0139123...``, then ``20eee197...``
=========  ================================  ================================

The first ``make gds-merge-check`` on the two GDS failed::

    FAIL cell VIA_VIA56_3_2_66_58: layer 60/0 differs by 2 polygons, 0.000208 um2
    GDS_MERGE FAIL 1 of 243 shared cells differ

Each DEF defines its own generated vias, and the two layouts define a different via under that
name, so one chip library could not hold both. The stream now names the H die's 17 via cells after
its cell (``trevally_vcs_h_``), which leaves the E/W die's GDS as it was. The check then passed::

    GDS_MERGE PASS 229 shared cells hold the same geometry (2 of them empty); cells of one die
      alone: 30 in trevally_vcs, 34 in trevally_vcs_h

and ``make gds-merge-check-bad`` failed on its grown tap cell as it should. Run h-hold-1 read the
GDS before the renaming, so sign-off's GDS checks were run again on the renamed one
(``signoff run signoff/trevally_vcs_h_1100.toml --only lvs,drc``)::

    PASS  lvs          7 of 7 items passed, 80 s
    PASS  drc          3 of 3 items passed, 534 s

Own checks
----------

``make DIE=h signoff-own`` on the head's layout with run h-hold-1's sign-off folders passed, and
``check-targets-1000`` and ``skew-schedule-1000`` were run again once the 1.0 ns folder was in
place, since the first pass had read the router's parasitics for that grade:

====================================  =====================================================
check                                 result
====================================  =====================================================
scan shift                            8 chains, 10,543 of 10,543 scan flops, PASS
revision                              reads 0x00, 0x01 with bit 0 moved, PASS
four-state, both grades               PASS
spares                                51 control and 13 datapath groups, 2.06% of the
                                      standard cells, 13.85 um to a spare flop and 21.28 um
                                      to a spare buffer at worst, none used, PASS
targets, 909 ps and 1.0 ns            skew at SS 54.9, 24.4 and 23.4 ps; insertion 305.3,
                                      161.3 and 359.1 ps; hold buffers 4.57%; SLVT 1.65%;
                                      no offsets, PASS
skew schedule, both grades            baseline only, PASS
====================================  =====================================================

The skew schedule of the H die still holds the baseline trial that run h-floorplan-1's layout
gave (setup +23.1 ps at SS), not this layout's (+23.7 ps); no offset was tried on this tree.

Views
-----

``make DIE=h views views-check`` wrote the H die's eleven views into
``build/views/3.0/trevally_vcs_h`` (GDS, LEF with ``SYMMETRY X``, netlist, SS and FF SPEF, SS and FF
Liberty of both modes and each grade's SDC), all under the cell name ``trevally_vcs_h``, and checked
them::

    lef: PASS                 (183.708 x 115.020 um, symmetry X)
    pin_table: PASS ... 1226 pins (108 west, 18 east, 535 north, 565 south) ... as in flow/pins_h.tsv
    lef_shapes: PASS ... supply pins (VDD POWER, 26 shapes; VSS GROUND, 28 shapes) and 61
      obstructions as in build/tests_h/views/lef_shapes.tsv, and 10 pieces of its 2 rails
    liberty_grades: PASS (ss, ff, shift_ss, shift_ff)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (909 ps)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (1.0 ns)

``make DIE=h views-check-bad`` then failed every bad input on its expected line, as it had on the
earlier layout (run views-7), for example::

    views_check: FAIL shift FF rst_link_n removal: -146.7 ps at the chip against -126.7 ps
      expected from sign-off's 20.6 ps

DRC seeds
---------

Eleven of the 24 seeds of ``DRC_SEEDS`` ran on the renamed H GDS, one to three side by side in
the cores that the other runs left (``make DIE=h drc-seed-N``, into folders of the H die's own),
and all were clean, as was the whole run's own draw of the renamed GDS::

    seeds run clean: 24 71 6 25 65 30 38 60 40 22 37, 0 violations each
    drc_windows: all runs: 160 of 228 tiles drawn

Seed 71's first run stopped when the disk filled and was run again. The other 13 seeds
(45 10 34 63 66 4 5 15 23 26 33 57 61) were not run, so ``make DIE=h drc-coverage`` was not judged
and the H die's drc-coverage stays listed. The 68 tiles not yet drawn lie mostly over the two
macro rows.

CI
--

``.ci/run`` from a fresh clone of commit ``4b83cd4`` with an empty HOME on three cores passed in
27 min 2 s (an earlier attempt stopped when the disk filled). The E/W die's part takes about 20
minutes and the H die's about 7, of which its two early sign-off runs take about 5.
