trial-2: release 2.0 at 909 ps through the timing ECO stage, timed by sign-off
===============================================================================

Run trial-1 stopped at global route. This run took the same folded RTL on to GDS with the flow of
commit ``85042ea`` (the routing stage before global route became a stage of its own, then the
timing ECO stage and the GDS), and ran sign-off's timing checks on the result, so that the plan of
release 2.0 could be judged against sign-off's figures as well as the flow's::

    make cts PNR_CPUS=0-7 PNR_THREADS=8 SYNTH_THREADS=8
    make route PNR_CPUS=0-7 PNR_THREADS=8
    make gds PNR_CPUS=14 PNR_THREADS=1
    taskset -c 0-3 signoff run signoff/trevally_vcs_1100.toml --only slack,clocks,electrical \
      -j 4 --out build/signoff/preview909

The synthesized netlist and the placement are those of run trial-1. Sign-off read the constraints
of ``ae61b3a``, whose figures equal those that the flow used. It is a partial run and signs nothing
off.

Result
------

::

    PASS  electrical   13 of 13 items passed, 353 s
    PASS  slack        48 of 48 items passed, 354 s
    PASS  clocks       19 of 19 items passed, 1201 s
    figures: period_ns=0.909 setup_slack_ns=0.033468 hold_slack_ns=0.009412

The flow's own figures on the way::

    route: after repair at global route setup 26.6 ps, hold 10.0 ps
    route: detailed route left 0 violations
    route: extracted setup 28.1 ps, hold 8.8 ps
    eco: before, 0 setup, 20 hold and 0 electrical misses within the margins
    eco: detailed route left 0 violations
    eco: after, 0 setup, 0 hold and 0 electrical misses within the margins

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - setup slack, func
     - +33.5 ps
     - +105.2 ps
     - +136.6 ps
   * - setup slack, shift
     - +591.4 ps
     - +699.4 ps
     - +756.9 ps
   * - hold slack, func
     - +27.8 ps
     - +18.8 ps
     - +9.5 ps
   * - hold slack, shift
     - +27.8 ps
     - +18.8 ps
     - +9.4 ps

The worst setup end at SS is the credit input, ``phy_credit[15]`` to ``credit_in[15]``
(+33.5 ps), as on the routed check layout of run trial-1 (+35.4 ps on ``phy_credit[13]``), so
once the wires are extracted the PHY credit input binds the block at 909 ps. The timing ECO
stage repaired 20 hold ends to its 10 ps margin and left no miss in the flow's view, while
sign-off, one corner a session, reads +9.4 ps of hold at FF.

Not run
-------

Every other check of sign-off, the project's own checks, the views and the skew schedule. The
SRAM figures rest on the macros' typical view and are estimates.
