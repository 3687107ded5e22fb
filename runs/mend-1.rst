mend-1: both dies laid out with the reset mend
==============================================

The reset mend gives each synchronized reset a port copy, which still falls with the pin, and a
logic copy, which falls only at a clock edge. Both dies were laid out from the mended RTL to check
the crossings and the timing before the release run.

Crossings
---------

The first layout (RTL ``af4de1d``, the logic copy taken by a third register from the
synchronizer's first stage) failed sign-off's crossing check on the H die::

    signoff run signoff/trevally_vcs_h_1100.toml --only crossings --out build/signoff/x_h
    FAIL  crossings    11 of 12 items passed, 116 s
      fail reset/rst_link_n: ... stage 1 of 2 (u_reset_ctrl.u_link_reset_sync.stage1) must feed one
      flip-flop of its own clock and nothing else, and feeds u_reset_ctrl.u_link_reset_sync.aligned,
      u_reset_ctrl.u_link_reset_sync.stage2

and the same for ``u_fab_reset_sync``. The fix gives the logic copy a first stage of its own
(commit ``f21028b``), so that each chain is a plain two-flop synchronizer. Both copies still rise at
the second edge after the pin rises. On the second layout the check passes::

    PASS  crossings    12 of 12 items passed, 77 s

Timing
------

Synthesis of the mended RTL gave 39,930 cells (39,547 before the mend), of which 10,641 are
registers. Sign-off's slack check at 909 ps on the second layout:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - E/W, second layout
     - E/W, with the guard
     - H, with the guard
     - goal
   * - setup SS func
     - +24.0 ps
     - +23.9 ps
     - +23.5 ps
     - +20 ps
   * - hold FF func
     - +10.0 ps
     - +10.8 ps
     - +10.9 ps
     - +10 ps
   * - hold FF shift
     - **+9.2 ps** (scan_in[5])
     - +10.7 ps
     - +10.9 ps
     - +10 ps
   * - hold buffers, flow's census
     - 4.87%
     - 4.98%
     - 4.29%
     - 5.0%

On the E/W die's second layout each mode's hold session ended at +10.1 ps in the flow's timer, but
the shift session's later reroute left a clk_fab end at 9.8 ps in the closing check, and sign-off
read the scan input ``scan_in[5]`` at 9.2 ps, because the two timers pick the port's reference
register apart, as the ECO settings note. Each mode's repair now aims 1 ps above the margin
(``eco(hold_guard)``, commit ``ff5c65d``), and the stage was run again from the floorplan on the
same netlist. It added 128 cells on the E/W die. The closing check's flow constraints still read
clk_fab at 9.8 ps at FF, while both modes in sign-off's constraints read above 10.7 ps.

The worst setup paths of the first E/W layout were the ``phy_credit`` inputs (+9.5 ps after
routing, five hold buffers on each), placed farther from their pins than in release 2.1. The second
layout placed them as before (+20.5 ps after routing) with no change to the flow, so placement of
this port stays sensitive to small netlist changes.

Not run on these layouts: the whole sign-off, the views and the DRC seeds. The release run
(signoff-30) rebuilds both dies from a clean checkout.
