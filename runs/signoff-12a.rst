signoff-12a: 13 um lattice over the area ceiling, stopped
=========================================================

Commit ``ad7e7e8``, a fresh clone and an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record PNR_CPUS=0-11 SIGNOFF_JOBS=12``. It was the first build with the pins at
release 1.0's places, the spare groups of the review (enqueue lists, 13 um lattice, HB4xp67)
and the ECO stage's margins together.

The spare script placed 55 control groups on the lattice and added 9 for misses on the
preliminary placement and 5 on the timing-driven one, with 12 datapath groups::

    spares: 69 control groups (55 on the lattice), 12 datapath groups (10 by greedy cover)
    spares: 209.0 um2 with the ties, 2.79% of 7493.3 um2 of standard cells at the start of placement

Against the routed standard cells (about 8,100 um2 without the spares) that is about 2.6%, over
the 2.5% that ``make spare-check`` allows. The run was stopped in sign-off, after its placement,
size, structure, design, grid, equiv, LVS, electrical, parasitics, slack and corners checks had
passed, because the spare check at its end would fail. Run spares-3 took the lattice to 14 um.
