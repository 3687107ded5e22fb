Trevally-VCS known issues
=========================

Release 2.0 is signed off at both speed grades by run signoff-20, and nothing here is needed for
sign-off or for a target. Each miss that a check reports stands in ``signoff/pending`` with its
figure as well (the two mutants that are equivalent at the ports, the undrawn DRC windows and the
hold margin).

Open for release 2.0
--------------------

- The timing ECO stage repairs hold to the flow's 10 ps margin in each mode's sign-off constraints
  at FF (design review row 62), and on this layout it finds no end within the margin (+11.0 ps
  func, +10.7 ps shift in the flow's timer), so it adds no cell. Sign-off's own extraction gives
  the worst end (``phy_credit[3]``) about 1.2 ps less, so sign-off reads +9.7 and +9.8 ps. The
  0 ps target is met, and the 10 ps margin in sign-off's view is not. Repairing on sign-off's
  parasitics was tried in a scratch session only. It added about 990 hold buffers in each mode for
  that 0.3 ps and was not adopted.
- 12 of the die's 228 DRC windows came up in none of the 101 draws screened (the default and
  seeds 2 to 101), so sign-off's deck never ran on them, and ``make drc-coverage`` fails on them.
  They are listed in the record of run signoff-20.
- The plan's fallback fixes (the enqueue prefetch, Vt swaps on the grant loop and the credit
  manager, the credit input's delay cell) were not needed and not tried (design review rows 55,
  56, 58 and 59).
- The metal-only ECO targets (*Trevally-VCS build and test*, section Metal-only revisions) have
  only been read by make with a stand-in ``eco/revision.mk``, because no 2.x revision exists yet.

Locked limits
-------------

Two figures of the locked limits differ from the requirements, and both are kept as locked. The
size check allows 100,000 cells, twice the specification's 50,000. The power check adds its own
macro figures (18.9 mW together) to the macros' Liberty internal power, so the IR figure counts
about 121.4 mW of macro power (128.7 mW at the 1.1 GHz grade in run signoff-20).

The 1.1 GHz grade's limits give clk_cfg 54.5 ps of setup uncertainty, below 3% of 1818 ps
(54.54 ps). The constraints use 54.6 ps, which meets both.

The block is flat, so flat timing across a hierarchy does not apply.

Known weaknesses
----------------

These were found by the bench, the models, the views check, the review and reading the design.

Function
~~~~~~~~

- After ``rst_fab_n`` alone under saturated traffic, the re-issued credits let the fabric
  burst, and the ingress FIFO keeps a standing backlog of about 45 flits, since it drains at
  exactly the arrival rate. Shares then follow the order of arrival rather than the weights
  until the traffic pauses (weights 16/32/64/128 gave VC 0 18% of the link instead of 6.7%).
- A clear of ERR_VC or ERR_CREDIT needs clk_fab running. The integration notes require it.

Bench, simulation and models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In simulation a clk_cfg register takes a link-domain value after the clk_link edge that the
  two clocks share, and the hardware before it, so an AXI read of a link-domain value on such
  an edge is one cycle later in simulation. The bench judges reads in the simulator's order.
- The zero-delay simulations cannot show the metastable cases of the divider stop (one clk_link
  edge later at entry and at release), nor those of the error-bit clear handshake. The
  specification derives both. The bench checks the ERR clear's cut at the specified clk_fab edge
  only for the handshake without metastability.
- Liveness of the link pipeline model is not checked. The model checks deadlock by stuck
  states and a no-idle-cycle assertion instead.
- The scan shift simulation uses its own flop models with a 1 ps clock-to-output delay to
  avoid zero-delay races. It proves the chains' connections, and shift-mode hold is left to
  sign-off's shift mode. The flow repairs timing in functional mode only.
- The release 1.1 sweep of the ERR_CREDIT clear has a window of about 2 ps in which its
  kept-from-edge check cannot tell the outcome. From release 2.0 the sweep repeats trials next
  to the cut until both edges beside it are sampled.
- The bench's clk_link ran at 910 ps when asked for 909 ps (each half period rounded to 455 ps),
  which made run delay_wrap fail at 909 ps at ``85042ea``. The clocks now have whole-picosecond
  phases. The fabric-to-queue latency that delay_wrap checks exactly (*Trevally-VCS interface*,
  section Fabric port) was written into the interface from the RTL's measured behaviour, after
  the bench had matched it.
- At equal clock periods each run crosses the clocks at one clk_fab phase of its own (12 phases
  over the runs). Phases within 20 ps of a clk_link edge are avoided, because every crossing
  there falls to the simulator's order of events, and full_queue's ERR sweep cannot tell any
  trial's outcome. Metastability is not modelled.
- No bench run changes clk_fab's period during an ERR clear, the case that reaches the
  interface's 8th clk_cfg edge.

Timing and views
~~~~~~~~~~~~~~~~

- The Liberty views' ``generated_clock`` group has been read by OpenSTA only. A reset pin is
  compared with sign-off only after converting sign-off's bounds into the Liberty's recovery
  and removal arcs, which hold the registers' clock arrivals. The removal label is taken from
  the binding end's pin name (``RESETN``, ``SETN``) of this kit's cells.
- The views check fails where the views session reads more slack than sign-off past the median
  offset, and only reports the ends where it reads less (four ends of ``rst_fab_n`` in shift mode
  at SS, 6.3 to 9.8 ps), since the Liberty is pessimistic there. The cause, one FAx1 arc that the
  layout tool times 9.5 ps slower than sign-off with the same slew and load, was traced on one path
  only.
- The timing trial's classes (run trial-1) are rules on register names and ports, and the
  boundary between the grant loop and the enqueue is a judgement. Of the trial report's own stops
  only the one on a constraint warning was seen to fail.
- The skew trials at 909 ps ran sign-off's slack check alone (run cts-5), so no trial has a clocks
  check, and no offset was kept. The driver-swap offsets of that run are not held by the layout
  check to the cell they name.
- The 1.0 GHz grade's functional hold is repaired by the ECO stage at the 1.1 GHz grade's
  constraints. Hold on one edge does not depend on the period, and sign-off reads the same +9.7 ps
  at both grades.

Layout checks
~~~~~~~~~~~~~

- The pin table's reader takes pins in orientation N and LEFs with their origin at 0 0 only, and
  fails on anything else.
- The DRC seeds were chosen from draws that were cut and stopped before the deck ran, and a
  window's place is read from the cut layers in its GDS. Twelve windows were in none of 101 draws.
- The cell census reads Vt from this kit's master names.

Spare cells and metal-only ECOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The spare area leaves about 35 um2 below the 2.5% ceiling, and the worst register is 13.8 um
  from a spare flop against the 15 um bar. A change of netlist or pins moves the group count (a
  13 um lattice gave 69 control groups and 2.6% on the same netlist, run signoff-12a, against 65
  before the pins were fixed, run spares-2). ``make base-layers-check`` passed on signoff-12's
  layout and on signoff-13's rebuild from a fresh clone, both on this machine with the same thread
  counts. No rebuild on another machine or with other thread counts was compared with the map.
- The revision check moves and reads only bit 0 at gate level, and bits 1 to 7 are checked for
  their cells and connections. The gate-level read uses the kit's zero-delay flop models.
- The place stage's distance check stops on a miss, and a miss costs a new placement. The spare
  script only adds groups on the preliminary and the timing-driven placement.
- Release 1.3 changes M1 to M6 and V1 to V5 (11 masks). The data bit ``wdata_q[6]`` is routed up to
  M6 in both polarities, and the router reworks parts of every joined net beyond its new branch.
  A smaller plan was tried and did not hold (run eco-3). Keeping M5 and M6 would need every
  other net held as a fixed special net in a scratch session, which was not tried.
- The ECO's signals are found by simulating the release 1.2 netlist on 2,048 weighted random
  states, so a net that agrees on those states and differs elsewhere would be caught only by the
  equivalence check, which passed.
- No mutant of the default draw falls in the new bit's logic. Three faults planted there are each
  caught by the bench. The bench's model skips STATUS reads while a write that can change bit 6 is
  open (the directed read-timing cases cover those), drives no address with bits [1:0] other than
  0, and cannot write RESERVE of a VC at or above NUM_VC at NUM_VC 16.
- In release 1.3 the new register is on no scan chain, so its faults and those of its five gates
  stay untested like the spares'. From release 2.0 it is on the clk_cfg chain.
