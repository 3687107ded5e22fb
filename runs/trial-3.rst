trial-3: the whole sign-off of release 2.0 at 909 ps
======================================================

A fresh clone of commit ``1e88abf`` with an empty build folder ran the project's whole sign-off at
the 1.1 GHz grade, without ``--record``, to see what the next release still has to close::

    make signoff PNR_CPUS=0-11 SIGNOFF_JOBS=12

It took 67 minutes. Nothing was changed for speed: the flow, floorplan and settings are release
1.2's. It is not a sign-off of the block.

Result
------

Every check of sign-off passed except the record, which needs the grade's first row in
``runs/signoff.csv``::

    PASS  slack        48 of 48 items passed, 266 s
    PASS  drc          3 of 3 items passed, 650 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  clocks       19 of 19 items passed, 1278 s
    PASS  faults       6 of 6 items passed, 125 s
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for trevally_vcs_1100: run once with --record, and commit it
    SIGNOFF FAIL trevally_vcs_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The project's own checks passed (scan shift through every chain, four-state, the revision field,
the targets at SS and FF, the skew schedule, which came out byte-identical with no offset kept)
except the spare check, which holds the layout to the committed spare map, and that map is
release 1.3's::

    FAIL 0 spares used, as the map lists for release 2.0, not spare_c40_ao22_0
    PASS spare area 2.16% of the standard cells with the ties, 2.09% without (bounds 1.5% to 2.5%, with the ties)
    PASS at most 13.74 um from a control-unit register to a spare flop (bar 15 um)
    PASS at most 19.82 um from a standard cell to a spare buffer (bar 25 um)

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - trial-3
     - Source
   * - setup slack at SS, func
     - +35.1 ps
     - sign-off
   * - hold slack at FF, func / shift
     - +9.7 / +9.8 ps
     - sign-off
   * - skew at SS, link / fab / cfg
     - 27.3 / 22.0 / 4.1 ps
     - target check
   * - insertion at SS, link / fab / cfg
     - 254.3 / 158.7 / 357.6 ps
     - target check
   * - hold buffers, of standard-cell area
     - 6.04%
     - target check
   * - SLVT cells
     - 10.40%
     - target check
   * - static IR drop
     - 2.14%
     - sign-off
   * - workload power (TT)
     - 156.9 mW
     - sign-off
   * - placed cells
     - 60,419
     - sign-off
   * - DRC violations
     - 0
     - sign-off

What the next release needs from this run is the record row (a run with ``--record``), a spare map
written from the routed release 2.0 layout with no spare used, and the same run at the 1.0 GHz
grade. The margins stay thin (setup +35.1 ps at SS, hold +9.7 ps at FF), as the plan says.

Not run
-------

The views and their check, the 1.0 GHz grade's sign-off, and seeded DRC draws.
