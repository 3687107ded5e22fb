signoff-9: releases 1.0 and 1.1 in one clean run
=================================================

Commit ``4e0c029``, cloned into an empty folder with an empty build folder, then::

    make signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-11 SIGNOFF_JOBS=12
    make views views-check views-check-bad PNR_CPUS=0-11
    make views views-check RELEASE=1.0 PNR_CPUS=0-11

in 62 minutes together. The run rebuilt release 1.0 and signed it off, then applied the two
release 1.1 patches to a copy, synthesized it, ran the ECO stage on the routed release 1.0
database and signed off the result (the ECO itself is described in eco-2). It is the first whole
run with the bench patch's final cases (a four-state clear after power-up, CREDIT_OVF reads around
a clear with an overflow in every cycle, and the ERR clear's cut checked at the specified edge),
and with the views stamp that lists the sign-off's timed constraints.

Result
------

Both configurations signed off, and the project's own checks passed on both layouts::

    SIGNOFF PASS trevally_vcs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-own: PASS
    SIGNOFF PASS trevally_vcs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-own: PASS

The record check wrote 19 figures of each configuration to ``runs/signoff.csv``; the file came out
byte-identical to the committed one. Both final DEFs are byte-identical to signoff-8's, so every
layout figure of signoff-8 and eco-2 holds for this run.

Excerpts of the release 1.1 sign-off (``build/signoff/trevally_vcs_eco``)::

    PASS  frozen       5 of 5 items passed, 176 s
            note: placement: frozen.except allows 53 changes
    PASS  crossings    12 of 12 items passed, 181 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  slack        45 of 45 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 781 s
            note: survivor 8 (all): ...trv_clock_gate.sv:9: ... inverted at pin SE of u_tx_format.u_gate_bypass_first.u_cell
            note: survivor 10 (all): ...trv_reset_sync.sv:23: u_reset_ctrl.u_link_reset_sync.scan_off stuck at 1
    PASS  rtl          7 of 7 items passed, 774 s
            note: not a full proof: 18 of 35032 compare points rest on 20000 random cycles (u_cfg.pending_sum[2], ...)
    PASS  ir           2 of 2 items passed, 789 s
    PASS  goals        5 of 5 items passed, 0 s

=====================================  ================================================
figure (release 1.1)                   value
=====================================  ================================================
setup slack SS, func / shift           +63.8 / +601.7 ps
hold slack FF, func / shift            +6.2 / +6.9 ps
worst setup path, func SS              ``u_credit_mgr.u_realloc.donor[1]`` to ``u_credit_mgr.spare[7]``
worst hold path, func FF               ``scan_in[6]`` to ``u_tx_format.bypass_second[2]/SI``
IR drop, VDD / VSS                     2.06% / 1.94%
cells added / removed / moved          191 / 53 / 0 (goals 204 / none / 0)
nets rerouted                          608 (goal 781)
lines / branches covered               99.56% / 99.66%
mutants caught, all / control          28 of 30 / 20 of 20
=====================================  ================================================

The two surviving mutants are the two of release 1.0 that are equivalent at the ports, listed in
``signoff/pending``. The own checks on the ECO's layout: the scan shift through all 8 chains
(10,534 flops, the 12 new registers on none), the four-state power-up simulation with the clear,
the targets (skew 24.1 / 21.2 / 5.3 ps and insertion 247.6 / 162.2 / 385.4 ps at SS for clk_link,
clk_fab and clk_cfg; hold buffers 5.04%; SLVT 6.59%) and the skew schedule.

Views
-----

``make views`` built the release 1.1 views, and ``make views-check`` passed: every port within
6 ps of sign-off in both modes at SS and FF, 20 items that neither side times (reset removal,
and the reset bypass inputs in functional mode). ``make views-check-bad`` failed each of its
seven bad inputs on the line that the case must bring. ``RELEASE=1.0`` rebuilt the release 1.0
views with the output reference registers taken from sign-off's constraints, and
``make views-check`` passed on them too, the check that was still open after signoff-8.

Not done in this run
--------------------

- The bench checks the ERR clear's cut at the specified clk_fab edge only in simulation without
  metastability; the metastable cases of the clear handshake stay derived in the specification.
- The DRC deck ran on 46 of the die's 228 windows, as sign-off draws them; no other seed was run.
