Trevally-VCS design review
==========================

The plan was reviewed before design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding was fixed in the plan, and each fix is part of the specification.
The last column names the testbench runs (``+test=NAME``) or the flow checks
that cover each finding. Where nothing covers a finding yet, the column says
so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One fabric credit for all VCs: VC 2 has no GPU credits and its full region
       stops the FIFO head, so VC 3 flits with credits wait behind it. If the
       GPU frees VC 2 only after a VC 3 response, the link deadlocks.
     - serious
     - Fabric credits per VC for queue entries beside the FIFO-slot credit,
       so every flit in the FIFO owns an entry and the enqueue never stalls
     - withheld
   * - 2
     - A full region has head = tail = e. Entry e is granted and rewritten on
       the edge at which the macros sample read address e, which the macro
       does not define.
     - serious
     - An entry is freed only after the macros have sampled its read
       address, and written again from the cycle after that
     - full_queue, with the macro model's collision check and the free-list
       assertions in every run
   * - 3
     - VC 1 has deficit +2 and no credits, VC 0 has credits and -3. The
       refill waits on VC 1 and the link idles, or deadlocks if VC 1's
       credits wait on VC 0.
     - serious
     - Refill when no VC with a flit and a credit has a positive deficit,
       and only those VCs add their quantum
     - withheld, workload
   * - 4
     - Weight 4 with 16-flit messages needs three refills per message: 842
       flits per 1000 cycles (516 at weight 1) and a credit-to-flit delay
       near 20 cycles
     - serious
     - Quantum of at least 16 flits, smaller writes stored as 16, and a
       refill only for deficits at or below zero, so no deficit passes its
       quantum
     - single_vc
   * - 5
     - VC 5 has one idle credit. The epoch moves it to VC 6 in the cycle VC 5
       is granted, and the bridge holds one credit more than advertised.
     - serious
     - A donor granted in the move's cycle gives at most its idle credits
       less one, and never goes below its floor
     - realloc: a donor at its floor plus one is granted in every cycle of
       the epoch's move and keeps its floor; the credit-sum assertion holds
       in every run.
   * - 6
     - The sixteen region sizes span several writes. A copy taken between
       them installs a map of 132 entries, and a flit written during the
       copy is never read.
     - serious
     - The map is copied only during a block reset, while the queue is
       cleared. A write at other times is pending, and a map over 128 is
       refused.
     - axi
   * - 7
     - rst_fab_n clears the write pointer at 37 while the link side reads it.
       Five Gray bits change at once, old flits are resent and up to 37
       extra credits are released.
     - serious
     - Pointers, their synchronized copies and the credit counts are cleared
       only by the block reset. rst_fab_n alone keeps the FIFO and re-issues
       the credits the fabric held.
     - reset_fab
   * - 8
     - A link reset in mid-message clears the position count while the
       message's last flits wait, so every later message is charged at the
       wrong flit
     - serious
     - A start bit (``hdr[8]``) marks first flits and no position is
       counted. A link reset keeps the queue and counts lost flits.
     - reset_link and reset_fab for order and loss; shares for the deficit
       charges after a link reset in mid-message and the shares after both
       resets.
   * - 9
     - The clk_cfg divider as an ordinary leaf reaches about 480 ps, and near
       the root it sits over 120 ps ahead of clk_link's median
     - serious
     - Divider in the TX channel at mid-height, fed from the clk_link root
       and kept out of its balancing, with a double-width trunk north (about
       320 ps)
     - runs cts-1 and signoff-3: clk_cfg insertion 368.8 ps at SS, 1.4 ps of
       skew, within the 420 ps target
   * - 10
     - M6 runs parallel to the macros' M4 bars and to M8, so no layer joins
       them
     - minor
     - M5 straps cross the macros, and M6 and M7 join M5 to M8 and M9
     - the floorplan check (straps by layer, every supply pin on the grid)
       and sign-off's grid and IR-drop checks: 2.06% on VDD in signoff-4,
       after the M8 and M9 straps were made denser (run ir-1)
   * - 11
     - An optional read-data register would put a queued and a bypassed flit
       on the TX register in the same cycle
     - minor
     - No read-data register. Counted with both end cycles, the credit loop
       is exactly the 6 cycles allowed, so the register is not allowed.
     - credit (a bypass right after a VC's last queued flit, and credit to
       flit)
   * - 12
     - A flit that waited 4,100 cycles reads 4 on the 12-bit timestamps, and
       its VC loses credits to the reallocation
     - minor
     - Queueing delay saturates at 4,095 cycles (completed by the wrap count
       below)
     - delay_wrap

Review of the architecture changes
----------------------------------

The changes that followed (the common pool, the block-reset handshake and the
wrap count) were reviewed in the same way, and that review found five more
cases. All five are fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix, fixed in the design
     - Covered by
   * - 13
     - With a fixed region per VC, one busy VC has 8 entries against a loop
       of about 11 cycles from a freed entry back to a new flit at the
       arbiter, so it is held near 700 flits per 1000 cycles
     - serious
     - A small reserve per VC and a common pool with its own fabric credit,
       chosen per flit by ``hdr[9]``, with entries taken from a free list
     - single_vc
   * - 14
     - Two resets that overlap for less than a synchronizer delay clear the
       FIFO pointers on one side only, which leaves a stale Gray pointer
       facing a cleared one
     - serious
     - The link domain alone decides on a block reset and runs a request and
       acknowledge handshake. Fabric credits restart only after the link
       domain has seen the fabric reset end with no block reset pending.
     - reset_block: overlaps at the pins down to 0.5 ns in both orders, and
       near misses from 0 to 4.05 ns apart in both orders, after which the
       two sides agree on what happened
   * - 15
     - A reset of one domain throws away a flit in the fabric input register
       or in the grant pipeline, and the credits it spent never come back, so
       the fabric slowly runs out of credits
     - serious
     - A captured flit completes its FIFO write, held credits are re-issued
       after release, and a granted entry is still freed and its credit
       returned
     - reset_fab, reset_link
   * - 16
     - Saturation alone cannot tell a flit that waited 4,100 cycles from one
       that waited 4, because the 12-bit difference is the same
     - minor
     - A 2-bit wrap count per entry, so a flit older than one counter period
       reads 4,095
     - delay_wrap
   * - 17
     - A VC that empties after every message has its negative deficit
       cleared, so it starts each round owing nothing and sends more than its
       weight
     - minor
     - Only a positive deficit is cleared when the VC has no flit
     - shares

Review of the first signed-off layout
-------------------------------------

The first layout to pass sign-off, with its runs and what had landed, was
read again for cases that sign-off cannot see. That found five more.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The clk_cfg divider cleared asynchronously, so a block reset that
       started in a high phase of clk_cfg cut that phase short on the
       configuration registers and on ``clk_cfg_out``, neither of which a
       block reset resets. The pulse-width check of sign-off cannot see an
       asynchronous clear.
     - serious
     - The divider has no clear. A stop synchronized on clk_link holds its
       next state low, so clk_cfg ends every phase at its normal edge.
     - reset_block: 40 block resets across a clk_cfg period in both pin
       orders, with every register read back. Every run checks that each
       phase of ``clk_cfg_out`` lasts a clk_link period. The frozen RTL
       fails it with 50 runt phases.
   * - 19
     - Four mutants survived that a test could catch: a credit return in
       the move's prepare cycle, a link-side block clear one cycle late,
       and two faults in one entry's wrap count
     - serious
     - New cases in three runs, with no change to the design
     - realloc, reset_block and delay_wrap, and the mutant check (28 of 30
       and 20 of 20 caught), with the two survivors that are equivalent at
       the ports listed in the pending list with their argument
   * - 20
     - The denser top grid cost about 50 ps of setup at SS, though a strap
       pitch above the signal layers should not move placement
     - moderate
     - The grid moved cells only slightly (median 0.29 um). The loss came
       from the repair on the global routes, which ran only after a miss and
       whose sizing was kept in one build and taken back in the other. It now
       runs in every build and rebuilds no logic.
     - run grid-2: +95.6 ps on the signoff-4 placement. The same record
       names the shift-mode worst path, a reset pin under the functional
       crossing bound, now on the tester's budget.
   * - 21
     - Global routing had no overflow only with every track counted, and
       the record gave no figure for what later metal ECOs would have left
     - minor
     - The route stage also routes the placement with 5% and 10% of tracks
       held back and reports the overflow
     - route stage report, given in every layout's run record
   * - 22
     - The README gave two counts of placed cells and the drop of one rail
     - minor
     - Every figure names its run, and the IR row gives both rails
     - the targets tables of the README and of *Trevally-VCS releases*,
       against the record of the run named there

Release 1.1: write-one-to-clear error bits
------------------------------------------

The error-bit clears add a crossing from clk_cfg to clk_fab and back, so the
changed plan was reviewed in the same way before the patch was built. The
review took the requirements and the changed specification and interface
only, and worked through a clear and an error at one edge, the response
against the bits, a second clear, each reset during a clear and after it,
and both ends of the clk_fab range. It recomputed the response bound by
sweeping clock phases with and without metastability at each crossing.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Taken as first written, the handshake raised the request again at
       the edge where the clear ended, because the request's condition
       (clear pending, acknowledge low) still held there. A second clear
       edge then erased errors taken after the first, and the next write
       took the stray acknowledge as its own and responded before its own
       clear edge.
     - serious
     - The request rises once for each write, and only an acknowledge
       that rises while the request is high counts (``clear_sent``)
     - full_queue of the patched bench: errors at every clk_fab edge
       across a clear at 1.1 and 0.8 GHz, with one cut between the write
       and its response, and clears among repeating errors
   * - 24
     - The ID register stayed at its 1.0 value, so a driver could not tell
       whether a STATUS write clears anything. On 1.0 the same write gets
       OKAY and leaves the bits set.
     - moderate
     - ID reads 0x5456_0101 in release 1.1
     - axi run of the patched bench, which reads ID
   * - 25
     - The list of test runs had no case for the clears, and the axi and
       full_queue runs still expected STATUS to be read-only
     - moderate
     - The patched bench adds the clear cases to existing runs and updates
       those expectations
     - the patched bench, listed in *Trevally-VCS specification*, section
       Verification
   * - 26
     - The response bound began at the 9th clk_cfg edge, which a clk_fab
       period that changes within its range during a clear can beat by one
       edge
     - minor
     - The bound is the 8th to 16th edge, and 9th to 14th at a fixed
       clk_fab period
     - full_queue of the patched bench, clears at 0.8 and 1.1 GHz checked
       against the bound, and reset_block across block resets
   * - 27
     - The minimum length of rst_cfg_n did not cover a cut clear handshake,
       whose acknowledge needs about 11 ns to fall on both sides
     - minor
     - The derivation now includes it. The specified 32 ns is unchanged.
     - axi of the patched bench: rst_cfg_n at each cycle of a clear, with
       a clear in the first cycle after release
   * - 28
     - The interface gave n+4 for every write response, no CREDIT_OVF
       timing for a write that also clears an ERR bit, and a cleared read
       that ignored a later overflow. The scan section did not say that the
       new registers stay off the chains.
     - minor
     - Each is stated in *Trevally-VCS interface* and the specification's
       Scan section
     - credit of the patched bench: CREDIT_OVF clears at each link edge
       around the clearing edge and among repeating overflows
   * - 29
     - The new crossing had no stated bound, and ``clear_mask`` is read on
       clk_fab without a synchronizer
     - minor
     - 909 ps maximum delay without hold check for the request, the
       acknowledge and the mask, with the reason in the constraints. The
       mask is a qualified crossing in the sign-off configuration.
     - the ECO's sign-off, crossings and timing
   * - 30
     - A stopped clk_fab holds a pending clear, and every later write with
       it
     - minor
     - The interface and the integration notes require clk_fab to run
       whenever a clear may be pending
     - none: an integration requirement

Release 1.2 adds spare cells, a metal-programmable revision field and the 1.1 function in the RTL,
in release 1.0's outline and pins. Its plan was reviewed in the same way, with the requirements
and the changed specification only.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A lattice point inside macro column QA moved the group to the TX channel, 12.4 um from a
       core-column register of its diamond, and a point inside FA put its group 19.6 um from a
       FIFO-channel register. A group 10 um long could hold its flop 10 um from the point, and
       the 15 um bar was first checked on the routed layout.
     - serious
     - A displaced group goes to the free place nearest to its registers' centroid, lattice
       points outside the core count, groups are three rows with a flop in each, distances are
       measured to the spare flop on the preliminary and the timing-driven placement and
       against the bars after legal placement, where a miss stops the flow
     - ``make spare-check`` and its bad input (one group removed); the place stage's distance
       check
   * - 32
     - The group count and area were not derived, and the reviewer's count of diamonds that
       touch rows (81 to 99) would exceed 2.5%
     - moderate
     - The count is taken from the control units' registers, not from the rows, and the record
       gives it with the area share; ``spare-check`` fails outside 1.5% to 2.5%
     - ``make spare-check``, runs spares-2 and signoff-12
   * - 33
     - HB1xp67 gives about 12 ps at FF, hardly more than BUFx2, so a metal-only hold fix had
       little to work with
     - moderate
     - HB4xp67 (about 35 ps) in every group. The specification says that a hold miss across a
       whole port bus needs new base layers
     - none: a cell choice
   * - 34
     - The interface gave no 1.2 ID value and called ID fixed
     - moderate
     - ID 0x5456_0102 for 1.2, with [7:0] as the metal revision
     - axi (ID after power-up, all 32 bits), ``make revision-check``
   * - 35
     - A revision change moves a net with no load if synthesis takes the constant through the
       wrapper, dont_touch blocks the edit, and a repair or fill step in the ECO breaks
       ``base_layers``
     - moderate
     - The wrapper's output must be a live input of the read multiplexer, and the ECO steps
       (lift dont_touch, edit, route, restore, no placement, repair or fill) are written down
     - ``make revision-check`` (each revision net has its load, and a gate-level read gives
       0x5456_0103 with bit 0 moved) and its bad input (bit 0 taken as a constant)
   * - 36
     - dont_touch set before the supplies were connected would leave every spare without VDD
       and VSS
     - moderate
     - None needed: the layout tool's supply connection also connects dont_touch cells, and
       every one of the 1,354 spares is on VDD and VSS in sign-off's netlist of run signoff-12
     - sign-off's LVS and grid checks, the early check's supply check
   * - 37
     - The enqueue stage's free list and linked lists were in neither list of units, so a fix
       there had no spare flop within a guaranteed distance
     - moderate
     - They are control units now
     - ``make spare-check``
   * - 38
     - Nothing tied the next ECO's start database to the delivered base layers
     - moderate
     - The spare map holds a digest of every cell's master, place and orientation, fill and
       taps included
     - ``make base-layers-check`` and its bad input (one cell moved by a site)
   * - 39
     - ``clear_request`` clears asynchronously and cannot join a chain, and no list of the
       registers that join was given
     - minor
     - The Scan section lists the eight that join and the four that stay off
     - the scan shift check through every chain
   * - 40
     - The pin comparison with release 1.0 is the project's own, and the sign-off's frozen
       check could compare pins instead
     - minor
     - Kept: the frozen check needs the start's cells, and release 1.0's routed layout is not
       committed. The floorplan places the pins from a table of release 1.0's, and the LEF is
       compared with release 1.0's LEF
     - ``make check-pins``, ``make views-check`` and their bad inputs
   * - 41
     - The starting utilization of 1.2 in the fixed outline was not given
     - minor
     - *Trevally-VCS releases*, section Targets and results, gives it with
       and without spares
     - run signoff-12
   * - 42
     - The Columns figures used the core of the first derivation
     - minor
     - They follow the fixed core
     - none: figures
   * - 43
     - The spare flops' clock pins are listed as unclocked, among which a real unclocked
       register would hide
     - minor
     - The specification says so. Sign-off's constrained check finds no register clock pin
       without a clock in either mode, and its crossings check no register whose clock pin can
       switch without one
     - sign-off's constrained and crossings checks
   * - 44
     - The spares' faults and their effect on scan coverage were not stated, nor how a used
       spare flop can join a chain
     - minor
     - The record counts the untested faults, and *Using the spares* gives both ways for a
       used flop
     - ``make spare-check``
   * - 45
     - The nearest clock leaf can be behind a clock gate
     - minor
     - The spare map lists each group's nearest leaf of each clock, whether it is gated, and
       the nearest ungated one
     - ``make spare-map``

Release 1.3 adds STATUS[6] RSV_REFUSED as a metal-only change on the spare cells of the routed
release 1.2 layout. Its plan, the gate-level change and the trial layout were reviewed in the same
way. The review traced every case of *Trevally-VCS interface*, section Refused RESERVE writes,
through the patched RTL and through the trial's netlist: a refused write, a sum of exactly 128, an
unmapped write, an accepted write after a refused one, STATUS writes with data 1, with data 0 and
with ``cfg_wstrb[0]`` clear, rst_cfg_n, and a STATUS read at each edge from H - 3 to H + 5. Every outcome
matched the interface, the nets joined are the right copies in polarity and function, spare_c40 is
the nearest group with the cells even when the new read net is counted, and sign-off's equivalence
check of the trial's netlist against the synthesized patched RTL passes. The trial meets setup at
SS (294.5 ps) and hold at FF (50.1 ps) through the change, and the scan shift check passes
through all eight chains of its netlist, since the new flop stays off them. The faults below are
in the sign-off configuration, the layer plan, the bench and the checks that the next change relies
on.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - The frozen table of the release 1.3 sign-off keeps M5, M6 and V5, which the plan changes.
       Sign-off's frozen check fails on the trial: M5 with 6 changes (``_010249_`` gains a VIA45
       at 55.836 177.708), M6 and V5 with 2 each (a VIA56 added on ``_011958_`` at 47.724
       141.776 and one removed from ``net3162`` at 49.596 163.536). The specification says the
       table keeps the layers of the plan.
     - serious
     - ``layers`` now lists M7, M8, M9, V6, V7 and V8, the layers that the plan keeps
     - sign-off's frozen check, 10 of 10 items on the branch-routed trial and in run signoff-13
   * - 47
     - M6 and V5 change only because the stage removes every wire of each joined net and routes
       the whole net again. Both M6 changes are via landings on old parts of the nets. The VIA56
       added on ``_011958_`` lies about 40 um from its new pin (spare_c40_aoi21_0/A2 at 58.9
       170.1), and the one removed from ``net3162`` is on its old connection. The six new nets
       use only M2 to M4. The plan also says the refusal net reaches M4 or M5, but ``net3162``
       reached M6 in release 1.2.
     - moderate
     - Nets that only gain pins now keep their wires and get new branches, which cut the shapes
       changed on M6 from 9 to 3. The branches still reached M5 and M6, and with the global route
       held to M4 the router reworked the reset net on M7, so M6 and V5 stay in the plan. The
       specification says why, and that the held-net method was not tried
     - ``scripts/eco_layers.py`` in the stage, which lists the changed elements of each layer,
       and sign-off's frozen check
   * - 48
     - ``detailed_route`` in the metal ECO stage takes its top layer from ``route_layers`` (M7).
       Only the global route is held to ``ECO_TOP_LAYER``, so a rerouted net can get an M7
       wire, and the stage only finds out from the layer comparison after the run
     - minor
     - Not adopted. Held to M6, the detailed router reworked nets with pins and wires on M7 (145
       violations at first, 2 left outside the die at ``scan_in[4]``). The global route stays
       held to M6, and a stray layer stops the stage
     - ``scripts/eco_layers.py`` in the stage, and sign-off's frozen check
   * - 49
     - The ``nets_rerouted`` goal in the sign-off configuration is 100. The plan allows 25, so a
       change that disturbed 60 neighbours would pass. Sign-off counts 18 for the trial, not
       the 19 planned, because the open net of revision bit 0 (``_025535_``) has no wire.
     - moderate
     - ``max = 22``: the 18 routed nets that the plan touches and a fifth more. The plan says
       that the figure counts nets whose wires change
     - sign-off's goals check (18 in the trials)
   * - 50
     - The bench patch that the Makefile names (``eco/reserve_refused_bench.patch``) does not
       exist, and ``$(wildcard)`` drops it without a message. The release 1.3 copy therefore runs
       the release 1.2 bench. Its model expects ID 0x5456_0102 and a STATUS field mask of 0x3F,
       so the axi run, which compares all 32 bits of ID, fails on 0x5456_0103. No run sets or
       clears STATUS[6] or checks its read table.
     - serious
     - ``eco/reserve_refused_bench.patch``, written from the interface: ID 0x5456_0103, bit 6 in
       the model on every STATUS read, and directed cases for each outcome and each read edge
       from H - 3 to H + 4. The patches are named without ``$(wildcard)``. Three faults in the
       new bit's logic, which the mutant draw does not reach, are planted by sign-off
     - sign-off's bench (16 of 16 runs), ``make eco-bench-bad`` (the release 1.2 RTL fails on
       the ID and on STATUS[6]) and sign-off's faults check
   * - 51
     - Every own check runs on the release 1.2 build only. ``spare-check`` on the trial's layout
       fails with 17 spare inputs off their tie nets (``spare_c40_ao22_0/A1`` and others) and 6
       spare outputs in use. ``revision-check`` expects 0x5456_0102 unmoved and moves bit 0 from
       its tie-low, and both fail on 1.3. The four-state bench reads ID but not STATUS, so it
       never looks at the new flop, which has no reset until clk_cfg runs.
     - moderate
     - ``make signoff`` runs every own check on the release 1.3 netlist and layout as well.
       ``spare-check`` requires the used spares to be those that the map lists up to the
       layout's release and measures the distances to the free ones, and ``revision-check``
       takes the release's ID and moves bit 0 from its current cell. The four-state bench does
       not read STATUS, because no bad input for that read could be built without the patch
     - ``signoff-own-eco`` in run signoff-13. The four-state read of STATUS[6] is left open
   * - 52
     - The spare map cannot carry the used spares to the next change. ``scripts/spare_map.py``
       never writes the *Used spares* section that ``scripts/eco_map.py`` reads to skip cells of
       earlier releases, and ``make spare-map`` reads the release 1.2 layout. A release 1.4
       change in the configuration block would find spare_c40 cheapest again and take
       ``spare_c40_ao32_0`` and the other used cells first, since they come first in index order.
       It would then move their pins and break STATUS[6]. ``eco_map.py`` checks only the new change,
       so only sign-off's equivalence check would see it. The map's revision table would also
       still show bit 0 as 0.
     - moderate
     - ``make spare-map`` now reads the release 1.3 layout and writes a table of the used cells
       with their release, and the picture marks them. ``eco_map.py`` takes neither a cell that
       the map lists for an earlier release nor one that is wired up in its start layout
     - ``spare-check`` on the release 1.3 layout against the committed map
   * - 53
     - The plan says the set and clear paths start at registers whose clock leaves differ from
       the new flop's by a few picoseconds. On the trial's worst setup path,
       ``u_cfg.awaddr_q[4]`` has 382.6 ps of clock latency at SS and the new flop has 326.5 ps,
       a difference of 56 ps. That leaves 694.3 ps of slack, so nothing fails, but the figure in
       the plan is wrong.
     - minor
     - The plan gives the 56 ps that the path report measures
     - ``eco_metal_paths.rpt`` of the stage

Release 2.0 is the 1.1 GHz speed grade on a new die. Its plan (the
specification's section *Release 2.0, the 1.1 GHz speed grade*, with runs
trial-1 and trial-2) was reviewed in the same way, with the requirements, the
interface and the plan only. The review worked the grant loop with grants in
two cycles running from one VC, the PHY budgets after the queue read, the
credit-to-flit bound in cycles, equal link and fabric clocks in the ingress,
hold at FF and in shift mode with early clocks, the spares and the revision
field, and the outline and pins. It found no serious fault and no failing
end; the cycle structure holds at 909 ps. The faults were in the plan's
budget derivations, in the gains it claimed for its fallback fixes, and in
what it left unplanned for the 1.0 GHz grade and the throughput figure.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - The budget rows of the release 2.0 plan leave out the clock tree's OCV and, for the east input,
       the capturing flop's setup. On run trial-1's paths they take 26 to 49 ps, as much as the
       margins the plan quotes: the grant loop has 752.9 ps for logic and wire, not about 800; the
       credit input 183.1 ps, not 231.7; the TX output 217.6 ps.
     - moderate
     - The budget rows give the OCV and setup terms and what is left on the trial's worst paths
     - runs trial-1 and trial-2, and run signoff-20 (sign-off's slack check on the release layout
       at both grades)
   * - 55
     - The enqueue fix (a prefetched third entry) does not work for grants in two cycles running from
       one VC. With entries A, B, C, D, a grant of A then B makes C the head from a register, but the
       second entry must become D, the next of C, and its fields must be read, which is two 128-way
       selects in one cycle, the trial's worst enqueue path today.
     - moderate
     - The plan splits the refill over two cycles (next pointer after the grant, fields one cycle
       later) and asks for the sequence on lists of 1 to 4 entries with an append in a grant cycle;
       its gain is not claimed
     - none: the fix was not built, because run signoff-20 met setup at both grades without an RTL
       change. Testbench run single_vc would cover it once the RTL changes
   * - 56
     - The grant-loop gain of about 100 ps cannot be reached. The idle counts are already selected
       from precomputed values, what follows the pick is six select cells (216.8 ps), and the class
       also holds the grant register's own path at +71.9 ps, which the fix leaves as it is.
     - moderate
     - The plan tries Vt on the five RVT and LVT select cells first and gives at most 40.8 ps for the
       class
     - none for the Vt swap, which was not needed and not tried; run signoff-20's slack check
       covers the class as built (it passes at both grades)
   * - 57
     - The TX-output fallbacks are not derived. The +25.0 ps of hold belongs to an output without a
       hold buffer, and the shift paths from the TX register into the bypass registers have only 3.7
       ps above the 10 ps margin, which allows about 6 ps of early offset, not 10.
     - moderate
     - The plan gives about 6 ps for an offset and asks for the buffered outputs and offsets of -6 and
       -10 ps to be timed in both modes before a gain is claimed
     - run cts-5 (the TX register at -5.8 and -10.9 ps, sign-off's slack check in both modes): the
       outputs gain 7.6 ps at -5.8 ps with 2 hold buffers more and lose 13.2 ps at -10.9 ps
   * - 58
     - The credit-input fallback (one delay cell in place of three hold buffers) gains about 16 ps,
       not part of 101 ps: three BUFx2 give 100.6 ps at SS and 37.2 ps at FF, one HB4xp67 gives the
       same 37.2 ps at FF for about 84 ps at SS. Repair does not use that cell.
     - minor
     - The plan gives about 16 ps and says that the ECO script places the cell
     - not covered yet: an ECO-stage trial with sign-off's slack check. Run cts-5 timed the other
       way to move the window, a credit input clock 4.5 ps late, which lost 0.6 ps
   * - 59
     - The Vt gains do not follow from the trial record: the record gives 16% and 32% on the carry,
       the plan quoted 20 to 40%, and its credit-manager figure contradicted its own fifth of 338.3
       ps.
     - minor
     - Both gains are restated from the carry figures: about 56 ps for the fabric counters, about 54
       ps for the ratio product
     - none: no Vt swap was tried, since run signoff-20 met setup without one
   * - 60
     - The throughput figure is neither defined nor measured for the 1.1 GHz grade. The interface
       defined the workload run at clk_link 1.0 GHz, and at 909 ps on both clocks 1000 holds only with
       no lost cycle; with clk_fab at 0.8 GHz the figure is at most 727.
     - moderate
     - The interface and the plan say that the figure of 1000 needs clk_fab at least as fast as
       clk_link and is measured with both at 909 ps
     - testbench run workload at 0.909 ns in sign-off's bench (make ci)
   * - 61
     - Signing off the 1.0 GHz grade was not planned. Its configuration kept the name of release 1.2's
       recorded figures, so a run would fail the record check or overwrite them, and both grades'
       benches ran at 0.909 ns.
     - moderate
     - The 1.0 GHz grade has its own configuration (signoff/trevally_vcs_1000.toml) and a design file
       with clk_link at 1.0 ns that make writes
     - run signoff-20 (the whole run of ``signoff/trevally_vcs_1000.toml`` on the release layout,
       with its own row in ``runs/signoff.csv``), and its lock, design and bench checks in make ci
   * - 62
     - The plan said that hold in shift mode is unchanged by the grade. On its own data it drops:
       +12.1 ps in release 1.2 against +7.1, +8.7 and +9.4 ps at 909 ps, and the shift-only paths from
       clk_cfg into clk_link registers sit at about +7 ps, which the flow's functional repair never
       sees.
     - minor
     - The plan has the timing ECO stage repair hold to 10 ps in sign-off's view of each mode, shift
       included, within the hold-buffer budget
     - run signoff-20: the ECO stage's hold sessions in each mode's sign-off constraints at FF found
       no end within the 10 ps margin (+11.0 ps func, +10.7 ps shift in the flow's timer) and added
       no cell; sign-off reads +9.7 and +9.8 ps, about 1.2 ps less by its own extraction, so the
       10 ps margin is not met in sign-off's view (the target of 0 ps is). On the routed layout
       the worst hold end in both modes is the input ``phy_credit[3]``, not a shift path from the
       clk_cfg registers, which run on clk_link in shift mode
   * - 63
     - The queue-read row quoted an estimate where run trial-1 measured +507.1 ps on the read data,
       and left out the class's binding path, the bypass select to 516 mux inputs (+201.5 ps).
     - minor
     - The row gives both measured figures
     - run trial-1
   * - 64
     - Figures cited to run trial-1 were not in its record or were disclaimed there: the spare area
       and distances, skew and insertion called within every target, and a shift-path figure from a
       query outside the report.
     - minor
     - The plan names the placement log as the spares' source and says that the trial's clock figures
       are not the target check's
     - make spare-check on the release layout in run signoff-20 (area 2.16%, 13.74 um and 19.82 um)
   * - 65
     - The interface's port timing table still gave clk_link at 1.0 ns with 320 ps inside the block
       and clk_cfg_out at 2.0 ns with 940 ps, and the plan said that nothing visible at the ports
       changes.
     - minor
     - The table gives both grades, and the plan says that only the grade's own periods change at the
       ports
     - make views-check at both grades in run signoff-20
   * - 66
     - The constraints give clk_cfg 54.6 ps of setup uncertainty where the specification's limit says
       54.5 ps, so the north budget is 763.4 ps against 763.5.
     - minor
     - The plan states the rounding up to 0.1 ps as deliberate pessimism (3% of 1818 ps is 54.54 ps),
       and the specification's limit is now 54.6 ps, equal to the constraints
     - sign-off's sdc check, which requires at least the limit
   * - 67
     - The claim that the LEF stays the same is checked only for the outline and the signal pins. The
       supply pins and obstructions are never compared with release 1.0's.
     - minor
     - The views check compares the supply pins and obstructions with a table of release 1.0's LEF,
       exactly but for the router's wires between the core and the die edge, a difference that the
       integration notes list with its reason
     - ``make views-check`` (``scripts/lef_shapes.py``) and its bad inputs; run views-5

Release 2.1 recovers power and area on the release 2.0 die. Its plan (the
specification's section *Release 2.1, power and area recovery*) puts most
registers behind clock gates, which changes the clock structure, so it was
reviewed in the same way, with the requirements and the plan only. The
review worked through the enable timing at each gate at SS, hold and skew
through the gates at FF and in shift mode, the scan and four-state behaviour
of each gate, the reset of each gated group and the workload's activity. It
found three serious faults, all in the gating: supersets that miss loads, a
wrap count that shared the timestamp's gate, and gates that clock their
registers late. The fix and coverage columns describe the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 68
     - The plan's registered supersets for the list heads, deficits and credits (a VC that is
       eligible, gets a credit back, takes part in a move or appends, or a rollover) miss loads
       of the RTL. VC 4 sends a one-flit message with quantum 16 and empties, so its deficit of
       +15 must clear in the next cycle, in which it has no flit, no credit pulse, no move and no
       append. Its gate stays shut, the deficit keeps +15 while ``deficit_positive`` (not gated)
       falls, and with weight 255 the refill of its next message gives 270, which wraps the 9-bit
       deficit to -242. VC 2 holds entries 10, 11 and 12 and one idle credit, so after its grant
       it has no credit in the fetch cycle and is not eligible. Its second entry stays 11 and the
       next grant sends entry 11 twice. The first grant after reset is a refill grant to a head
       first flit with deficit 0, which the arbiter's ``eligible`` leaves out, so that flit
       spends no credit. Taken from the previous cycle instead, the same terms miss a VC that is
       refilled and granted in the cycle its flit first reaches the FIFO head.
     - serious
     - The superset gates (the enqueue's ``g_list`` gates for the list heads and second
       entries, ``u_arbiter.g_deficit`` and ``u_credit_mgr.g_count``) keep each register's own
       enable logic and hold multiplexer, so an enable wider than the load costs only power and
       never loses a load. Every other group is gated on its exact load condition, and its hold
       multiplexer is removed. Equivalence proves the gated netlist equal to release 2.0's RTL
       with ``scan_mode`` and ``scan_en`` at 0. Its bad input, the deficit gate without the
       emptied-VC term, is found not equivalent (``make eqcheck-release-2.0-bad``, exit 1).
     - ``make eqcheck-release-2.0``, equivalent on the whole design in 31.6 s in one run. Its
       run time varies, and one attempt was stopped after 6 minutes, so it is not in CI. The
       locked bench passes on the gated RTL at both grades (sign-off's bench check, 16 runs).
   * - 69
     - In the plan the 2-bit wrap count shares its entry's gate with the timestamp, length,
       first bit and kind. At a rollover every entry's gate opens for the wrap step, and with the
       hold multiplexers gone the other 18 bits take the FIFO head's flit. Entry 9 holds the
       first flit of a 16-flit VC 3 message of reserve kind when ``now`` is 4095 and a pool flit
       of VC 7 is written into entry 0. Entry 9 then reads as a one-flit continuation of pool
       kind stamped 4095, so the message is charged nothing, its credit goes back to the pool
       and its delay restarts. On the workload the kind of the bypassed entries still waiting to
       be freed is overwritten in the same way.
     - serious
     - The wrap counts have gates of their own, 16 gates of eight entries each, which open at a
       rollover or a write into the group. No wrap count shares a gate with a timestamp, so the
       case does not arise in the RTL as built.
     - ``make eqcheck-release-2.0`` (finding 68), and the locked bench, whose delay_wrap and
       workload runs pass on the gated RTL
   * - 70
     - A gate hung as a leaf driver does not keep the leaf latency. By the kit's Liberty at
       30 ps input slew, ICGx2_ASAP7_75t_R takes 73.4 ps at SS and 34.4 ps at FF into 15 fF, and
       89.5 ps (146 ps output slew) and 41.0 ps into 20 fF, which is the load of about 24
       register clock pins (0.448 fF each) and their wire. The BUFx8_ASAP7_75t_L leaf that it
       replaces takes 39.4 and 43.0 ps at SS, so the 5,784 gated registers and the 1,544 TX
       registers clock 34 to 46 ps late at SS (up to 59 ps against BUFx12f_ASAP7_75t_L). Every
       path from a gated register to an ungated one loses that at SS. The grant loop (+31.1 ps
       in run trial-1) runs from ``head_info`` (list-head gate) through eligibility and the
       grant into ``credit_ready`` and the round-robin pointer, which are not gated, and the
       ``phy_tx_flit`` outputs fall from +61.8 ps to about +16 to +28 ps against the +20 ps
       goal. The known risk asks for an early TX clock, and this makes it late. clk_link skew at
       SS rises from 27.3 ps (run signoff-20) to 61 to 86 ps against 80 ps, and clk_cfg
       insertion from 357.6 ps to 392 to 417 ps against 420 ps.
     - serious
     - The clock tree stage leaves the gates to the tree builder, which balances gated and free
       branches, and gives every gate the tree buffers' flavour and a size up
       (ICGx3_ASAP7_75t_L) and the clk_cfg divider the SLVT flavour. Gates hung as leaf drivers
       were tried and dropped (run cts-6: 82.3 ps of clk_link skew at SS).
     - Run cts-7: skew 51.4 ps and insertion 306.1 ps (clk_link) and 341.4 ps (clk_cfg) at SS,
       setup +23.9 ps; sign-off's clocks check and ``make check-targets`` in run signoff-21
   * - 71
     - Hold at FF and in shift mode through the gates. The RVT ICGx2 slows 2.18 times from FF
       to SS and the LVT BUFx8 leaf 1.69 times, so gated and ungated registers cannot match at
       both corners. Left unbalanced, gated registers are 15.6 ps late at FF. Balanced at SS,
       they are about 12 ps early at FF. Every short path and every chain hop from the earlier
       side to the later side loses 12 to 16 ps against release 2.0's +9.7 and +9.8 ps and the
       flow's 10 ps margin. The plan names this same cause for the 813 scan-class buffers around
       the TX trees, and it would now reach 69% of the register clock pins. One example is
       ``head_flit`` into ``bypass_first``, with 89 buffers on SI and the 1,209-buffer chain on
       D that also feeds the queue macros. Moving the queue macros' clocks cannot remove that
       chain while ``bypass_first`` clocks late.
     - moderate
     - The same change: in the tree buffers' flavour a gate slows from FF to SS by about the
       leaves' factor. The flow pads what remains, misses only and on sign-off's parasitics (run
       sta-1).
     - Sign-off's slack check at FF in both modes: +10.023 ps in run cts-7's development build,
       and run signoff-21; hold buffers 4.98% of standard-cell area
   * - 72
     - SE tied to ``scan_mode`` also opens every gate in capture. With the hold multiplexers
       gone, a load condition lives only at a gate's ENA pin. A stuck-at-1 on entry 5's enable
       passes every scan pattern and in function rewrites entry 5 at every edge, where release
       2.0 had that condition in the D cone that capture tests. For a superset gate, which keeps
       its multiplexer, an inverted SE pin is equivalent at the ports and the prover cannot see
       through the kit's gate. That is mutant-all-8 of the TX gate in release 2.0, and the plan
       makes it possible at 80 more gates.
     - moderate
     - None. Release 2.0's gates already tie SE to ``scan_mode``. The project has no ATPG, and
       in capture the gated registers load in every cycle, so their data paths are still
       exercised. The enable logic is covered in function by the bench and by the equivalence
       proof of finding 68.
     - the locked bench and ``make eqcheck-release-2.0``. The surviving SE mutant is listed in
       the pending list.
   * - 73
     - The goal of +10 ps hold in sign-off (+9.7 and +9.8 ps in release 2.0) and measure (e),
       which sets the flow's parasitics so that its hold is never optimistic, are priced at no
       cells or power. Run signoff-20 records that a repair on sign-off's parasitics added about
       990 hold buffers a mode (6.04% to 6.91% of standard-cell area) for the 0.3 ps. That is up
       to about 1,980 buffers, 161 um2 and 0.80 mW, more than the 1,300 that (d) removes.
       Measure (c) checks its moves with the flow's timer, which reads that path 1.2 ps high
       until (e) is in.
     - moderate
     - Fixed at the cause, with no margin added. The ECO sessions time on sign-off's
       extraction, with gate inputs switching one at a time, and pad only the ends that miss.
       The Vt recovery stage times on the same parasitics.
     - run sta-1 on the release 2.0 layout: sign-off's hold at FF is +10.079 ps (trial so_eco1)
       and +10.224 ps (trial so_scan1) in both modes, with hold buffers at 5.14% and 4.95% of
       standard-cell area. Run recover-1 leaves hold unchanged.
   * - 74
     - The hold-buffer arithmetic leaves 403 um2 on 8,066 um2. Taking the 106 um2 out leaves
       7,960 um2, and 403 um2 of that is 5.06%. The 1.0 ns power limit rounds 0.9 x 26.047 =
       23.4423 mW up to 23.443 mW, so 144.837 mW is looser than 144.836 mW.
     - minor
     - Accepted for the hold buffers, which must come to at most 397.7 um2 on about 7,960 um2.
       The 1.0 ns power goal stays at 144.837 mW as the sign-off configuration rounds it,
       because run signoff-20's unrounded figures give 121.3943 + 0.9 x 26.0475 = 144.8370 mW.
     - the record of the release 2.1 run
   * - 75
     - The offsets of (d) cannot pass the project's skew schedule. The fabric input cluster and
       the FIFO macros' write clocks move early for hold, but the schedule keeps an offset only
       when the block's worst setup at SS rises. That is ``phy_credit`` on clk_link at
       +35.1 ps, which no clk_fab offset touches, so the trial is dropped and
       ``make skew-schedule`` fails on an offset that the settings hold but whose trial fails.
     - moderate
     - Not built. No clock offset is used for hold.
     - The skew schedule of release 2.1 holds its own layout's baseline, timed by sign-off's
       slack check; the one offset trial (the credit input one BUFx2 later, run off-1) ran on an
       earlier tree and was dropped (*Trevally-VCS skew schedule*, run cts-7).
   * - 76
     - The chains are stitched in the placement stage, before the tree builder forms the leaf
       clusters, so no leaf-cluster order exists to stitch by. A DLLx1 lockup latch in a chain
       also stops the project's tracer, which follows only a scan flop's QN to its SI and
       single-input buffers and inverters. ``make scan-shift`` then reports the chain as
       reaching the latch rather than ``scan_in`` and fails, and the chain check of the placed
       design follows buffers alone as well.
     - moderate
     - Not built as planned. The chains are stitched after the first placement, each half of a
       chain's strip in three columns (``flow/scan_stitch.tcl``), with no lockup latches.
     - run sta-1, trial so_scan1: the hops that cross between clusters fell from 5,211 to 3,617
       of about 10,500, and the hold buffers on scan hops from 1,561 to 616. ``make
       scan-shift`` passes on the gated placement (8 chains, 10,543 flops).
   * - 77
     - The cost model of (a) is left out of the gate counts and of (b). Groups above about 24
       registers a gate are cloned: the reallocation state's 4 gates become about 22, the region
       map's 1 becomes 6, and each list-head gate of about 59 registers becomes 3. That is about
       55 gates more at 4.5 uW each. (b) counts the 15 buffers above the TX leaves (0.179 mW)
       but not 66 more gates (0.086 mW) or its 69 new loads on the main tree's leaf nets, which
       (a) prices at 3.236 uW each (0.223 mW). At those units (b) costs about 0.13 mW, and (a)
       saves about 0.25 mW less.
     - minor
     - The power measured on the gates as built, in the release run, takes the place of the
       estimates.
     - Sign-off's power check in run signoff-21, broken down by the power breakdown's clock
       gating section (gates, buffers behind them, gated and free registers)
   * - 78
     - The superset gates are taken to be open in every cycle because all 16 VCs are served,
       but each gate serves one VC. On the workload every flit bypasses (only entries 0 to 2 are
       used), so a VC has a flit in about 1 cycle of 16 and a credit pulse in about 1 of 16. A
       corrected superset is then open about 1 cycle in 8. At the plan's unit costs, deficits
       save about 0.16 mW, credits 0.27 mW and list heads about 1.4 mW, where the plan gives
       -0.05, -0.11 and 0.18 mW.
     - minor
     - The power measured on the superset gates as built, in the release run, takes the place of
       the estimates.
     - Sign-off's power check in run signoff-21, with each gate group's workload activity from
       the power breakdown
   * - 79
     - Several enables break the rule of a register or at most four cells from registers. The
       reallocation snapshot's start is a 16-bit decrement and compare of the epoch timer. The
       RESERVE write's gate has the refusal (a 16-way select, a 9-bit subtract and add, a
       compare). ``next_entry`` selects one of 16 tails and compares 7 bits, and the TX gates'
       ``bypass_grant`` comes from the grant. Their timing is not at risk, because at SS an
       enable at the gate has about 650 ps at 909 ps and 740 ps at 1.0 ns. That is the period,
       less the uncertainty, 26.4 ps of clock OCV, a 43 ps leaf, about 65 ps of the ICGx2's
       enable setup and 97 ps of clock to output. The rule as written is still not met.
     - minor
     - The rule of four cells is dropped. The enables as built and their depth are listed in
       the specification's section *Release 2.1, power and area recovery* (*Gates as built*),
       and each is timed at the gate at SS instead.
     - sign-off's slack check at SS, which times all 430 enables: worst +24.2 ps at 909 ps
       (``u_credit_mgr.u_gate_control``, from the clk_cfg reset synchronizer) and hold +58.7 ps
       at FF in run cts-7's development build; run signoff-21
   * - 80
     - Three mutants of release 2.1's draw pass every run. Bit 2 of entry 84's timestamp stuck
       at 1 changes only a delay read after the entry reaches the head from its own flops, and
       delay_wrap reads those entries only at saturation. An entry's wrap count that is not
       cleared when the entry is written shows only as a saturated delay of such an entry after
       a rollover. VC 8's head taken as a first flit at every flit charges each flit its
       message's length, and the workload asks only a quarter of an equal share of each VC.
     - moderate
     - Three runs written from the specification, with no change to the design or the draw:
       every entry's exact head delay with each timestamp bit at 0 and at 1, every entry
       reused after two rollovers with its exact delay, and the shares of all 16 VCs with
       messages of 1 to 16 flits. They stand in a second bench entry of each configuration (the H
       die's on its copy of the bench), because ``design.json`` holds twelve runs, the most
       that sign-off takes.
     - entry_delay, entry_reuse and message_shares, each seen to fail on its mutant planted in
       a copy of the RTL. Sign-off's mutant check catches 29 of 30 and 20 of 20 at both grades
       (run tb-1), and 29 of 30 and 20 of 20 on the H die's configuration at 909 ps, whose
       draw with the renamed top leaves the same survivor. A release run counts only
       ``design.json``'s runs, where the three survive.

Release 3.0 adds the H die, a second layout of release 2.1's netlist whose long edges face north
and south. Its plan (the specification's section *The H die (release 3.0)* and the integration
notes' section *Release 3.0, the H die*) was reviewed with the requirements and the plan only. The
review worked through the macro rows and channels against the core width, the pins of the long
edges against their tracks, taps in the channels, the 576-bit buses across the central band, the
read address across the queue row, the clock trees at FF and in shift mode, IR drop with the
macros in rows and the mirrored placement. It found one serious fault, in the placement that the
plan gave the grant loop.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 81
     - The risk table leaves out the grant loop (eligibility flags, pick, idle-credit update and
       back), the design's tightest path, which had +31.1 ps in run trial-1. With the idle-credit
       counters in channel E's upper rows and the arbiter at the top of the central band, the
       loop crosses the band's edge twice and gains 30 to 48 um of wire, 15 to 48 ps at 0.48 to
       1.0 ps/um, against the 11 ps that the +20 ps setup goal leaves.
     - serious
     - No region is set: the placer keeps the counters and their flags with the arbiter under
       channel E, and the grant loop is reported at SS at 909 ps on every trial of the H die.
     - The global-route trials of the H die's floorplan runs (grant loop +26.8 and +49.3 ps on
       two placements with slice 8 in the middle that differ in one pin, run h-fp-2); sign-off's
       slack check at SS in run h-fp-5 (worst setup +23.1 ps at 909 ps)
   * - 82
     - The hold-buffer goal of at most 5.0% leaves about 18 buffers over run signoff-21's 4.98%.
       The H die cuts the wire from each fabric input pin to its register from at least 11.6 um
       to 3 to 7 um, and in that class 1 ps less hold at FF costs about 36 buffers. The plan
       estimates only the FIFO-head class.
     - moderate
     - The share is measured at every clock-tree run of the H die and the buffers are traced by
       path. The cause found was the scan hops between leaf clusters, not the fabric inputs, and
       the chains now run in tiles of about one cluster with each clock gate's registers together.
     - Runs h-floorplan-1 (5.64%, over the goal) and h-hold-1 (4.57% at both grades, five
       attempts with their figures); the H die's check-targets holds the 5.0% goal
   * - 83
     - Pins spaced 0.135 um apart on alternating layers are mostly off their tracks (M5 at
       0.012 + 0.048k um, M7 at 0.016 + 0.064k um). Snapped to the tracks, M5 and M7 pins of
       neighbouring bits fall 0.084 to 0.092 um apart, below the plan's 0.096 um.
     - moderate
     - The pin plan's generator puts every pin centre on its layer's track, at least 0.240 um
       apart on M5 and 0.256 um on M7, and drops the rule across layers, which the kit does
       not have.
     - The floorplan check, which holds every signal pin on its layer's tracks and fails on
       ``clk_link`` moved half a track; ``make DIE=h check-pins``
   * - 84
     - The plan places the queue row "on the site grid" at core y 76.992, but 76.992 / 0.054
       is not whole. The place works only because die y 79.152 is 1,649 M4 tracks of
       0.048 um, and a script that snapped to sites would put every macro pin 0.006 or
       0.012 um off its track.
     - minor
     - The plan states the rule as a die y that is a multiple of 0.048 um for both rows.
     - Detailed route with no violation at the macro pins in run h-fp-5; the rule itself has
       no check of its own
   * - 85
     - The specification gives the H die's IR estimate as 2.10% and the integration notes as
       2.05%.
     - minor
     - Both give 2.10% (14.7 mV of 700 mV).
     - Sign-off's IR check: 2.09% in run h-fp-5
   * - 86
     - The die is 1.597:1, since the height was rounded up to 410 rows and the width to
       3,322 sites without redoing the width. A core of 3,328 sites gives 1.600:1 and
       21,167 um2.
     - minor
     - Not changed. The outline was routed and signed off before the finding, and 1.597:1
       rounds to the required 1.6:1. The specification gives the ratio as built.
     - The floorplan check of the outline
   * - 87
     - The integration notes ask only for the die's corner on the 0.054 um site grid. The
       block's M5 and M7 pin tracks meet the chip's only at multiples of 0.432 and 1.728 um,
       and its M4 and M6 tracks at 4.32 and 8.64 um.
     - minor
     - The integration notes state these grids and that the chip reaches the pins off its
       tracks elsewhere.
     - No check; no chip places the H die yet

Release 3.0 also changes how the resets reach the logic. Each reset has a port copy, which clears
the synchronizers and the port handshake registers with the pin, and a logic copy, which reaches
every other register at a clock edge. ``phy_tx_flit`` and ``phy_tx_vc`` hold through a link reset,
and a fabric credit is held from the edge that ends its pulse's cycle. The change (the
specification's and the interface's sections *Resets*) was reviewed with the requirements and the
plan only. The review worked resets at every phase of each clock through the plan, edge by edge,
with resets meeting each other, clk_cfg stopping and restarting, near-miss block resets, a
fabric reset with a pulse in flight, a link reset in back-to-back traffic, power-up and scan mode.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 29 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 88
     - After power-up with no flit, ``phy_tx_flit`` and ``phy_tx_vc`` stay unknown, while the
       specification's four-state bench asks for every output known.
     - major
     - The four-state bench holds the control outputs to be known, as the requirements ask.
       ``phy_tx_flit`` and ``phy_tx_vc`` carry data only with ``phy_tx_valid``, and the
       interface says that they are unknown until the first flit.
     - ``make fourstate`` at both grades, in each die's own checks
   * - 89
     - An output that falls with its pin can fall inside the partner's sampling window of N1
       (650 ps for the PHY, 450 ps for the fabric, 1.0 ns for AXI). The partner may then take
       a transfer that the block counts as not made, and the plan does not say what the partner
       must do.
     - major
     - The interface's section *Resets* gives the partner's rule: it is reset by the same pin
       and treats that cycle's transfer as not made.
     - No run: the benches are zero-delay, and no partner model has output delays
   * - 90
     - Nothing in the plan stops logic from reading a port register or the port copy. Credit
       counts fed from the credit output registers would leak a credit at every fabric reset
       that cuts a pulse, and a fall near an edge would load a mix of old and new bits.
     - major
     - The RTL counts each pulse from an internal twin of its output register on the logic
       copy, and STATUS[4] takes the logic copy, which the interface now says. The port copy
       feeds only the synchronizers, the port registers and the TX register's clock gate.
     - fab_credit_edge and reset_fab, whose credit counts must close exactly after each
       fabric reset; no check flags a new load of the port copy
   * - 91
     - The TX register's gate is listed with ``read_valid`` alone, which still loads a flit at
       N1. Taking the port copy instead makes the gate's enable asynchronous.
     - minor
     - The specification's gate table names the port copy. The gate is one cell
       (``u_tx_format.u_gate_tx``, not cloned in run mend-1), so a fall within its latch's
       setup window loads all bits or none, or clips the gated clock, which the known issues
       list.
     - reset_tx_hold
   * - 92
     - A metastable fall of the logic copy moves the logic's edges but not the port outputs,
       so a link reset can lose one more flit than LOST counts.
     - minor
     - The interface says so in its section *Resets*, and the known issues list it.
     - No run: the simulations do not model metastability
   * - 93
     - The specification gave the first clk_link edge after rst_cfg_n falls for the settings
       that the link domain copies, and the interface the second.
     - minor
     - The selects switch at the first edge and the link domain's copy holds the reset values
       from the second, which both documents now say.
     - axi (rst_cfg_n alone in traffic); no run checks that edge exactly
   * - 94
     - A link reset's LOST count and the start of a block reset fall on one edge, and the plan
       does not say which wins.
     - minor
     - The block clear holds LOST at 0 from the edge after the count, so LOST reads 0 after
       every block reset, as the register table now says.
     - reset_block, which reads every register back after its block resets
   * - 95
     - "The fabric domain is open" is not defined. With rst_fab_n released long before
       rst_link_n, a flit could be taken as open and set ERR_CREDIT.
     - minor
     - The interface's section *Fabric port* defines it: the fabric logic runs and its side of
       a block reset does not see the request.
     - No run offers a flit between the fabric's release and the drop of the request
