hold-1: hold margin of the ECO stage
====================================

Run signoff-11 (commit ``30fb2be``, the release 1.2 RTL before spare cells and fixed pins) gave
SIGNOFF FAIL only on the record check, which compares with the release 1.0 figures, and its FF
hold slack was +0.6 ps, against +6.2 ps in release 1.0. The ECO stage had found nothing to fix.
The worst hold ends were the scan inputs' paths to the first flop of each chain in functional
mode (``scan_in[4]`` +0.6, ``scan_in[2]`` +3.5, ``scan_in[6]`` +3.9 ps).

The two timers agree on the path's cells and wires within a picosecond. They differ in the start:
the port's input delay counts from the clock arrival at a reference register, and the flow's timer
took ``u_enqueue.entry_first[117]`` (121.2 ps) while sign-off took
``u_credit_mgr.u_realloc.weighted[9][9]`` (116.6 ps)::

    flow     121.20   v input external delay ... 161.45 data arrival   5.68 slack (MET)
    sign-off 0.1166   v input external delay ... 0.1559 data arrival    0.0006 slack (MET)

The ECO stage counted a miss only below 0 ps, so it left a path at +5.7 ps alone. It now counts a
miss below its margin, and the hold margin is 10 ps, more than the 5 ps that the two references
can differ by. On the same layout the stage then fixed 4 hold ends and rerouted 170 nets, and
sign-off's slack check (``--only slack``) gave:

=====================  ==========  ==========
figure                 before      after
=====================  ==========  ==========
hold, FF, func         +0.6 ps     +12.1 ps
setup, SS, func        +43.9 ps    +43.9 ps
setup, SS, shift       +579.5 ps   +579.5 ps
=====================  ==========  ==========

The hold-buffer share was not measured in this run.
