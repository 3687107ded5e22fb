signoff-21: release 2.1 signed off at both speed grades from a clean build
==========================================================================

Commit ``a59afff``, cloned into an empty folder with an empty build folder, then::

    make signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-11 PNR_THREADS=12 SYNTH_THREADS=12 SIGNOFF_JOBS=11

``make signoff`` took 83 minutes: synthesis and the layout flow to GDS with the new Vt recovery stage
(12 minutes), the whole run of ``signoff/trevally_vcs_1100.toml``, the whole run of
``signoff/trevally_vcs_1000.toml`` on the same layout, then the own checks. The views (run
views-6), the spare map, the picture, the skew schedule's baseline and the DRC seeds were made in
the development build, whose routed files have the same bytes:

======================  ====================
file                    SHA-256 (first 16)
======================  ====================
``final.def``           ``6a6ed78fb763c795``
``final.v``             ``8fde65f20df21526``
``final.gds``           ``5ae3b951c4e151e1``
======================  ====================

Result
------

::

    SIGNOFF PASS trevally_vcs_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trevally_vcs_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff-own: PASS   (scan shift, revision, spares, four-state at 909 ps and 1.0 ns, targets and
                         skew schedule at both grades)

The goals check of each grade holds the power goals of the specification's section *Release 2.1,
power and area recovery*::

    goals 146.67 (at most 154.05)            goals 17.974 (at most 25.316)     (909 ps)
    goals 138.16 (at most 144.84)            goals 16.802 (at most 23.443)     (1.0 ns)

Some lines of the 1.1 GHz run::

    PASS  clocks       19 of 19 items passed, 1540 s
    PASS  power        4 of 4 items passed, 782 s
            power 146.7 mW on the run test=workload, mode func, corner TT
    PASS  ir           2 of 2 items passed, 881 s
            ir 2.1359 % (at most 3), 15 mV at u_ingress_fifo.u_ram.g_slice[3].u_macro
            ir 2.0134 % (at most 3), 14.1 mV at u_ingress_fifo.u_ram.g_slice[4].u_macro
    PASS  drc          3 of 3 items passed, 798 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  faults       6 of 6 items passed, 174 s

Before and after
----------------

Release 2.0 from run signoff-20, release 2.1 from this run; power at TT on the workload,
standard-cell power is sign-off's power less its macro power, and the classes are those of
``scripts/power_breakdown.py`` (``make power-breakdown``) on each run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - 2.0, 909 ps
     - 2.1, 909 ps
     - 2.0, 1.0 ns
     - 2.1, 1.0 ns
   * - power_mw
     - 156.861
     - 146.671
     - 147.442
     - 138.165
   * - macros (table and stated)
     - 128.732
     - 128.698
     - 121.394
     - 121.363
   * - standard cells
     - 28.129
     - 17.974
     - 26.047
     - 16.802
   * - registers
     - 15.983
     - 8.142
     - 14.732
     - 7.611
   * - clock-tree buffers and gates
     - 6.138
     - 4.623
     - 5.676
     - 4.291
   * - hold buffers
     - 2.532
     - 1.646
     - 2.416
     - 1.590
   * - enable logic
     - 0.207
     - 0.195
     - 0.189
     - 0.178
   * - standard-cell leakage
     - 0.089
     - 0.041
     - 0.089
     - 0.041
   * - placed cells
     - 60,419
     - 51,231
     - 60,419
     - 51,231
   * - standard-cell area
     - 8,491.1 um2
     - 7,904.5 um2
     - 8,491.1 um2
     - 7,904.5 um2
   * - registers behind clock gates
     - 14.5%
     - 76.2%
     - 14.5%
     - 76.2%
   * - hold buffers, of standard-cell area
     - 6.00%
     - 4.98%
     - 6.00%
     - 4.98%
   * - SLVT, of cells
     - 10.16%
     - 1.84%
     - 10.16%
     - 1.84%
   * - setup at SS, func / shift
     - +35.1 / +584.8 ps
     - +23.9 / +624.3 ps
     - +39.1 / +584.8 ps
     - +25.1 / +624.3 ps
   * - hold at FF, func / shift
     - +9.661 / +9.782 ps
     - +10.023 / +10.023 ps
     - +9.661 / +9.782 ps
     - +10.023 / +10.023 ps
   * - skew at SS, link / fab / cfg
     - 27.3 / 22.0 / 4.1 ps
     - 52.7 / 22.7 / 23.3 ps
     - 27.3 / 22.0 / 4.1 ps
     - 52.7 / 22.7 / 23.3 ps
   * - insertion at SS, link / fab / cfg
     - 254.3 / 158.7 / 357.6 ps
     - 307.1 / 167.4 / 342.6 ps
     - 254.3 / 158.7 / 357.6 ps
     - 307.1 / 167.4 / 342.6 ps
   * - wire length
     - 397,102 um
     - 354,032 um
     - 397,102 um
     - 354,032 um

The register row is sign-off's sequential power and the clock row its clock power; the hold-buffer
and enable rows are the breakdown's classes. Standard cells fell by 36% at 909 ps, against the 10%
goal: most of it in the registers' clock pins (8,084 registers now see 207.6 clock edges per 1000
link cycles on average, against 965.5 for an ungated one) and in the clock tree below the gates.
Standard-cell leakage at TT fell from 0.089 to 0.041 mW, by the Vt recovery (SLVT 1.84% of cells).

What was run beside it
----------------------

- ``make views views-check views-check-bad`` in the development build: run views-6, both grades
  pass, every port within 6 ps of sign-off.
- CI, ``.ci/run`` at ``a59afff`` from a fresh clone with an empty HOME on three cores: passed in
  17 minutes 37 seconds.
- DRC seeds 24, 71, 6 and 25 of ``DRC_SEEDS`` on the development build's GDS (the same bytes): each
  ``drc pass``; the other 20 seeds were not run before the release.

Not done
--------

- No offset trial ran on the release's tree (run cts-7).
- 20 of the 24 DRC seeds; the 12 windows never drawn stay listed (``signoff/pending``).
- Sign-off's clocks check was not run on the skew schedule's baseline in the development build
  (slack only); this run's whole sign-off ran it on the same layout.
