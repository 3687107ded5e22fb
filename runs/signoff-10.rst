signoff-10: releases 1.0 and 1.1 rebuilt on a replaced machine
==============================================================

Commit ``c951120``, cloned into an empty folder with an empty build folder on a machine that had
been replaced since signoff-9, then::

    make signoff PNR_CPUS=0-7 SIGNOFF_JOBS=8 PNR_THREADS=8 SYNTH_THREADS=8
    make views RELEASE=1.0 PNR_CPUS=0-7

The build inputs of ``c951120`` equal those of release 1.1 (commit ``4e0c029``): the commits
between them change only the README, ``runs/``, ``doc/layout_eco.png`` and the ECO picture
script. The run shows that both releases still build and sign off from their commit, and it gave
the release 1.0 layout and LEF from which release 1.2 takes its pins.

Result
------

::

    SIGNOFF PASS trevally_vcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-own: PASS
    SIGNOFF PASS trevally_vcs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff-own: PASS

Without ``--record`` the record check compares the figures with ``runs/signoff.csv``, and it
passed for both. The figures equal signoff-9's (setup +64.0 ps and hold +6.2 ps for release 1.0,
+63.8 ps and +6.2 ps for 1.1, IR 2.06%, 57,071 and 57,209 placed cells). The SHA-256 of the two
final DEFs:

===========  ====================================================================
layout       SHA-256 of ``final.def``
===========  ====================================================================
1.0          ``4e597ddc556c86554043b83d88376d5d960a921dc35657206e200661e1735ad0``
1.1 (ECO)    ``dd3e24f1c617f08e38b681ee17e5d1bbf44f3142640e8bf6abe8d43fe46d11d6``
===========  ====================================================================

signoff-9 recorded no digest, so byte identity with signoff-9's DEFs is inferred from the equal
figures and not checked.
