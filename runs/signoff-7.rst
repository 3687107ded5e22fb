signoff-7: release 1.0 again after the two refactors
====================================================

Commit ``83254d2``, cloned into an empty folder with an empty build folder, then
``make signoff PNR_CPUS=0-7 SIGNOFF_JOBS=8`` without ``--record``, in 33 minutes. The two
refactors after signoff-6 (the bench's reset task and the one overflow parser) had been checked
only by parts of the flow, so this run judges them whole. It also made the routed release 1.0
layout and its sign-off wires from which the release 1.1 ECO was developed (run eco-2).

Result
------

``SIGNOFF PASS``: 29 checks passed, the record check among them, so every main figure lies within
2% of runs/signoff.csv. Frozen, antenna, rebuilt, levels and faults were not applicable. The
project's own checks passed (``signoff-own: PASS``). The figures equal signoff-5's: setup +64.0 ps
(func SS) and +601.7 ps (shift SS), hold +6.2 ps and +6.8 ps (FF), IR drop 2.06%, 57,071 placed
cells, 93.3% and 100% of mutants caught.
