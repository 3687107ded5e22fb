Trevally-VCS known issues
=========================

Release 3.0, both dies at both speed grades, is signed off by run signoff-30, and the head by run
signoff-31. Each miss that a check reports stands in ``signoff/pending`` with its figure as well
(the mutant that shows only in scan mode and the undrawn DRC windows).

Open for release 3.0
--------------------

- Sign-off's DRC check draws 46 of a die's 228 windows. On release 3.0's GDS only the four whole
  runs' draws and the seeds that run signoff-30 lists have run, all clean, so neither die's
  drc-coverage has been judged (``drc-coverage``, ``drc-coverage-h``). On release 2.1's GDS the
  whole run and all 24 seeds left 20 windows undrawn (run drc-21), and the undrawn windows depend
  on the layout as well as on the seed.
- ``make`` no longer rebuilds release 3.0's H layout. At release 3.0's commit ``ff5c65d`` and at
  the head it builds an H layout with the same cell count, wire length and spare places as run
  signoff-30's but other Vt choices (3.38% SLVT cells against 3.25%), so ``make DIE=h
  base-layers-check`` fails against the H spare map, and a metal-only change of the H die can't
  start from a rebuild of the signed-off layout. Three builds agree byte for byte with each other
  and the layout's inputs are unchanged; the cause was not found (run signoff-31). The H layout
  that ``make`` builds now is signed off by run signoff-31. The E/W layout rebuilds exactly.
- The E/W die's worst distance from a standard cell to a spare buffer is 24.68 um against the
  25 um bar, and its hold buffers are 4.98% against the 5.0% goal.
- The H die is 1.597:1, not exactly 1.6:1 (design review finding 86), since its width was not
  redone after its height was rounded up to an even row count.
- No intentional clock offset was tried on either die's release 3.0 tree. Both skew schedules hold
  the baselines of earlier layouts, release 2.1's and run h-floorplan-1's.
- CI takes about 34 minutes on three cores (a fresh clone of ``43d1256``) with the H die's
  placement, early sign-off at both grades and floorplan checks (the E/W die's part alone about
  20), against the aim of 20 minutes.
- The H die's macro rows stand at a die y on the 0.048 um M4 track grid, which no check of its own
  holds; only the router's clean result at the macro pins shows it.
- The router reaches the queue macros' pins only with an M5 keep-out 0.1 um deep inside each pin
  edge (run h-floorplan-1). Without it, vias on an M5 track next to the pin edge shorted the
  macro's own supply bars, so the fix depends on the kit's macro abstract.
- The E/W die's ``phy_credit`` input paths, which carry hold buffers, were the worst setup paths
  (+9.5 ps after routing) in the first layout of the reset mend and +20.5 ps in the next, with no
  change to the flow (run mend-1). Their placement is sensitive to small netlist changes.
- The ECO stage's closing check, on the flow's constraints, reads a clk_fab end at 9.8 ps of hold at
  FF on the E/W die, while sign-off reads +10.7 ps or more in both modes.

Open for release 2.1
--------------------

- 20 of the E/W die's 228 DRC windows were drawn by neither the whole run nor any of the 24 seeds
  of ``DRC_SEEDS`` on the release 2.1 GDS, so sign-off's deck never ran on them, and ``make
  drc-coverage`` fails on them (run drc-21). Every one of those 25 runs was clean. The screen of
  release 2.0's layout had found 12 such windows, so the windows that a seed draws depend on the
  layout as well as on the seed.
- Three mutants of release 2.1's draw survived its bench (``mutant-all-21``, ``mutant-all-22``,
  ``mutant-control-90``). From release 3.0 the runs entry_delay, entry_reuse and message_shares
  catch them, and only ``mutant-all-9``, which is equivalent at the ports, survives (29 of 30 and
  20 of 20 caught at both grades, run tb-1). The three runs stand in a second bench entry of each
  E/W configuration, because ``design.json`` already has twelve runs. Sign-off runs that entry only
  in its coverage and mutant checks, so at 1.0 ns CI runs them only in the four-state simulator
  (``make bench-1000``), and a release run counts only ``design.json``'s runs, where the three
  mutants survive as in release 2.1 (27 of 30 and 19 of 20, within the bars).
- The workload never links an entry behind another (every flit bypasses, and only entries 0 to 2
  are written), so the 128 ``next_entry`` gates stay shut on it and the power figure says nothing
  about linked-list traffic.
- ``make eqcheck-release-2.0`` proved the gated netlist equal to release 2.0's RTL, but its run
  time varies on one netlist from 35 s to a time-out of 900 s (open on
  ``u_region_map.pool_size[5]``), so it is not in CI, and a run that runs out is a fail.
- The hold buffers on macro pins and port inputs (about 4.1% of the standard-cell area in release
  2.0) were not fixed at their cause: only the scan class was (chains in three columns a half
  strip), and the misses-only repair took away the padding of ends that already met the margin.
  Release 2.1 ends at 4.98%, under the 5.0% goal by 0.02 points.
- The Vt recovery swaps flavours only; smaller drives, which change footprints, were not tried.
- The one offset trial (the credit input one BUFx2 later, run off-1) ran on an earlier tree, not
  on the release's, and no offset was tried on the release's tree.
- Routing overflow with 5% and 10% of the tracks held back is 2 and 5 (release 2.0: 0 and 0); no
  limit is set on it, and detailed routing left no violation.
- The TX formatter's three gates, release 2.0's, pass 976 of 1000 clock edges on the workload and
  save almost nothing.
- The plan's fallback fixes of release 2.0 (design review rows 55, 56, 58 and 59) were not needed
  and not tried.
- The metal-only ECO targets (*Trevally-VCS build and test*, section Metal-only revisions) have
  only been read by make with a stand-in ``eco/revision.mk``, because no 2.x revision exists yet.
- Release 2.0's sign-off read hold at FF 1.2 ps below the flow's timer (+9.7 and +9.8 ps against
  the 10 ps margin). The ECO and recovery sessions now time on sign-off's extraction (run sta-1),
  and release 2.1 reads +10.0 ps in both modes.

Locked limits
-------------

Two figures of the locked limits differ from the requirements, and both are kept as locked. The
size check allows 100,000 cells, twice the specification's 50,000. The power check adds its own
macro figures (18.9 mW together) to the macros' Liberty internal power, so the IR figure counts
about 121.4 mW of macro power (128.7 mW at the 1.1 GHz grade in run signoff-20).

The block is flat, so flat timing across a hierarchy does not apply.

Known weaknesses
----------------

These were found by the bench, the models, the views check, the review and reading the design.

Function
~~~~~~~~

- The weights share out only flits that wait in the queues, and with GPU credits to spare the
  standing backlog is in the ingress FIFO, where flits keep the fabric's order (*Trevally-VCS
  interface*, section Scheduling). One case is ``rst_fab_n`` alone under saturated traffic. The
  re-issued credits let the fabric burst, and the ingress FIFO keeps a backlog of about 45
  flits, since it drains at exactly the arrival rate. Shares then follow the order of arrival
  until the traffic pauses (weights 16/32/64/128 gave VC 0 18% of the link instead of 6.7%).
- A clear of ERR_VC or ERR_CREDIT needs clk_fab running. The integration notes require it.
- Each domain's logic copy of its reset is a register that samples a stage cleared with the pin,
  so a fall within its metastability window of an edge gives it about one clock period to
  resolve before the logic samples it. Its mean time between failures has not been computed.
  When it resolves one edge late, LOST does not count the flit whose valid fell with the pin in
  the cycle before, which the GPU may or may not have taken.
- The TX register's clock gate takes the port copy of the link reset, which is asynchronous to
  the gate's latch. A fall within the latch's setup window of an edge can still load
  ``phy_tx_flit`` and ``phy_tx_vc`` at that edge, while ``phy_tx_valid`` falls, or clip the
  gated clock. The gate is one cell, so the bits load together or not at all unless the clock
  is clipped.
- An output that falls with its pin can fall inside the partner's sampling window. The interface
  asks the partner to treat that cycle's transfer as not made, and no bench models it.
- ``phy_tx_flit`` and ``phy_tx_vc`` load only with a flit, so they are unknown from power-up
  until the first flit.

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
- The unknown-arrival run (``make reset-arrival``) makes a synchronized reset unknown only when
  it changes between edges of its clock. It does not model metastability of the logic copy's
  own register, and it runs at 1.0 ns only.
- The bench's comment on the fabric-to-queue latency counts the queue write as the fifth
  clk_link edge in its own cycle numbering, where *Trevally-VCS interface*, section Fabric port,
  counts the sixth edge after the FIFO write. The delay_wrap run checks the latency exactly and
  passes, so the two differ only in where they start counting, which has not been traced.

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

- The two grades' Liberty are one view only up to one unit of the last printed digit: release
  2.1's FF views differ by 0.01 ps on two table lines, which the views check allows as rounding
  (run views-6).
- The clock gates' cell is chosen in the clock tree stage by flavour and one size up (ICGx3,
  LVT); other sizes were not compared, and the builder balances gated and free branches on its
  own (run cts-7).
- The workload activity of each gate group in the plan was taken from release 2.0's RTL with a
  monitor of the same enable expressions; the gated layout's own activity is in sign-off's power
  run and the power breakdown's clock gating section.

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
