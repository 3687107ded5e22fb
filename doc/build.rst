Trevally-VCS build and test
===========================

Every result is built by make into ``build/`` from the committed files, and a stage runs again only
when the content of one of its inputs changes. The tools that each step needs, with their versions,
are listed in ``tools/README.rst``.

Two dies
--------

The checkout builds two dies from one synthesized netlist. ``DIE=ew``, the default, is the die in
release 2.1's outline, whose long edges face east and west. ``DIE=h`` is the H die, the same netlist under the
cell name ``trevally_vcs_h`` in an outline whose long edges face north and south. The layout,
sign-off and own-check targets below work for either die, as ``make DIE=h TARGET`` for the H die,
which is built and checked in ``build/pd_h``, ``build/dv_h`` and ``build/signoff/trevally_vcs_h_1100``
and ``_h_1000``. ``make die-h`` is ``make DIE=h`` alone. The own checks take each die's own files:

=====================  ===========================  ==============================
file                   E/W die                      H die
=====================  ===========================  ==============================
spare map and digest   ``doc/spare_map.rst``        ``doc/spare_map_h.rst``
offset trials          ``runs/offset_trials.csv``   ``runs/offset_trials_h.csv``
skew schedule          ``doc/skew_schedule.rst``    ``doc/skew_schedule_h.rst``
layout picture         ``doc/layout.png``           ``doc/layout_h.png``
power breakdown        ``doc/power_breakdown.rst``  ``doc/power_breakdown_h.rst``
=====================  ===========================  ==============================

The scan shift and four-state benches instantiate ``trevally_vcs``, so the H die's checks run them
from copies in ``build/die_h/tests`` whose instance takes the H die's cell name, and the four-state
run on RTL takes the files of the H die's design file.

Continuous integration
----------------------

CI runs ``make ci`` through ``.ci/run``. It runs the sign-off command's lock, design, bench,
coverage and mutant checks with the 1.1 GHz grade's configuration (the bench at a 909 ps link
period), the lock, design and bench checks of the 1.0 GHz grade's configuration (the bench at
1.0 ns), every bench run in the simulator at 1.0 ns (``make bench-1000``), the four-state test at both
grades, the unknown reset arrival run and its bad input, synthesis at 909 ps, the layout flow through placement with the spare cells, an equivalence
check of the placed netlist against the RTL, the early sign-off on the placed DEF, the floorplan
check, the revision check on the placed netlist and the pin check against release 1.0's table (the
floorplan and pin checks also on a bad layout, which they must reject). For the H die, which shares
the synthesis and the RTL bench, it runs the layout flow through placement, the lock and design
checks of both H configurations, the early sign-off at both grades, the floorplan check, the
revision check on the placed netlist and the pin check against the H die's pin plan, the floorplan
and pin checks again on a bad layout (``make ci-die-h``).

Make targets
------------

=============================  ==============================================================
target                         what it does
=============================  ==============================================================
``make``                       synthesis, floorplan, power grid, scan, placement with the
                               spare cells, picture, check
``make gds``                   clock trees, routing, timing ECO, Vt recovery, final DEF,
                               netlist and GDS
``make groute``                clock trees and global route with its repair (``5_groute.odb``),
                               from which routing starts
``make trial-report``          the timing trial on the global routes: setup at SS and hold at
                               FF in both modes by path class, and the 1.0 GHz grade, in
                               ``build/pd/trial`` (a report, not a check; run trial-1)
``make trial-picture``         the trial's picture at global route, ``runs/trial-1.png``
                               (committed)
``make signoff``               from a clean build, one synthesis and both dies' layouts to GDS
                               (side by side with ``SIGNOFF_LAYOUT_JOBS=2``, each on half of
                               ``PNR_CPUS``), the whole sign-off runs of both grades of the E/W
                               die and then of the H die, the project's own checks of each die
                               (``make signoff-own``), then a metal-only revision's, where one is
                               given; it fails when any of them fails
``make bench-1000``            every testbench run in the simulator at clk_link 1.0 ns, the
                               1.0 GHz grade (sign-off runs them at 909 ps)
``make reset-arrival``         the testbench's reset_arrival run in four states with a model
                               that makes a synchronized reset unknown from a change between
                               clock edges to the next edge; ``make reset-arrival-bad`` must
                               fail on a logic copy that falls with the pin
``make signoff-own``           scan shift through every chain, the revision field, the spare
                               cells (``make spare-check``) and the unknown reset arrival run
                               (``make reset-arrival``) once, and at each grade's link
                               period four-state power-up, the targets that sign-off does not
                               measure (for the H die also its goals of at most 5.0% hold
                               buffers and 10.16% SLVT cells) and the skew schedule
``make drc-seeds``             sign-off's drc check with the 24 further seeds of
                               ``DRC_SEEDS``, each with its own folder (``make -j 2``)
``make drc-coverage``          the windows that the whole run and the seeds drew, every run
                               clean and every window drawn
``make census``                the cell census of a DEF: cells, Vt and hold buffers, as every
                               report and check of the flow counts them
``make revision-check``        the revision cells of a netlist, and a gate-level ID read with
                               bit 0 moved as a metal-only ECO would move it
``make spare-check``           spare count, area share, distances, ties, open outputs and the
                               revision field on the routed layout
``make spare-map``             the die's spare map (committed) from the newest routed layout:
                               every spare group with its cells and nearest clock leaves, the
                               spares used by each release, and the base-layer digest (the
                               E/W die's committed map is release 3.0's)
``make base-layers-check``     the routed layout's cells, places and orientations against the
                               spare map's digest, for the start of a metal-only ECO
``make doc-picture``           the README's picture of the die (committed)
``make check-pins``            the placed pins against the die's pin table (release 1.0's for
                               the E/W die)
``make grade-1000-design``     the 1.0 GHz grade's design file, ``build/grade_1000/design.json``,
                               for ``signoff/trevally_vcs_1000.toml``
``make views``                 after ``make signoff``, which runs both grades' sign-off: GDS,
                               LEF, netlist, SPEF, SS and FF Liberty for functional and
                               shift mode that serve both grades, and each grade's SDC, for
                               chip integration (release 2.0 at the head; releases 1.2 and
                               1.3 from commit ``f37d8e8``)
``make views-check``           the LEF against the pin plan and against release 1.0's LEF
                               (pins, supply pins, obstructions), the two grades' Liberty
                               against each other, and the Liberty timed in a stand-in chip
                               against each grade's sign-off port slacks, every port in both
                               modes
``make DIE=h views``           the H die's views, named after ``trevally_vcs_h``, in
                               ``build/views/3.0/trevally_vcs_h``, after both H sign-off runs
``make DIE=h views-check``     the same checks of the H die's views, with its LEF held to its
                               own pin table and to the supply straps and obstructions that its
                               settings give
``make offset-trial``          one clock-offset trial, timed by sign-off (``TRIAL=NAME``)
``make model``                 the Murphi models of the credit protocol and the link pipeline
                               (outside CI)
=============================  ==============================================================

Each check that the project writes has a ``-bad`` target that feeds it a bad input and passes
only when the check fails on it.

Metal-only revisions
--------------------

Release 1.3's metal-only ECO (the mapping onto spares, the layout stage held to a layer plan, the
mask comparison, the DRC window listing, and their bad inputs) stays in ``scripts/``,
``flow/eco_metal.tcl`` and the Makefile for the 2.x revisions of release 2.0. The Makefile defines
its targets (``eco-source``, ``eco-synth``, ``eco-layout``, ``eco-gds``, ``eco-bench``,
``eco-bench-bad``, ``signoff-eco``, ``eco-checks-bad``, ``mask-layers``, ``drc-windows``) only
when ``eco/revision.mk`` exists, and the head has none. A 2.x revision starts from:

- the routed release 2.0 layout as ``make signoff`` rebuilds it at commit ``0976266`` (run
  signoff-20, signed off at both grades), whose base layers ``make base-layers-check`` holds to the
  digest in the committed spare map (``54176939...`` over 290,237 components), with 70 spare groups
  and no spare used;
- ``eco/revision.mk`` with ``ECO_RELEASE``, ``ECO_PATCHES`` (RTL and bench patches under ``eco/``),
  ``ECO_CHANGE`` (the gate-level change), ``ECO_SIGNOFF_CONFIG`` and ``ECO_SIGNOFF_NAME`` for the
  1.1 GHz grade, ``ECO_SIGNOFF_1000_CONFIG`` and ``ECO_SIGNOFF_1000_NAME`` for the 1.0 GHz grade,
  the layer plan (``ECO_TOP_LAYER``, ``ECO_CHANGE_LAYERS``), the revision IDs (``ECO_REVISION_ID``,
  ``ECO_REVISION_MOVED_ID``, ``ECO_REVISION_MOVE_FROM``), the count of spares used
  (``ECO_SPARES_USED``) and the bad inputs' edits (``ECO_BENCH_BAD_SAYS``, ``ECO_BENCH_BAD_ID``,
  ``ECO_BAD_EDIT``, ``ECO_BAD_EDIT_SAYS``, ``ECO_BAD_LAYERS``, ``ECO_BAD_LAYERS_SAYS``);
- a sign-off configuration for each grade with a ``[frozen]`` table started from the routed
  release 2.0 DEF, like release 1.3's ``signoff/trevally_vcs_metal.toml`` at ``f37d8e8``.

Release 1.3's values of each are at commit ``f37d8e8``. At the head the section has only been
read by make with a stand-in ``eco/revision.mk`` (``make -n``), and not run, since no revision
exists yet.
