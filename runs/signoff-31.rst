signoff-31: the head signed off again, with the reset pins' crossing reason restated
====================================================================================

The reset pins' functional crossing entry now gives a reason that is true of every path it waives,
the TX register's clock-gate enable included, and the reset synchronizer's header comment names the
same loads (commit ``a068cf5``). Neither changes the waived scope, a constraint or the netlist:
synthesis of the changed RTL gave a netlist byte-identical to the one before
(``sha256 b756eb81...``). The run was made from a fresh clone of ``a068cf5`` with an empty build
folder, on 14 cores, with the command of run signoff-30::

    make signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-13 PNR_THREADS=14 SYNTH_THREADS=14 \
      SIGNOFF_LAYOUT_JOBS=2 SIGNOFF_JOBS=12

It took 2 hours 28 minutes and ended with::

    SIGNOFF PASS trevally_vcs_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trevally_vcs_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trevally_vcs_h_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trevally_vcs_h_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    signoff-own: PASS
    signoff-own: PASS
    GDS_MERGE PASS 221 shared cells hold the same geometry (2 of them empty); cells of one die alone: 38 in trevally_vcs, 34 in trevally_vcs_h
    signoff: both dies built, every run and own check passed

The crossing check of ``trevally_vcs_1100``, from its ``report.json``::

    PASS  crossings    12 of 12 items passed
      reset/rst_link_n   pass  9 crossings
      unlisted/func      pass  0 crossings with no [[crossing]] entry

The other three configurations' crossing checks passed as well (12 of 12 items each).

The E/W die
-----------

The routed E/W layout is release 3.0's: its base-layer digest is the one in the E/W spare map
(``a0d50f02...`` over 298,700 components), and every figure that ``--record`` writes for
``trevally_vcs_1100`` and ``trevally_vcs_1000`` is the same as in run signoff-30.

The H die
---------

The routed H layout is not release 3.0's. It has the same cell count (50,661 placed), wire length
(360,011 um), spare cells in the same places and the same clock skews (41.2, 16.6 and 13.2 ps at
SS), but different Vt choices: 1,712 SLVT cells (3.38%) against signoff-30's 3.25%, and a
base-layer digest of ``a035930f...`` against the H spare map's ``88abcc1a...`` over the same
268,270 components. Sign-off's figures that moved:

=====================================  ==========  ==========
figure                                 signoff-30  signoff-31
=====================================  ==========  ==========
setup SS func, 1.0 ns                  +24.5 ps    +25.2 ps
standard-cell power (TT), 909 ps       18.3261 mW  18.3266 mW
standard-cell power (TT), 1.0 ns       17.1171 mW  17.1177 mW
=====================================  ==========  ==========

Setup at 909 ps (+23.5 ps), hold at FF (+10.9 ps in both modes), hold buffers (4.29%) and the IR drop on
VDD (2.09%) are as in run signoff-30.

Two more builds of the H layout were made to find where the difference comes from, each with the
H die's share of the run's cores and threads (``PNR_CPUS=7-13 PNR_THREADS=7``), alone on those
cores:

- at the head ``a068cf5``, in another build folder;
- at release 3.0's commit ``ff5c65d``, from a fresh clone.

Both gave signoff-31's H layout byte for byte at every stage, from the floorplan's database to the
GDS (``final.gds`` sha256 ``0da74b33...``). The flow therefore repeats on this machine, and the
layout's inputs at ``ff5c65d`` and at the head are the same, but it no longer gives the H layout
that run signoff-30 built from them. Signoff-30's stage databases were not kept, so the stage at
which the builds part is not known, and the cause was not found. The known issues list it.

Not run: views, views-check and DRC seeds on these layouts.
