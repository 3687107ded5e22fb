views-5: release 2.0 views at both speed grades
================================================

Commit ``dad3e47``, in a clone whose build folder took the synthesis, layout and 1.1 GHz sign-off
of run trial-3 (commit ``1e88abf``, whose layout inputs equal this commit's), on two cores::

    make grade-1000-design
    taskset -c 10-11 signoff run signoff/trevally_vcs_1000.toml --only parasitics,slack -j 2 \
      --out build/signoff/trevally_vcs_1000
    taskset -c 10-11 make views views-check views-check-bad PNR_CPUS=10-11 PNR_THREADS=2

The run decided that one Liberty view for each corner and mode serves both grades, and that the
release 2.0 LEF differs from release 1.0's only in the router's wires between the core and the die
edge.

Sign-off at 1.0 ns
------------------

The 1.0 GHz grade's partial run passes both checks on the trial-3 layout, and its extracted wires
equal trial-3's but for the SPEF date line::

    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  slack        48 of 48 items passed, 565 s
    figures: period_ns=1 setup_slack_ns=0.039063 hold_slack_ns=0.009661

The worst setup end is on clk_fab, whose period is 909 ps in both grades.

Liberty at both periods
-----------------------

Each grade's sessions wrote the four models at its own link period. They are equal line for line
but for clk_link's minimum period in functional mode, which differs by the grades' setup
uncertainty (27.3 and 30.0 ps)::

    liberty_grades: PASS ... trevally_vcs_ss.lib ... but for the minimum periods at the 1100 and
      1000 grades: clk_link 859.02 and 861.72 ps
    liberty_grades: PASS ... trevally_vcs_ff.lib ... clk_link 506.82 and 509.52 ps
    liberty_grades: PASS ... trevally_vcs_shift_ss.lib ... are equal line for line

The hand-off Liberty, the SDC of the 1.1 GHz grade and the LEF are byte-identical to those that
``make views`` wrote at ``72c34df`` before the grades were split. The stand-in chip times the
hand-off Liberty against each grade's sign-off within 6 ps at every port:

=======================  ===============  ===============
port group, SS           1.1 GHz grade    1.0 GHz grade
=======================  ===============  ===============
phy_* setup, sign-off    35.1 ps          123.4 ps
phy_* furthest apart     1.6 ps           1.6 ps
fab_* furthest apart     3.7 / 4.5 ps     3.7 / 4.5 ps
cfg_* furthest apart     -0.8 / -1.0 ps   -0.8 / -1.0 ps
any port furthest apart  -5.4 ps          -5.4 ps
=======================  ===============  ===============

The -5.4 ps is the setup of ``scan_out[7]`` at SS in both grades.

The first run of the check failed on its own guard: at the reset check of ``rst_fab_n`` against
clk_fab in shift mode at SS, the views session's slacks and sign-off's differed by -6.9 to +3.1 ps
over 190 ends. 186 ends sit at -6.9 to -6.0 ps (sign-off's BUFx4 on the pin); at four ends of
``u_fab_credit.g_reserve[8]`` and ``[9]`` the session is up to 9.8 ps slower. On the path to
``g_reserve[9].g_used.held[7]`` the two timers agree on every arc but the A to CON arc of
``_071900_`` (FAx1_ASAP7_75t_L): 39.54 ps in the views session, 30.09 ps in sign-off's, with
input slews of 88.45 and 88.43 ps and the same 0.95 fF load. A slower session can only make the
Liberty's arc pessimistic, so the check now prints such ends and fails only on ends where the
session is faster than the median offset allows.

LEF
---

::

    lef_shapes: PASS build/views/2.0/trevally_vcs.lef: supply pins (VDD POWER, 27 shapes; VSS
      GROUND, 28 shapes) and 64 obstructions as in tests/cases/release_1.0_lef_shapes.tsv
    lef_shapes: not compared, the router's wires between the core and the die edge: M2 91, M3 229,
      M4 944, M5 936, M6 1161, M7 76

Release 1.0's LEF has 108, 245, 942, 927, 1132 and 55 such wires. The reference LEF is the one in
``/var/cache`` that a ``make signoff`` and ``make views RELEASE=1.0`` at ``4e0c029`` wrote on this
machine: the 175 source checksums in its stage and synthesis stamps equal ``4e0c029``'s files, and
its ``final.def`` has the SHA-256 that run signoff-10 recorded for release 1.0. It also passes the
committed pin table.

Bad inputs
----------

``make views-check-bad`` passes: each of its 16 bad inputs fails on its own line, the new ones a
VDD strap moved by 5.4 um, an M8 obstruction moved by 0.4 um, a 1.0 GHz model with the recovery
of ``rst_cfg_n`` 20 ps longer, the chip at 909 ps against the 1.0 GHz sign-off (``phy_tx_flit[388]``
setup 86.4 ps against 175.5 ps), and a session that gives one ``rst_fab_n`` end 20 ps more slack.

Not done in this run
--------------------

- Neither grade has a whole sign-off on this commit: the 1.1 GHz views rest on trial-3's whole run
  and the 1.0 GHz views on the partial run above. The release run makes both whole runs.
- The timer difference on the FAx1_ASAP7_75t_L arc was seen on one path and not traced further
  into the two timers.
