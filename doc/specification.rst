Trevally-VCS specification
==========================

Design
------

Trevally-VCS is the transmit virtual-channel scheduler of one CPU-to-GPU
package link bridge. It takes 512-bit flits with a 32-bit header from the CPU
fabric on ``clk_fab``, queues them by virtual channel (VC) on ``clk_link``, and
sends one flit per link cycle to the PHY adapter whenever the GPU has credits
for it. At 1.0 GHz that is 512 Gb/s, the rate of one 16-lane, 32 Gb/s link.
Release 2.0 adds a 1.1 GHz speed grade (563 Gb/s, lanes at 35.2 Gb/s) on a
new die that also serves the 1.0 GHz grade; its plan is in section
Release 2.0, the 1.1 GHz speed grade. Release 2.1 takes power and cells
out of that die with the same outline, pins and function (section
Release 2.1, power and area recovery).

The block is flat, with the top module ``trevally_vcs``, about 50,000 placed
cells (an estimate until the first synthesis) and 18 register-file macros. It
is implemented in ASAP7 and timed at the SS corner (0.63 V, 100 C) and the FF
corner (0.77 V, 0 C). The number of VCs is the parameter ``NUM_VC``, planned
at 16 and accepted from 12 to 16. Sixteen VCs are eight traffic classes, each
with a request and a response VC.

Every port, register and observable rule is specified in *Trevally-VCS
interface*. This document explains how the block works and why, and derives
its floorplan, clocking and budgets.

Data flow
---------

Flits move from west to east. Every unit is its own module with the prefix
``trv_``.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Clock
     - Function
   * - fabric input
     - clk_fab
     - Registers ``fab_flit``, ``fab_hdr`` and ``fab_valid`` at the pins,
       checks the flit against the credits the fabric holds and writes it into
       the ingress FIFO. Keeps the fabric credit counts and sends credit
       pulses.
   * - ingress FIFO
     - clk_fab write, clk_link read
     - 64 flits in nine 64x64 two-clock macros. Gray-coded pointers cross
       through two-flop synchronizers.
   * - enqueue
     - clk_link
     - Prefetches the FIFO head, decodes its VC, takes an entry from the free
       list and writes flit and header into the queue buffer. Keeps the
       per-entry state in flops and decides the empty-queue bypass.
   * - queue buffer
     - clk_link
     - 128 entries in nine 128x64 macros, used by all VCs through a free
       list and one linked list per VC.
   * - arbiter
     - clk_link
     - Deficit-weighted round robin over NUM_VC VCs, one grant per cycle.
   * - credit manager
     - clk_link
     - Idle and in-flight GPU credits per VC, the round-trip estimate, the
       queueing delay and the reallocation of idle credits.
   * - TX formatter
     - clk_link
     - The bypass mux and the TX register that drives ``phy_tx_*``.
   * - config
     - clk_cfg
     - AXI4-Lite slave with weights, reserve sizes, reallocation settings and
       status.
   * - wrappers
     -
     - ``trv_ram_64x576`` and ``trv_ram_128x576`` for the macros,
       ``trv_clock_gate``, ``trv_sync``, ``trv_reset_sync`` and
       ``trv_clock_div`` for clk_cfg and its scan mux.

As an example, take a single-flit request on VC 5 when the block is idle. The
fabric holds a FIFO-slot credit and a reserve credit of VC 5. It presents the
flit, which is written into the FIFO one clk_fab cycle later. The write
pointer crosses to clk_link through its synchronizer, the enqueue reads the
FIFO head, and because VC 5 has no queued flit the flit waits in the enqueue
stage as a bypass candidate. The arbiter grants it, the flit passes the two
bypass registers into the TX register and appears on ``phy_tx_flit`` with
``phy_tx_vc`` = 5 three cycles after the grant. The flit is also written
into a queue entry, because the queue write never waits on the grant, and
that entry is freed two cycles after the grant. The FIFO slot is returned to
the fabric through the read pointer and the reserve credit through the VC's
return count.

The ingress FIFO follows the Gray-coded pointer scheme with two-stage
synchronizers described in *Multi-Asynchronous Clock Design of FPGA*, section
Asynchronous FIFO design.

Header format
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - VC
     - Virtual channel. [3:1] is the class and [0] is set for a response, so
       VC 2c is the request VC and 2c+1 the response VC of class c.
   * - [7:4]
     - length
     - Message length in flits less one (1 to 16 flits). Only a first flit's
       length is used.
   * - [8]
     - first
     - Set on the first flit of a message.
   * - [9]
     - credit kind
     - 0 spends a reserve credit of the flit's VC, 1 a pool credit.
   * - [31:10]
     - reserved
     - Stored with the flit in the queue and not sent to the PHY.

The PHY adapter receives the 512 data bits and the VC. A message's first flit
and length are needed only inside the block, where the arbiter charges a
message when its first flit is granted. Because of the start bit, the block
keeps no count of the position inside a message, so a message cut by a reset
cannot misframe the messages after it.

Fabric credits
--------------

The fabric may send a flit only while it holds two credits: one FIFO slot and
one queue entry. The queue entry is either a reserve credit of the flit's VC
or a credit of the common pool, and the header's bit 9 says which one the
flit spends. Every flit in the FIFO therefore owns a queue entry, so the
enqueue never stalls and no VC can block another at the FIFO head.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Kind
     - Port
     - Capacity after a block reset
   * - FIFO slot
     - ``fab_credit``
     - 64
   * - reserve of VC v
     - ``fab_vc_credit[v]``
     - RESERVE[v] of the active map (4 at reset)
   * - pool
     - ``fab_pool_credit``
     - 128 less the sum of the active reserves (64 at reset)

Reserve and pool are credit accounting only. Any free entry can hold a flit
of any VC, and the free list hands out entries without regard to kind. When an
entry is freed, the credit goes back to the kind that the flit spent.

For each kind the fabric side keeps two counts: owed (credits still to be
sent) and held (credits sent that no arriving flit has spent yet). A pulse
goes out in every cycle where owed is not zero, one per kind, so up to 18
pulses can leave in one cycle. Its credit leaves owed at the edge that
launches the pulse and joins held at the edge that ends the pulse's cycle,
as the fabric counts it, so a flit sampled at the launch edge cannot spend
it. A freed FIFO slot or queue entry adds one to
owed. A FIFO slot is freed when the link side issues the macro read of that
slot, and it comes back through the FIFO's synchronized read pointer. A flit
reaches the FIFO head about five link cycles after its FIFO write. Queue
entries come back through an 8-bit Gray-coded count per reserve VC and one for
the pool. The counts are kept on clk_link, step at most once per link cycle
because one entry at most is freed per cycle, and are synchronized into
clk_fab, where the change since the previous cycle is added to owed.

We added the pool after we found that fixed per-VC regions cap a single busy
VC. With 16 VCs in 128 entries a fixed region holds 8 flits, and the loop
from a freed entry through the fabric back to a new flit at the arbiter takes
about 11 link cycles, so one VC alone was held near 700 flits per 1000
cycles. With the pool, a busy VC can use its reserve and the whole pool (68
entries at the reset values), which covers the loop many times over. The
reserves keep the deadlock protection of per-VC credits: a VC without GPU
credits can fill the pool, but every other VC still has its reserve. For that
reason every VC in use needs a reserve of at least one entry.

Queue buffer, free list and bypass
----------------------------------

The 128 entries are managed by a free-list bitmap (lowest free index first)
and one linked list per VC, with a next pointer per entry. Each entry also
keeps, in flops, the header's first bit and length, the credit kind, a 12-bit
enqueue timestamp and a 2-bit wrap count. The macros hold the flit and the
full header. The VC sent to the PHY is read back from the stored header in the
ninth macro, and the other header bits read back are not used.

The enqueue takes the FIFO head in every cycle in which there is one and
writes it into the lowest free entry, so the enqueue never waits. A flit
written at the end of cycle w is seen by the arbiter from cycle w+1.

When an entry is granted in cycle g, the macros sample its read address at
the end of g+1. The free stage runs in g+2. It returns the entry to the free
list and sends its credit toward the fabric through the return count of the
kind that the flit spent. The entry can be allocated again from g+3, so no
address is written on the edge that reads it. The macro model in the
testbench flags a read and a write of one address on one edge.

The bypass candidate is the flit in the enqueue stage whose VC queue is empty
at the start of the cycle. If the arbiter grants it in that cycle, it passes
two bypass registers and reaches the TX register in the same cycle as a
queued flit granted in the same cycle would. Otherwise it is appended to its
VC's list at the end of the cycle. The flit is written into its entry in
either case, because the queue write never waits on the grant, and the entry
of a bypassed flit goes through the same free stage as any other. The TX
register takes one flit a cycle in grant order, and a VC's flits stay in
order because a bypass needs an empty queue.

Arbiter
-------

The arbiter is a deficit-weighted round robin over the VCs that makes one
grant per cycle. Its deficits are counted in flits, and each VC's quantum is
its weight (WEIGHT[v], at least 16 flits, the longest message). Granting a
message's first flit charges the message's whole length, and the other flits
of the message cost nothing. A VC has a flit when it has a queued flit or a
bypass candidate. It is eligible when it has a flit, an idle GPU credit, and
either a positive deficit or a head flit that is not a first flit. Among
eligible VCs the search starts after the last granted VC.

A refill happens in a cycle in which no VC that has a flit and an idle credit
holds a positive deficit. Every such VC then adds its quantum and becomes
eligible, and the grant of that cycle is made from the refilled values. A new
round therefore costs no idle cycle and never waits on a VC without credits.
A refill reaches only VCs whose deficit is zero or below, so a deficit never
passes its quantum and needs no clamp.

A deficit may go negative. It is at least 1 before a charge and a charge is
at most 16, so it never falls below -15, and a quantum of at least 16 lifts it
above zero in one refill. Deficits therefore stay between -15 and 255. A
positive deficit is cleared at the end of every cycle in which the VC has no
flit, which at the ports is the same as clearing it when the queue empties.
A negative deficit is kept and repaid by later refills, because clearing it
would let a VC that empties after every message send more than its weight.

The loop from one grant through the deficit and credit update to the next
grant closes in one cycle. To keep it to one cycle, every eligibility input
is a register that already accounts for the grant made in the current cycle.
Occupancy and idle credits keep at-least-one and at-least-two flags, so a VC
can be granted in back-to-back cycles, and the arbiter never waits on a macro
read. The quantum is a clk_link copy of WEIGHT[v], so a new weight is used
from one link cycle after the register takes it, at the VC's next refill.

Credit manager
--------------

The credit manager keeps, per VC, the idle credits (GPU buffer space the
bridge may use) and the in-flight credits (flits sent whose credit has not
come back). A grant moves one credit from idle to in flight. A pulse on
``phy_credit[v]`` is a return when VC v has a credit in flight at the start of
the update, before that update's grant, and then moves one credit from in
flight to idle. Otherwise it is an advertisement, which adds a new idle
credit and one to the advertised total (ADV). One credit is one flit of the
GPU's receive buffer, which all VCs use together. Over all VCs, idle plus
in-flight credits always equal ADV, and an assertion checks this every cycle.

The per-VC counts are 8 bits. A pulse on a VC whose idle count is 255 is
dropped and sets CREDIT_OVF, which a link reset clears and, from release 1.1,
also a write of 1 (see *Clearing the error bits*). ADV is counted in
13 bits and reads as 511 once it passes 511. Bits of ``phy_credit`` at or above
NUM_VC are ignored. A pulse at the port in cycle c counts when the link
domain's synchronized reset is released in cycle c+1.

Reallocation moves idle credits, never in-flight ones, from a VC that waits
little to one that waits long. At every epoch tick (every EPOCH link cycles,
with an EPOCH of 1 run as 2) the credit manager takes a snapshot of the
queueing delays and of which VCs hold more idle credits than FLOOR. It weights
each delay by its class's request or response ratio (RATIO[c], in quarter
units, so a class can favour its responses). The receiver is the VC with the
largest weighted delay, which must be above zero. The donor is the VC with the
smallest weighted delay among those that were above the floor in the
snapshot, and a move is made only when the donor's weighted delay is below
the receiver's. The choice takes four cycles, the donor's spare count is
prepared in the next one, and the move is applied 5 cycles after the tick,
together with that cycle's grant and returns.

The spare count is the donor's idle credits at the start of the apply cycle
less FLOOR, and one less again when the donor is granted in the apply cycle.
The amount is the spare count shifted right by GAIN, at least one, and no move
is made when the spare count is below one. The cap for the grant keeps the
grant and the move from spending the same credit and keeps the donor at its
floor. FLOOR is at least 1, so a donor would not go negative even without the
cap, but it could drop below its floor. CONTROL[0] gates both the tick and
the move. The exact rules are in *Trevally-VCS interface*, section Credit
accounting and reallocation.

The queueing delay of a VC is the age of its head queued flit, and 0 when it
has no queued flit. Ages come from a 12-bit free-running timestamp counter and
each entry's 2-bit wrap count. An entry's timestamp is the counter value in
the cycle in which the flit is written, so the age is 1 in the first cycle in
which the flit is visible to the arbiter. The wrap count is the number of
counter rollovers after the write edge, saturating at 3. The delay saturates
at 4,095 cycles, so a flit that waited 4,100 cycles does not read as 4 and
cost its VC credits.

The round-trip estimate follows one flit at a time. A sample opens when a
flit is on ``phy_tx`` and no sample is open, and it closes at the first pulse
on ``phy_credit`` of that flit's VC from the flit's own cycle on, even a
pulse that is dropped. The sample is the number of cycles from the flit at
the port to the credit at the port, saturating at 4,095. The estimate is an
exponentially weighted average with a weight of 1/8. It is shown in the RTT
register and is not used by the scheduling.

CONTROL[0], EPOCH, GAIN, FLOOR and RATIO each reach the credit manager through
one clk_link register, so a change takes effect one link cycle after the
configuration register takes it.

Link pipeline and credit-to-flit bound
--------------------------------------

One row per clk_link cycle, counted from a credit return at the port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - c
     - ``phy_credit[v]`` is high at the pin and is taken into the credit input
       register at the end of c
   * - c+1
     - idle-credit counters and the arbiter's eligibility flags update
   * - c+2
     - the arbiter picks, and the grant register (VC, entry, bypass) is
       written at the end of c+2
   * - c+3
     - the queue read address comes from the grant register, and the macros
       sample it at the end of c+3
   * - c+4
     - read data, about 240 ps after the edge with the derate, passes the
       bypass mux into the TX register, and the free stage returns the entry
   * - c+5
     - the flit is on ``phy_tx_flit``, ``phy_tx_vc`` and ``phy_tx_valid``

The bound is counted port to port, and both end cycles count. If
``phy_credit[v]`` is high in cycle c and that credit is the one that lets VC v
send, the flit it releases is on ``phy_tx_*`` in cycle c+5, which makes 6 link
cycles (c to c+5). This holds when VC v has a flit that is queued by the end
of cycle c+1 (or is its bypass candidate in cycle c+2), its deficit allows the
grant, and no other VC is granted in c+2. The requirement allows at most 6
link cycles, so no cycle is spare. A read-data register after the queue
macros would make the bound 7 cycles and is therefore not allowed, and the
read data must pass the bypass mux into the TX register within c+4. The
testbench's credit run measures 6. The GPU sizes its receive buffer on this
figure.

Throughput figure
-----------------

The target is one flit per link cycle whenever credits allow. The testbench's
workload run prints ``FIGURE tx_flits_per_kcycle N``, where N is the number
of cycles with ``phy_tx_valid`` high per 1000 link cycles, rounded down, over
a window of at least 20,000 consecutive saturated link cycles. A cycle is
saturated when the fabric offers a flit in every clk_fab cycle in which it
holds credits and the GPU returns every credit, with more credits advertised
than the round trip uses. The run uses clk_fab at 1.1 GHz, all VCs, and
messages of 1 to 16 flits, with clk_link at 1.1 GHz in sign-off's bench and at
1.0 GHz in ``make bench-1000`` and the 1.0 GHz grade's sign-off. The goal is
1000, and the workload run reports 1000 at both. In the 1.1 GHz grade both
clocks run at 909 ps, and the figure of 1000 needs clk_fab at least as fast as
clk_link.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Clock
     - Source
     - Period
     - Contents
   * - clk_link
     - port, from the PHY adapter
     - 1.000 ns (0.909 ns in the 1.1 GHz grade)
     - FIFO read side, enqueue, queue, arbiter, credit manager, TX
   * - clk_cfg
     - divide-by-two register on clk_link
     - 2.000 ns (1.818 ns)
     - AXI slave and registers
   * - clk_cfg_out
     - clk_cfg forwarded to its port
     - 2.000 ns (1.818 ns)
     - nothing inside
   * - clk_fab
     - port, from the CPU fabric
     - 0.909 ns
     - fabric input, credit counts, FIFO write side

clk_fab runs from 0.8 to 1.1 GHz under the CPU's DVFS and is timed at
1.1 GHz. It is asynchronous to the other clocks, so only the FIFO pointers,
the credit return counts, the block-reset handshake, the resets, the
quasi-static reserve map, the sticky error bits and, from release 1.1, their
clear handshake cross. clk_cfg is
synchronous to clk_link, and paths between them are timed as ordinary paths.
The link domain reads configuration registers directly, and a pulse from the
link domain to clk_cfg is held for two link cycles. Setup uncertainty is 3% of
each period, hold uncertainty 8 ps, and the timing carries 5% OCV. The
constraints set the link period once, for the speed grade, and derive clk_cfg,
the uncertainties and the crossing bounds from it. Crossings are bounded by
the shorter of the clk_link and clk_fab periods, 909 ps in both grades. In the
1.1 GHz grade clk_link and clk_fab can run at the same frequency.

The AXI ports are timed against ``clk_cfg_out`` at its pin, because the AXI
master runs on the forwarded clock. The divider keeps running through any
single reset and stops low while the link domain sees both its own reset and
the fabric reset, which is the start of a block reset. The configuration
registers and the AXI master are not in reset then, so the stop must not
shorten a phase. The divider register therefore has no clear. A synchronous
stop holds its next state low, and every high and low phase of clk_cfg and
``clk_cfg_out`` lasts at least one clk_link period, also while the clock stops
and restarts.

The stop is taken from the logic copies of the two resets in the link
domain. They change at clk_link edges but can be metastable in the cycle
after a pin falls, so their overlap passes a two-flop synchronizer on clk_link
before it reaches the divider, because a metastable divider register would put
a runt pulse on the clock. The synchronizer delays the stop and its end by two
clk_link cycles each, and *Trevally-VCS interface*, section Resets, gives the
edges at the pin. A high phase in progress ends at its normal edge, and at
release the divider restarts with a full high phase. Each copy asserts at the
first clk_link edge after its pin falls and releases at the second edge after
it rises, so resets up to about one link cycle apart count as overlapping.
For example, when both pins fall 0.3 ns into a clk_cfg high phase, clk_cfg
falls at the end of that phase, has one more whole high phase, and stays low
from the third clk_link edge after the fall.

In shift mode (``scan_mode`` and ``scan_en`` high) clk_link and clk_fab run at
200 MHz, clk_cfg takes clk_link through the divider's scan mux, the reset
synchronizers are bypassed by their pins and the clock gates are open.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer of its own clock. The two stages
have an asynchronous clear and are not scanned, and the second stage is the
reset's port copy. The registers that drive each port's handshake outputs
(``phy_tx_valid``, the AXI readies, valids and responses, and the fabric
credit pulses) clear asynchronously from the port copy, so a port stops as
soon as its pin falls, and no logic stands between them and their pins. They
are not on the scan chains.

Every other register takes the reset from the logic copy, a synchronizer of
its own whose first stage clears with the pin and whose second stage has no
clear, so that each first stage feeds one register. The logic copy falls at
the first edge after the pin falls (the second with metastability) and rises
with the port copy, so a register that keeps state through the reset and reads
the reset as data sees it change only at a clock edge. Most registers use it
as a synchronous reset, because the kit's scan flops have no asynchronous
reset. They take the reset at the second edge after the fall, see it at the
first two edges after the pin rises and run from the third (the fourth when
the release meets the first stage's setup window). Six registers of the AXI
slave and its clear handshake (``write_execute``, ``read_select``,
``clear_pending``, ``clear_request``, ``clear_sent`` and ``overflow_clear``)
clear asynchronously from the logic copy instead, at the edge at which it
falls.

clk_cfg stops during a block reset, so its logic copy is a register on
clk_link that samples the port copy. It falls at the first clk_link edge after
the pin falls, whether or not clk_cfg runs, and the clk_cfg registers take the
reset at the first clk_cfg edge after it. It rises at the clk_link edge
between E2 and E3 of clk_cfg, so the domain runs from E3.

The synchronized copies of signals that cross between domains are not reset.
They follow their cleared sources, and each side holds its own state cleared
until they have settled.

The block reset is rst_link_n and rst_fab_n together. Only it clears the
state that both sides use: the FIFO pointers and their synchronized
copies, the free list and linked lists, the enqueue stage, the credit return
counts and the fabric credit counts. Clearing a Gray pointer while the other
side reads it would make several bits change at once, so no single-domain
reset touches these.

.. list-table::
   :header-rows: 1
   :widths: 14 32 32 22

   * - Reset
     - Clears
     - Keeps
     - Its ports during reset
   * - rst_fab_n alone
     - fabric input control. The credits the fabric held, and a pulse in
       flight, are added back to owed and sent again after release.
     - a flit in the fabric input register when the logic takes the reset
       (sampled at the first edge after the fall), which completes its FIFO
       write. FIFO contents and pointers, queue, link state.
     - ``fab_valid`` ignored from the second edge after the fall, no credit
       pulses from the fall
   * - rst_link_n alone
     - idle and in-flight credits, advertised total, round-trip state,
       deficits, round-robin pointer, the grant and TX valid pipeline,
       MOVES and CREDIT_OVF. The flits granted up to the first edge after
       the fall and not yet on the port, and the flit on the port when the
       pin falls, are lost and counted in LOST.
     - FIFO read side, enqueue stage, queue, free list, linked lists, entry
       flops, timestamp counter, the entry-free path of grants already made,
       the TX register's flit and VC, config, clk_cfg
     - ``phy_tx_valid`` low from the fall, ``phy_tx_flit`` and
       ``phy_tx_vc`` held, ``phy_credit`` ignored from the first edge after
       the fall
   * - rst_cfg_n alone
     - AXI slave and every RW register, including the pending reserve map,
       to their reset values. The settings that the link domain copies
       switch to their reset values at the first clk_link edge after the
       fall, also while clk_cfg is stopped, and the link domain's copy
       holds them from the second (*Trevally-VCS interface*, section
       Registers).
     - the active reserve map in the link domain
     - no AXI handshake completes
   * - block reset
     - what rst_fab_n and rst_link_n clear, the cross-domain state, LOST and the
       sticky error bits. The active map is copied from the pending map.
     - FIFO and queue contents, which are unreachable after the pointers
       clear. The configuration registers.
     - as for each reset, until the handshake ends

A flit granted before a link reset still frees its entry and returns its
credit, so a link reset does not leak fabric credits. After a link reset the
queued flits go out once the GPU advertises credits again.

Block-reset handshake
~~~~~~~~~~~~~~~~~~~~~

A short overlap of the two resets could otherwise clear one side and not the
other, so the link domain alone decides. It keeps a copy of rst_fab_n through
a reset synchronizer of its own on clk_link, whose logic copy, like that of
rst_link_n, falls at the first clk_link edge after its pin falls. At any
clk_link edge where both logic copies are asserted, a block reset starts, so
it starts at the second clk_link edge after the later pin falls. The link
domain clears its cross-domain state and raises ``blk_req``. The fabric domain
synchronizes ``blk_req``, clears its cross-domain state and holds it cleared
while it sees the request, and raises ``blk_ack`` one clk_fab cycle after
clearing, but not before its own reset has ended, so a long rst_fab_n holds
the acknowledge low. The link domain holds its cross-domain state cleared and
reads nothing from the FIFO while ``blk_req`` is high. It drops ``blk_req`` once it
sees ``blk_ack`` and neither reset is still asserted, and it raises the
request again only after ``blk_ack`` has fallen. Both sides therefore clear,
or neither does, however short the overlap.

The link side stays cleared for 4 link cycles after the request drops, and
STATUS[5] includes those cycles. Its copy of the FIFO write pointer passes
one register more than the acknowledge, so it can settle at zero a cycle after
the acknowledge arrives, and the extra cycles cover that.

The active reserve map and the pool size are copied from the pending map in
every link cycle from the start of the block reset until the link side sees
the acknowledge. The fabric side keeps loading its owed counts from the active
map until it sees the request fall, so its last load comes from the settled
map. A RESERVE write that takes effect after the copy has stopped stays
pending until the next block reset, unless rst_fab_n falls again before the
request drops, which takes the acknowledge down and starts the copy again.

Fabric credits restart only once the link side has seen the fabric reset end
with no block reset pending. The link side registers a go signal while its
copy of rst_fab_n is released and neither a block reset nor its 4-cycle tail
is in progress. The go signal crosses to clk_fab through a two-flop
synchronizer, and the fabric side sends credit pulses only while it sees the
go signal and no block-reset request. Without this gate, a fabric reset alone
that ends just as a link reset begins would reopen the fabric port and send
credits, and the block reset that the link side then detects would forget
them.

After rst_fab_n alone, flits sampled from E3 of clk_fab on are checked as
usual, but the fabric holds no credits until the first pulse. That pulse
leaves at most 3 clk_link and 3 clk_fab periods after the pin rises, and 4 and
4 with metastability on both crossings, which is 9 ns at 0.8 GHz. After a
block reset the first pulse leaves at most 8 clk_link and 6 clk_fab periods
after the later pin rises, and 9 and 8 with metastability, which is 19 ns at
0.8 GHz. With rst_fab_n rising last, that is the fabric domain's release and
acknowledge (3 clk_fab), the acknowledge crossing, the request's fall, the
4-cycle tail and the go register (8 clk_link), and the go signal's crossing
and the credit output register (3 clk_fab).

Reset pin timing
~~~~~~~~~~~~~~~~

The reset pins are asynchronous to every clock. Each pin's paths to its
synchronizers are bounded at 909 ps in functional mode (2,850 ps in shift
mode, where they reach the domain's logic directly), without clock latency,
and from below at 0 ps. The release passes a synchronizer, so any release time
is safe, and in shift mode the tester holds the pins still. The lower bound
therefore only makes each pin's earliest arrival a timed path, checked as
removal at the synchronizer's flops, so that the block's timing views carry a
removal arc for each reset pin and each clock that it reaches.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

With asynchronous assertion, every synchronous-reset register sees at least
the two edges that the synchronizer takes to release, so the logic needs
little more than a pulse that its synchronizers catch. We ask that each pin
stay low for two periods of the slowest clock that samples it, so that one
whole period lies inside the pulse at any phase.

.. list-table::
   :header-rows: 1
   :widths: 16 42 20 22

   * - Reset
     - Sampled by
     - Derived need
     - Specified
   * - rst_link_n
     - clk_link (own synchronizer, divider stop)
     - 2 x 1.0 = 2 ns
     - 32 ns
   * - rst_fab_n
     - clk_fab at 0.8 GHz, clk_link for the block-reset copy, and the go
       signal back to clk_fab
     - 2 x 1.25 = 2.5 ns, and 1.0 + 3 x 1.25 = 4.75 ns for the go signal
       to fall
     - 32 ns
   * - rst_cfg_n
     - clk_cfg, and from release 1.1 the clear handshake's acknowledge
     - 2 x 2.0 = 4 ns of running clk_cfg, and 2 x 1.0 + 4 x 1.25 +
       3 x 2.0 = 13 ns for a cut clear handshake's acknowledge to fall on
       both sides
     - 32 ns
   * - power-up
     - all three low together, clk_link and clk_fab running
     - 4 clk_link edges for clk_cfg to be known, and 4 ns after clk_cfg
       restarts
     - 32 ns

We specify 32 ns for each reset and for the power-up overlap, one figure that
covers every derived need with a margin of six times. The block-reset
handshake and the credit restart run after release and are bounded above, so
they do not lengthen the assertion. Note that clk_cfg is stopped while
rst_link_n and rst_fab_n are both low. At power-up the divider register starts
unknown, and only that stop sets it. The clk_cfg domain therefore receives its
reset edges after the divider restarts, from its synchronizer's release delay,
and not during the 32 ns overlap.

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Handling
   * - VC at or above NUM_VC
     - Dropped at the fabric input and never written to the FIFO. ERR_VC is
       set. A flit that names the reserve kind sets only ERR_VC, unless it
       also lacks a FIFO-slot credit. With NUM_VC = 16 every 4-bit VC is
       legal, so this applies to builds with fewer VCs.
   * - flit without a credit
     - A flit whose FIFO-slot or kind credit count (held) is zero is dropped
       and ERR_CREDIT is set, together with ERR_VC when its VC is also
       invalid. Every credit it did validly spend (slot, reserve or pool) is
       returned at once, so the fabric's counts and the bridge's agree
       again.
   * - length extremes
     - Lengths 1 (field 0) and 16 (field 15) are both legal. The block does
       not count flits within a message, so a message whose flit count
       differs from its length is charged by its length and raises no error.
   * - unmapped address
     - Reads return 0 with SLVERR, writes change nothing and return SLVERR.
       Registers of VCs at or above NUM_VC are unmapped.
   * - reserve map over 128
     - A RESERVE write that would make the pending sum exceed 128 is refused
       with SLVERR and stores nothing.
   * - GPU credit overflow
     - Counters are 8 bits and the GPU buffer holds at most 255 flits. A
       pulse on a VC whose idle count is 255 is dropped and CREDIT_OVF is
       set.

The sticky error bits are read in STATUS through a synchronizer. In release
1.0 they are cleared only by a block reset, so a fabric reset alone keeps
them. From release 1.1 the driver can also clear each of them by writing a 1
to it, as the next section describes. The
bridge never spends a GPU credit it does not hold, because a VC is eligible
only with an idle credit.


Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

The driver must be able to clear an error and watch for the next one while
the link keeps running. From release 1.1, STATUS[1] ERR_VC, STATUS[2]
ERR_CREDIT and STATUS[3] CREDIT_OVF are write-one-to-clear. A STATUS write
with ``cfg_wstrb[0]`` set clears each of the three bits whose data bit is 1,
and a data bit of 0 leaves its bit as it is. The other STATUS bits stay
read-only, and a write without ``cfg_wstrb[0]`` clears nothing. The block
resets still clear the bits as before. The function came with release 1.1,
and from release 1.2 it is part of the RTL itself.

CREDIT_OVF lives in the link domain, which is synchronous to clk_cfg. The
write registers a one-cycle clear on clk_cfg, at the same edge at which the
other registers take a write. The link domain takes only the first clk_link
cycle of it, through one register that holds the previous value, so the
clear acts at exactly one clk_link edge. A new overflow at that edge wins,
and the bit stays set. A write that clears CREDIT_OVF together with an ERR
bit clears CREDIT_OVF at the same edge as one that clears CREDIT_OVF alone:
the ERR handshake delays only the response.

ERR_VC and ERR_CREDIT live in the fabric domain, so their clear crosses from
clk_cfg to clk_fab by a four-phase handshake:

1. The write stores the two clear bits in ``clear_mask`` and sets
   ``clear_pending`` at the edge at which the other registers take a write.
2. At the next clk_cfg edge at which ``clear_pending`` is set, ``clear_sent``
   is not, and the synchronized acknowledge is low, ``clear_request`` rises.
   It rises once for each write.
3. The fabric side takes ``clear_request`` through a two-flop synchronizer
   and one more register, ``clear_acknowledge``. At the clk_fab edge at which
   the second stage is high and ``clear_acknowledge`` is still low, the bits
   named by ``clear_mask`` are cleared and ``clear_acknowledge`` rises. A new
   error at that edge wins, and a block clear at that edge clears both bits
   whatever the mask holds. This is the clear edge.
4. The configuration side takes ``clear_acknowledge`` through a two-flop
   synchronizer. At the first edge at which it sees it high while
   ``clear_request`` is high, it drops ``clear_request`` and sets
   ``clear_sent``. At the first edge at which it then sees it low, it clears
   ``clear_pending`` and ``clear_sent`` and raises ``cfg_bvalid``.

The flit checks read the fabric pin registers, so an error is taken one
clk_fab edge after the edge that samples its flit: a flit with an invalid VC
or without a credit, with ``fab_valid`` sampled high at edge e, sets its bit
at edge e+1. A flit sampled at the edge just before the clear edge therefore
sets its bit at the clear edge and the bit stays set, and one sampled two
edges before the clear edge or earlier is cleared.

Only an acknowledge that rises after the write's own request counts, because
``clear_sent`` is set only while the request is high, and the request rises
only while the acknowledge is low.

``clear_mask`` is held from the write until the next clear write, which
cannot start before this one has responded, so the fabric side reads it
without a synchronizer while its copy of the request is high. The
synchronizers and ``clear_acknowledge`` have no reset. They follow
``clear_request``, which rst_cfg_n clears at the first clk_link edge after
the pin falls, and they are never cleared by rst_fab_n or the block
reset. A request can therefore only rise while the acknowledge is low, and no
half-finished handshake survives a reset of either side.

The response comes only after the whole handshake, so when the master sees
it, the clear edge has passed and the cleared bits have passed the error
synchronizer into STATUS. Every error taken at an edge before the clear edge
is cleared, and every error at the clear edge or later stays set. We
count the latency from the write handshake edge H (the edge that ends cycle
n+2 in *Trevally-VCS interface*, section Configuration port). The request
rises at H+2 clk_cfg edges, the clear edge is the third clk_fab edge after
that (the fourth with metastability), the request falls three or four clk_cfg
edges later, and the acknowledge falls the same three or four clk_fab edges
after that. ``cfg_bvalid`` then rises three or four clk_cfg edges later.
Without metastability, ``cfg_bvalid`` is set at the 9th or 10th clk_cfg edge
after H with clk_fab at 1.1 GHz and at the 10th at 0.8 GHz, and with
metastability at every crossing at the 14th at most. A clk_fab whose period
changes within its range during the clear can bring it to the 8th edge. We
specify the 8th to the 16th edge after H, so ``cfg_bvalid`` is high by cycle
n+19, at either end of the clk_fab range.

The request, the acknowledge and ``clear_mask`` cross with a maximum delay of
909 ps and no hold check, like the other crossings. ``clear_mask`` is written
one clk_cfg cycle before the request rises, and the clear edge is at least
three clk_fab edges after that, so 909 ps leaves it settled with more than
2.5 ns to spare.

Each reset acts on a clear in progress as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Clear in progress
   * - rst_fab_n alone
     - clk_fab keeps running, and the handshake's registers have no fabric
       reset, so the clear completes, clears its bits at the clear edge and
       responds as usual, whether the clear edge falls before, during or
       after the fabric reset. The fabric reset itself neither sets nor
       clears an error bit. It only stops new flits, and with them new
       errors, while it holds the pin registers clear.
   * - rst_link_n alone
     - clk_cfg keeps running. An ERR clear completes as usual. CREDIT_OVF
       is held clear by the link reset, and its clear has nothing to do.
   * - rst_cfg_n alone
     - The write's response registers clear at once and the request at the
       first clk_link edge after the fall, and the write gets no response,
       like any AXI transfer that a reset cuts.
       The clear may or may not have reached its clear edge, so the driver
       reads STATUS again after the reset. The cut handshake's acknowledge
       falls within about 13 ns (*Minimum reset lengths*), so a clear
       written after release finds it low. Should it still be high, the new
       request waits for it to fall, and only a later acknowledge counts.
   * - block reset
     - clk_cfg stops, so the handshake waits on the configuration side
       while the block clear clears both bits. Once clk_cfg runs again the
       handshake completes and the write responds by the 16th running
       clk_cfg edge after H. The fabric side goes on while clk_cfg is
       stopped, so the response can come before the 8th running edge.

A clk_fab that stops altogether would hold a pending ERR clear, and with it
every later write, until it runs again. clk_fab runs whenever the link is
up, between 0.8 and 1.1 GHz.

Scan
----

There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each inside one
clock domain, and none ends on a synchronizer's first stage. The kit's scan
flop has only an inverted output, so each chain inverts at every flop. The
planned split by flop count is six chains on clk_link, one on clk_fab and one
on clk_cfg. The flow swaps the flops after the floorplan and stitches the
chains by location after the first global placement, and the RTL ties
``scan_out`` low. The flops with an asynchronous clear (the reset
synchronizers and the port handshake registers) stay off the chains, because
the kit's scan flop has no clear. The spare flops stay off the chains too
(see *Spare cells*). Release 1.1 left the registers of the error-bit clears
off the chains, so that the chains of release 1.0 stood unchanged. From
release 1.2 they are ordinary registers of the RTL. The eight plain flops
among them are on the chains: ``clear_mask[1:0]`` and the acknowledge
synchronizer on the clk_cfg chain, the request synchronizer and
``clear_acknowledge`` on the clk_fab chain, and ``overflow_clear_last`` on a
clk_link chain. ``clear_pending``, ``clear_request``, ``clear_sent`` and
``overflow_clear`` clear asynchronously at rst_cfg_n (see *Resets*), so they
stay off like the other flops with a clear. The STATUS[6] register
of release 1.3 is a spare flop and stays off the chains as well (see
*Release 1.3 metal-only ECO*), so the chains of release 1.2 stand
unchanged. From release 2.0 it is an ordinary register of the RTL with a
synchronous clear, and it joins the clk_cfg chain. The clk_cfg divider register is a plain flop
and sits on a clk_link chain. In scan mode clk_cfg takes clk_link through the
select, so the register drives no clock while the chains shift or capture. A
scan-shift simulation through every chain is one of the project's own checks.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 30 22

   * - Use
     - Macro
     - Count
     - Organisation
     - Clocks
   * - ingress FIFO
     - fakeregfile_64x64, 8.36 x 28.0 um
     - 9
     - 64 entries x 576 bits: flit, header, 32 spare bits written as 0
     - wclk clk_fab, rclk clk_link
   * - queue buffer
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 9
     - 128 entries x 576 bits
     - both clk_link

Reads are synchronous: the address is sampled at the read clock edge, and the
data is valid about 220 ps later (240 ps with the 10% derate that sign-off
applies to a typical-only view) and held until the next read. The kit ships
these macros with typical Liberty only, so every timing and power figure that
rests on them is an estimate. The kit's simulation models do not match the
LEF pins, so the project writes its own behind the wrappers. All pins are on
the left edge in M4, and the macros block M1 to M4.

Protocol models
---------------

The GPU credit protocol and the link pipeline are checked in two small Murphi
models, which are described in *Protocol models*. They found no fault in the
bridge's rules. Three counterexamples concern the GPU side of the link, and
each is an obligation of the GPU:

- After every link reset the GPU advertises one credit on every VC before it
  advertises a second credit on any VC, so its buffer must hold at least
  NUM_VC credits. Otherwise the buffer can fill with requests that wait for
  a response on a VC that never got a credit, and the floor cannot help,
  because it only protects credits that a VC already holds.
- A link reset empties the GPU's receive buffer. The flits in it are lost,
  and the GPU advertises the whole buffer again.
- The GPU starts advertising only after the bridge's link domain has left
  reset, because a credit advertised while rst_link_n is asserted is ignored
  and stays lost until the next link reset.

Flits on the link at a link reset are lost and not replayed, and the flits of
one VC keep their order within each period between link resets. The bridge
does not check the GPU's obligations. The models also needed the rules for
the bypass candidate, for telling a return from an advertisement and for the
floor, which are given above.

Verification
------------

The self-checking testbench drives the three ports with a fabric model that
spends credits as the fabric must, a GPU model with a shared receive buffer
and an AXI master. A reference model of the specification, a SystemVerilog
package beside the testbench, predicts every register read and checks every
flit at ``phy_tx`` for its data, its VC and its order, allowing only the
losses that link resets may cause. A separate deficit model checks the refill
and clearing rules for two VCs in the shares run. Each run ends by draining
the block and comparing the credits: idle plus in flight against ADV and the
GPU model, the fabric's held credits against the capacities, and LOST against
the flits seen lost. Assertions in the RTL check the credit sum against ADV
and that every grant has an idle credit, and the queue macro model flags a
read and a write of one address on one edge. Each run is selected with
``+test=NAME``, and all 12 pass in Verilator at the 1.1 GHz grade's link
period of 909 ps (sign-off's bench) and in the four-state simulator at the
1.0 GHz grade's 1.0 ns (``make bench-1000``, in CI).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - workload
     - All VCs, messages of 1 to 16 flits and clk_fab at 1.1 GHz over 20,000
       saturated cycles. Prints the throughput figure (1000) and checks that
       no VC starves, and that the fabric port takes a flit in every link
       cycle (20,000 less at most one at each end of the window) when clk_fab
       is at least as fast as clk_link, as at 909 ps for both.
   * - credit
     - Credit to flit on every VC for a first flit and a continuation (at
       most 6 cycles, 6 measured), a bypass right after a VC's last queued
       flit, the round-trip estimate, and an idle count saturating at 255
       with CREDIT_OVF.
   * - single_vc
     - One VC at full rate through the pool, and weights written as 0, 1 and
       15 (stored as 16) with 16-flit messages at full rate.
   * - withheld
     - One VC without GPU credits while the others stream at full rate, that
       VC freed only after a flit of another VC arrives, and full rate while
       a VC holds a positive deficit and no credits.
   * - shares
     - Shares of four VCs against their weights, and a negative deficit kept
       when a queue empties, checked by the deficit model.
   * - realloc
     - No move without a weighted delay, a class scaled to zero, moves at
       EPOCH 1, 2, 3 and 6 with FLOOR 1 and GAIN 0 under traffic, progress
       of VCs that were advertised no credit, and 8 moves whose donor takes
       a return around the move's prepare cycle, each checked against the
       donor's spare count as its ports show it.
   * - delay_wrap
     - The delay of a head flit before and past 4,096 cycles, 0 for an empty
       VC, moves towards the saturated VC, and every one of the 128 entries
       held through two timestamp rollovers while third or later in its VC,
       each read as 4,095. Every head delay below saturation must equal the
       cycles since the flit's queue write, which the bench places from the
       clock edges (see below).
   * - axi
     - Reset values, every register with full and partial strobes, unmapped
       and read-only addresses, a read and a write of one register at one
       edge, a RESERVE write refused over 128, the map waiting through
       single-domain resets for a block reset, rst_cfg_n alone in traffic
       with a read in its first cycle, and STATUS[4] and MOVES during a link
       reset.
   * - reset_fab
     - rst_fab_n alone for 32 ns at 16 phases of clk_fab in traffic, with a
       flit in the first cycle after release.
   * - reset_link
     - rst_link_n alone for 32 ns at 16 phases in traffic, with a credit
       pulse in the first cycle after release.
   * - reset_block
     - Both resets for 32 ns at 8 phases, overlaps of 0.5 ns in both orders,
       all three resets together, 40 block resets whose second pin falls at
       20 offsets across a clk_cfg period with every register read back
       afterwards, and 32 STATUS reads around a one-cycle overlap.
   * - full_queue
     - A full queue under GPU back-pressure with entries reused at once, and
       a pool flit without a pool credit (ERR_CREDIT set, sticky, cleared by
       a block reset).

From release 1.1 six of the runs also cover the clears:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Adds
   * - axi
     - ID 0x5456_0102, STATUS writes of 0, without strobe 0 and to the
       read-only bits, and rst_cfg_n asserted at each cycle of an ERR clear
       with a clear in the first cycle after release
   * - credit
     - CREDIT_OVF cleared with an overflow at each clk_link edge around the
       clearing edge, clears among repeating overflows, and a STATUS read
       whose valid rises in each of cycles n-1 to n+4 of a clear with an
       overflow in every cycle, which must return CREDIT_OVF set
   * - full_queue
     - ERR_CREDIT cleared with an error at each clk_fab edge across the
       crossing, at 1.1 and at 0.8 GHz, checking one cut between the write
       and its response, at the same clk_fab edge at both frequencies and
       exactly where this section puts it (a flit sampled at the edge just
       before the clear edge keeps its bit), the response bound and a read
       in the first cycle after it, and clears among repeating errors at
       both frequencies
   * - reset_fab, reset_link, reset_block
     - each reset asserted at offsets across an ERR clear, with no hang, the
       bits and the response checked, and a clear after each release
   * - four-state bench
     - one clear of ERR_VC, ERR_CREDIT and CREDIT_OVF after power-up from
       unknown register contents, with every control output known at each
       clk_cfg edge through the write, its response and 8 cycles after it, and the
       response OKAY within 200 ns. Before it, reads of ID and of STATUS,
       which must return 0x0000_0000 with STATUS[6] known and clear
       (``make fourstate-bad`` also runs a copy whose STATUS[6] register has
       no reset, which must fail)

Every run checks that each high and low phase of ``clk_cfg_out`` lasts at
least one clk_link period. Every run also passes in the four-state simulator,
from unknown register contents at power-up.

The bench generates both clocks with whole-picosecond phases (454 and
455 ps at 909 ps), so clk_link runs at exactly the period it is given and
the bench's cycle counts stay aligned with its edge times. At equal periods
the two clocks keep one phase for a whole run, so each run starts clk_fab at
its own phase, taken from the run's name and kept at least 20 ps from the
clk_link edges (``+fab_phase_ps`` sets it). Its bounds and waits follow the
two periods:

- The bench places each flit's queue write by the rule of *Trevally-VCS
  interface*, section Fabric port, and lets a link edge within 2 ps of the
  FIFO write fall on either side. From the cycle in which the fabric
  presents the flit, the delay_wrap run sees 7 link cycles at 909 ps for
  both clocks (sign-off's bench) and 6 to 8 at 1.0 ns with clk_fab at
  909 ps (``make bench-1000``).
- An ERR clear responds at the k-th clk_cfg edge after its handshake. Without
  metastability and at a fixed clk_fab period, the request rises at the 2nd
  edge, and each half of the handshake spans floor(x / T_cfg) + 3 clk_cfg
  edges, where x is the 2 to 3 clk_fab periods that its three clk_fab edges
  take. The bench takes the range of k from the periods, within the 9th to
  14th edge of *Trevally-VCS interface*, section Clearing the error bits,
  and keeps the interface's 16th running edge across a block reset.
- Reset phases (16 across a clk_fab or clk_link period, 8 across clk_fab
  for the block reset), the 20 block-reset offsets across a clk_cfg period,
  the one-edge overlap, the near-miss spacings (0 to 4 link periods) and the
  watchdog (400,000 link cycles) are set in periods.

Sign-off plants three faults for these checks: a queueing delay one more
and one less than the head's age, each of which must fail the delay_wrap
run, and FIFO-slot credits at half rate, which must fail the workload run.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - clk_link
     - clk_fab
     - ERR clear, k allowed
     - k seen (sign-off's bench, ``make bench-1000``)
   * - 909 ps
     - 909 ps
     - 10
     - 10
   * - 909 ps
     - 1250 ps
     - 10 to 12
     - 10 and 11
   * - 1.0 ns
     - 909 ps
     - 9 or 10
     - 9 and 10
   * - 1.0 ns
     - 1250 ps
     - 10
     - 10

From release 1.2 the project's own checks on the layout also cover the
revision field and the spares. ``make revision-check`` checks that each
revision net has one driver of its pair and at least one load, and reads ID
at gate level as built (0x5456_0102; 0x5456_0200 from release 2.0) and with
bit 0 moved to its tie-high cell (0x5456_0103; 0x5456_0201). ``make spare-check`` measures the spare count, the area
share and both distances on the routed layout, and checks the ties, the open
outputs and that no spare is on a chain.

Release 1.3 adds STATUS[6] in the bench patch, written from *Trevally-VCS
interface* and not from the RTL patch:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Adds
   * - every run
     - the reference model holds STATUS[6], and every STATUS read checks bit
       6 and that bits [31:7] read 0, except while a write that can change
       the bit is open
   * - axi
     - ID 0x5456_0103. STATUS[6] set by a pending sum of 129 (a partial
       strobe and a write of 255 included) with SLVERR, and left by a sum of
       exactly 128, by unmapped and read-only writes, by bit-6 writes to
       other registers and by accepted writes after a refusal. Not cleared
       by data bit 6 of 0 or without strobe 0, cleared by strobe 0001, by
       0x40 and by all ones. rst_cfg_n in mid-traffic and in each cycle n to
       n+5 of a refused write, with a read and a refused write in the first
       cycle after release. A STATUS read at each handshake edge from H-3 to
       H+4 of a refused write, with the bit 0 and 1 before it, and a clear
       against a read from H-1 to H+4
   * - reset_fab, reset_link, reset_block
     - the bit set before each reset, held across rst_fab_n, rst_link_n and
       a block reset, and cleared when all three resets assert together

The sign-off run plants three faults in the new bit's logic (a clear on
data bit 5, a set by accepted RESERVE writes, and a clear by a bit-6 write to
any register), since the mutant draw does not reach it, and each must fail
the bench. In release 1.3 ``make eco-bench-bad`` ran the patched bench on the
release 1.2 RTL, which failed on the ID and on STATUS[6]. From release 2.0
the bench and the faults run on the RTL itself. On the release 1.3 layout,
``make revision-check`` reads ID 0x5456_0103 as built and 0x5456_0102 with
bit 0 moved back, and ``make spare-check`` requires the used spares to be
those that the spare map lists up to release 1.3.

Release 3.0 adds three runs for the three mutants of release 2.1's draw
that no run caught. The bench already has the twelve runs that sign-off
takes from ``design.json``, so these stand in a second bench entry of each
E/W configuration, with the same top and files. Sign-off runs that entry in
its coverage and mutant checks, where every run must first pass with no
mutant on, but not in its bench check. A release run (``--release``) counts
only ``design.json``'s runs, so there the three mutants survive as in
release 2.1. ``make bench-1000`` runs the second entry after
``design.json``'s runs, so the three also run in the four-state simulator
at 1.0 ns. With them the mutant check catches 29 of 30 and 20 of 20 at both
grades (run tb-1).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - entry_delay
     - Every one of the 128 entries, written while third or later in its VC
       and read at the head below saturation with its exact delay, in at
       least 13 passes. The bench cannot see the timestamp counter, but two
       writes of one entry whose cycles differ by an odd multiple of 2^b
       hold opposite values in bit b of its timestamp. The passes are timed
       until every entry has such a pair for each of the 12 bits, so every
       stored timestamp bit is read at 0 and at 1.
   * - entry_reuse
     - All 128 entries held through two timestamp rollovers (the head reads
       4,095), then written again, each new flit read at the head with its
       exact delay, because a new flit's wrap count starts at 0 whatever the
       entry's previous flit had counted.
   * - message_shares
     - All 16 VCs backlogged with weights of 16 to 64 and messages of 1 to
       16 flits. Each VC's flits over 8,000 cycles lie within its weight
       plus 48 of its weight's share, which holds only if a message is
       charged once, at its first flit.

Two more runs in the same second entry cover the reset and credit edges of
section Resets, and a third runs only in the four-state simulator. Each failed
on the RTL whose synchronized resets fell with the pin and passes on the
design as it stands (run tb-2).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - reset_tx_hold
     - A flit in every link cycle and rst_link_n falling mid-stream for
       32 ns, eight times. ``phy_tx_flit`` and ``phy_tx_vc`` must keep the
       values they had when ``phy_tx_valid`` fell, through the whole reset,
       and LOST must equal the flits that the GPU model did not receive.
   * - fab_credit_edge
     - A VC whose reserve credits are all in the bridge, a reserve flit of
       that VC offered in every clk_fab cycle and one credit pulse in cycle
       c. The flit sampled at c-1 must be dropped with ERR_CREDIT and the one
       sampled at c taken and delivered. The same after rst_fab_n alone.
   * - reset_arrival
     - ``make reset-arrival``, four-state only, with a model beside the
       testbench that makes a synchronized reset net unknown from any change
       between edges of its clock until just after the next edge, as a fall
       that reaches some flops of a register before the edge and others
       after it. A link reset in back-to-back traffic on one VC and a fabric
       reset with credits owed, each falling mid-cycle, and then rst_cfg_n.
       None of the 36 registers that a single reset keeps may gain an
       unknown bit, and the traffic must then complete. ``make
       reset-arrival-bad`` takes the logic copy from the synchronizer's
       asynchronous stage and must fail.

The following is not verified yet:

- In simulation a clk_cfg register takes a link-domain value after the
  clk_link edge that the two clocks share, while the hardware takes it before
  that edge. A STATUS read on the first clk_cfg edge after a one-cycle reset
  overlap therefore sees the new value in simulation and the old one in the
  hardware. The bench judges every read in the simulator's order of
  events, which is a cycle later than the hardware's for such a read.
- The GPU's obligations above are kept by the testbench's GPU model and are
  not checked against a GPU that breaks them.
- Liveness of the link pipeline model is not checked (see *Protocol
  models*).
- The four-state bench runs at clk_link 1.0 ns only.
- A clk_fab phase whose edges fall within a few picoseconds of the clk_link
  edges (113 ps at 909 ps) leaves every crossing to the simulator's order of
  events. The bench keeps its runs away from it, because the full_queue run's
  ERR_CREDIT sweep cannot place the clear edge there and fails.
- A RESERVE write to a VC at or above NUM_VC cannot be tested at NUM_VC 16,
  and the clear edge of rst_cfg_n is seen only as a 0 read afterwards.

Floorplan
---------

Outline
~~~~~~~

The cell estimate is 6,300 um2 (about 50,000 cells at an average of
0.126 um2). The macros take 9 x 8.36 x 28.0 = 2,106.7 um2 and
9 x 8.36 x 33.6 = 2,528.1 um2, so 4,634.8 um2 together. At a starting
utilization of 54%, counting cells and macros against the core, the core is
(6,300 + 4,635) / 0.54 = 20,250 um2. A 1.6:1 rectangle of that area with its
long edges east and west is 112.5 um wide and 180.0 um tall. Rounded to whole
sites (0.054 um) and rows (0.27 um) this is 2,084 sites by 667 rows,
112.54 x 180.09 um.

The first synthesis replaced the cell estimate, and the outline was derived
once more at RTL freeze and then fixed. The frozen netlist has 6,544.1 um2 of
standard cells, so the core asks for (6,544.1 + 4,634.8) / 0.54 = 20,701.7 um2.
With a 2.16 um margin on every side and the die at 1.6:1, the core comes to
2,092 sites by 679 rows after rounding up, and the outline is:

==========  =========================================  ==================
area        corners (um)                               size (um)
==========  =========================================  ==================
die         (0, 0) to (117.288, 187.650)                117.288 x 187.650
core        (2.160, 2.160) to (115.128, 185.490)        112.968 x 183.330
==========  =========================================  ==================

The die is 22,009 um2, which the sign-off limits hold as a goal. The
floorplan script takes these corners as figures and no longer sizes the core
from the netlist, so later changes keep the block's edges and pins where
they are. Starting utilization is reported against this core.

Columns
~~~~~~~

From west to east::

    west pins                                                           east pins
    | FA | FIFO channel | FB | enqueue, entry flops, arbiter, credits | QA | TX channel | QB |
                              (config at the north)

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Column
     - Width (um)
     - Contents
   * - FA
     - 8.36
     - five FIFO macros, mirrored (MY), pins facing east, 140.0 um tall,
       against the west core edge
   * - FIFO channel
     - 16
     - fabric input registers, FIFO write and read registers, fabric credit
       logic
   * - FB
     - 8.36
     - four FIFO macros, unmirrored (R0), pins facing west, 112.0 um tall
   * - core
     - 47.5
     - enqueue, entry flops, free list, arbiter, credit manager, and the
       config block at the north
   * - QA
     - 8.36
     - five queue macros, mirrored (MY), pins facing east, 168.0 um tall
   * - TX channel
     - 16
     - TX register, bypass registers and mux, credit input register, clk_cfg
       divider at mid-height
   * - QB
     - 8.36
     - four queue macros, unmirrored (R0), pins facing west, 134.4 um tall,
       against the east core edge

Each column's macros are stacked and centred on mid-height, so the longest
(QA) leaves 7.7 um above and below in the fixed core. Each channel is 14 um
of rows plus a 1 um halo on each side, because rows narrower than 14 um
beside a macro get no taps. That leaves 112.968 - 4 x 8.36 - 2 x 16 = 47.5 um
for the core column. Cells have 20,710 - 4,635 = 16,076 um2 of core outside
the macros, so the average cell density there starts near 40%. The FIFO
channel holds about 1,150 flops (0.36 um2 each as scan flops), some 420 um2
of its 2,567 um2. The
TX channel holds about 1,610 flops and the 512-bit mux, some 650 um2.

Every macro's pins face the channel between its pair, so no data bus crosses
more than one macro column. The fabric and PHY signals cross FA and QB on M6.
The queue write data crosses QA from the core on M5 to M7. The floorplan
script finds macros and pins by query and keeps this order if sizes change.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 12 28

   * - Side
     - Ports
     - Count
     - Layer
     - Spacing
   * - west
     - ``fab_*``, ``clk_fab``, ``rst_fab_n``
     - 565
     - M6
     - 0.32 um, 5 M6 tracks
   * - east
     - ``phy_*``, ``clk_link``, ``rst_link_n``
     - 535
     - M6
     - 0.34 um, 5 M6 tracks
   * - north
     - ``cfg_*``, ``clk_cfg_out``, ``rst_cfg_n``
     - 108
     - M5
     - 1.0 um
   * - south
     - ``scan_*``
     - 18
     - M5
     - spread over the edge

East and west pins use M6 because the macro columns at those edges block M4.
Clock pins sit at mid-height (east and west) and at the centre of the north
edge. The pin placer of release 1.0 spread the data pins over each edge. The
chip floorplan holds release 1.0's outline and pins, so from release 1.2 the
floorplan puts every signal pin exactly where release 1.0 has it (layer,
shape and place), from a table read once from release 1.0's routed layout.
The hand-off LEF is then compared with release 1.0's for its size, pins and
pin order.

Chip integration holds release 1.0's outline, pins and pin order, so every
later release keeps each signal pin exactly where release 1.0 has it, on the
same layer with the same rectangle. The floorplan makes the pins from a table
read from release 1.0's routed layout (``flow/pins.tsv``, written by
``scripts/pin_table.py``) and stops on a port that the table lacks or a pin
that the netlist lacks. The views check compares the LEF with release 1.0's
in the same way.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal rails
     - cell rails on every row
   * - M5
     - vertical straps
     - connect the rails and cross the macros' horizontal M4 supply bars, with
       at least one VDD and VSS pair over each macro column
   * - M6, M7
     - straps
     - join M5 to M8 and M9, kept sparse to leave signal tracks
   * - M8, M9
     - straps
     - the block's VDD and VSS pins

Signals are routed on M1 to M7.

Spare cells
~~~~~~~~~~~

Releases 1.0 and 1.1 have no spare cells, so a fix found after their base
layers are made needs a new base. From release 1.2 the block carries a spare
population, and a later fix can be wired as a metal-only ECO, which changes
wires and vias but no cell. We sized the population from the fixes that this
block could need:

- a wrong next-state, enable or select term in a control unit, which takes
  a few two- and three-input or complex gates;
- a missing pipeline register or synchronizer stage, which takes a flop,
  with a gate in front of D for its synchronous reset, or a flop with an
  asynchronous clear for a reset synchronizer or a port handshake;
- a setup miss that appears late, which takes a stronger buffer to split a
  load, or an inverter pair;
- a hold miss on a few paths, which takes delay cells, since a metal-only
  change cannot add a hold buffer.

The control units are the configuration block, reset control, the arbiter
with its deficit update, the credit manager, fabric credit, credit return,
and the free list and linked lists of the enqueue stage (its free map, head,
second and tail pointers, links, occupancy and the grant, free and fetch
stages). Their logic is irregular, so most logic fixes will fall there, and
they get full groups. The 512-bit datapath (FIFO channel, queue entries'
timestamps and lengths, TX channel) repeats one slice per bit, and its
likely fixes are timing ones, so it gets buffer groups only. A hold miss
across a whole port bus (16 or 545 bits) is more than the delay cells of the
groups near it can fix and needs new base layers.

.. list-table::
   :header-rows: 1
   :widths: 14 62 12 12

   * - Group
     - Cells (RVT)
     - Cells
     - Area (um2)
   * - control
     - 2 SDFHx1, 1 DFFASRHQNx1, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2,
       AND3x1, AOI21x1, OAI21x1, AO22x1, AOI22x1, AO32x1, 2 INVx1, BUFx2,
       BUFx4, 2 HB4xp67, TIELOx1, TIEHIx1
     - 22
     - 2.89
   * - datapath
     - BUFx2, BUFx4, 2 HB4xp67, 2 INVx1, NAND2x1, NOR2x1, AO22x1, TIELOx1
     - 10
     - 0.82

The kit's scan flop has no clear, so the spare registers are the scan flop
that the design's registers use, which takes its reset through a spare
gate, and one asynchronous set and clear flop per control group. HB4xp67 is
the kit's slowest delay cell, about 35 ps at FF against 13 ps for BUFx2, so
each group's pair holds about 70 ps. The flow bars the xp cells from repair
as weak cells, but a spare is placed by the script and not chosen by repair.

The population is about 2% of standard-cell area, and 1.5% to 2.5% is
allowed. Release 1.0 has about 8,130 um2 of standard cells (taps and fill
aside), so the target is about 160 um2 and the ceiling about 205 um2. The
tie cells count in the spare area. Release 1.2 has 57 control and 10
datapath groups, 1,354 cells and 172.7 um2, which is 2.08% of its 8,317 um2
of standard cells (run signoff-12).

Two distances set the spread:

- every register of a control unit lies within 15 um (Manhattan) of a spare
  flop, so a new register can join its logic on short wires;
- every standard cell lies within 25 um of a spare buffer.

The control groups sit on a lattice of diamonds of 14 um radius, whose
points lie 14 m um east and 14 n um north of the core's lower left corner
with m + n even, so that the diamonds tile the core. Points just outside the
core count too, for the registers along its edges. A group goes on each
point whose diamond holds a control-unit register. Where the point falls on
a macro, its halo or outside the rows, the group goes to the free place
nearest to the centroid of that diamond's registers, which keeps it on their
side of the macro. Each control group is three rows of about 3.7 um, with a
flop in the middle of each row, and each buffer group two rows of 1.7 um.

Buffer groups then go wherever a standard cell is more than 19 um from a
spare buffer, each where it serves the most such cells. The registers move
by 0.3 um at most from the timing-driven to the routed placement, so 1 um
is left to the 15 um bar. The margin to the 25 um bar is larger, because
repair adds buffers after the preliminary placement wherever a net needs
one. A 13 um lattice needed 69 control groups, 2.6% of the standard-cell
area, and the 14 um lattice needs about 57.

The spare script finds both regions by query, from the control units'
registers and the standard cells of a preliminary placement, and measures
both distances on it, to the spare cells themselves, at 14 um and 19 um. It
adds a group for each miss. The timing-driven placement then continues from
the preliminary one rather than starting again, so the registers stay near
the groups placed for them, and the script measures once more on it and
adds groups for the misses there. A placement from scratch moved some
registers of the reallocation logic 13 um across the FB column, away from
the group placed among them, and overflowed the global route under that
column with 5% of the tracks held back (run spares-2). The placement stage
measures both distances again after legal placement against the 15 um and
25 um bars, and stops on a miss. ``make spare-check`` measures the routed
layout.

Every spare input is tied through its group's tie cell (TIELO for data,
select, scan and clock pins, TIEHI for the active-low set and clear), and
every output is open. A tie has no load limit in the kit, and a control
group's TIELO drives about 50 pins. The spare flops have their clock tied
off rather than on a clock leaf. They then add no sink to the clock trees,
so skew, insertion, hold repair and clock power stay as the design's
registers make them, and a group can serve whichever of the three clocks a
fix needs. The timer lists their clock pins as unclocked register pins, so
a real unclocked register is read from that list by name.

The spares are placed after a preliminary global placement and before the
timing-driven one, so the design is placed around them. The script places
them fixed and marks them and their tie nets dont_touch, so repair neither
sizes, buffers nor removes them, and then connects their supplies, which the
layout tool does for dont_touch cells too (every spare is on VDD and VSS in
sign-off's netlist of run signoff-12). They stay off the scan chains. Scan
tests none of their faults, so a scan coverage figure of the block must
count them as untestable. The record gives their count.

A metal-only ECO has only the wiring layers to work in, so the layout keeps
the global-route headroom of release 1.0: no overflow with 5% and with 10%
of the tracks held back.

Using the spares
~~~~~~~~~~~~~~~~

``make spare-map`` writes *Trevally-VCS spare map* from the routed layout,
with each group's place and its cells by function, and a digest of the base
layers: every cell's master, place and orientation, taps and fill included.
A metal-only ECO starts from a rebuild of release 1.2 whose digest equals
the map's, so that its base layers are those of the delivered masks. It
then works as follows:

1. Pick the nearest group with the cells the fix needs.
2. Lift dont_touch on those cells and nets, move their input pins from the
   tie net to the signals, and connect their outputs.
3. For a spare flop, connect its clock pin to the nearest leaf net of the
   clock it needs, an ungated leaf unless the fix wants the gate, and give
   it its reset through a spare gate. It stays off the chains, with SE and
   SI on the tie. It can join a chain by metal (SE to ``scan_en``, SI from a
   neighbour's output), and that new link then needs its shift-mode hold
   checked.
4. Route the changed nets incrementally and restore dont_touch. No
   placement, repair, tie or fill step runs, so the frozen check's
   ``base_layers`` holds.

Revision field
~~~~~~~~~~~~~~

The revision byte of the ID register (ID[7:0]) comes from eight revision
cells, one per bit. Each is a wrapper around a TIEHIx1 and a TIELOx1, placed
side by side, of which only the one that gives the bit's value drives the
output. The wrapper's output is a live input of the ID read multiplexer,
and synthesis keeps both cells of each pair and does not take the constant
through the wrapper. The sixteen cells form one fixed group named
``revision``, placed next to the configuration registers before the
timing-driven placement. A metal-only ECO changes a bit by moving the
wrapper's output net from one cell to the other, within the group, in the
steps above. Release 1.2 reads revision 0x02, for example, and an ECO that
makes it 0x03 moves the net of bit 0 from its TIELO to its TIEHI.

Release 1.3 metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds STATUS[6] RSV_REFUSED (*Trevally-VCS interface*, section
Refused RESERVE writes) and reads ID 0x5456_0103, with spare cells and
wiring alone on the routed layout of release 1.2. The RTL and bench changes
are patches in ``eco/``, which make applies to a copy of the sources. The
release 1.2 sources and scripts stay as they are, so ``make`` still rebuilds
the release 1.2 database, and the ECO stage runs on it.

The stage first compares the rebuilt layout's base-layer digest with the
committed spare map's (``make base-layers-check``) and stops if they differ,
because a metal-only change is worth something only on the delivered base.

The patched RTL adds one register, ``reserve_refused_seen``, with a
synchronous clear by the configuration reset like the settings, and one term
in the STATUS read. At gate level the change is written in
``eco/reserve_refused_change.txt``:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Cell
     - Spare
     - Function
   * - state register
     - SDFHx1
     - D = next, QN = not state, clock on a clk_cfg leaf
   * - set gate
     - NOR2x1
     - set = write_execute and reserve_refused, from the inverted
       write_execute and the inverted refusal
   * - keep gate
     - AOI21x1
     - kept = state and not (write_status and wdata_q[6])
   * - next gate
     - AO22x1
     - next = cfg_reset_n and (set or kept)
   * - state inverter
     - INVx1
     - state from QN
   * - read gate
     - AO32x1
     - the new D of ``link_value[6]`` = its old D or (read_accept and
       STATUS address and state), with the group's TIEHI on the spare input

``link_value[6]`` is the read snapshot of bit 6 for the link-side words,
and its old D already carries the multiplexer of the other words, in which
STATUS gives 0. The revision field's bit 0 moves from its TIELO to its TIEHI
(*Revision field*). The refusal, the STATUS write decode, the STATUS read
decode and the reset exist in the netlist as nets. ``scripts/eco_map.py``
finds each by its function, simulating the netlist on 2,048 random register
states weighted to the RESERVE and STATUS words, so that no net is named by
hand. Where a signal has several nets (buffered copies of the reset and of
read_accept), it takes the nearest one whose wires stay within the planned
layers. It then picks the control group nearest to all the nets that the
cells join, simulates the edited netlist once more and compares the new
register's next state and the new D with the patched RTL's. The equivalence
check of sign-off against the synthesized patched RTL proves it.

The new register joins the nearest ungated clk_cfg leaf. Every clk_cfg
register of the block is ungated, and the RTL register has no enable that a
clock gate would serve. The leaf chosen is the one that clocks
``link_value[6]``, which the register feeds, so the read path has almost no
clock skew. The set and clear paths start at registers on other leaves of
the configuration tree, up to 56 ps later than the new register's (382.6
against 326.5 ps at SS for ``awaddr_q[4]``), which costs setup on a 2 ns
path and helps hold. Its reset is the synchronous one of the RTL, through
the AO22. The register stays off the scan chains, with SE and SI on the
group's TIELO as before. Joining the clk_cfg chain would change a chain
length that the tester's patterns hold and add a shift path to sign off, for
one status bit. The faults of the six cells' 25 pins (50 stuck-at faults)
stay untested, and ``make spare-check`` still counts them among the spares'
8,704.

The stage cuts the chosen pins from the tie nets and connects them. A net
that lost a pin (the group's TIELO net, the old D net of ``link_value[6]``
and the revision bit's net) loses its wires and is routed again. A net that
only gained pins keeps its wires, and the incremental global route and the
detailed route add the new branches to them. No placement, sizing,
buffering, tie or fill step runs, and the stage stops if any cell, fill and
taps included, has changed master, place or orientation. The spares'
dont_touch is lifted for the edit and given back after it. The stage times
the paths through the change on its extracted wires at both corners and
stops on a miss, which is then mended in the change file with spare delay
cells or buffers placed like any gate. None was needed: the worst hold path
at FF is the new register's own loop at +49.9 ps, and the worst setup path at
SS has +293.0 ps.

The nets that the change joins are routed today on M1 to M6. The data bit
``wdata_q[6]`` reaches M6 in both polarities and so does the refusal net
that is nearest to the group. The router reworks parts of a joined net
beyond its new branch, so the plan is to change M1 to M6 and the vias V1 to
V5, and to keep M7, M8, M9 and V6 to V8 unchanged, with each signal taken
from a net that lies within M6. The incremental global route is held to M2
to M6 (clock M4 to M6), and ``scripts/eco_layers.py`` fails the stage if the
routed result differs on any layer outside the plan. The frozen table of the
release 1.3 sign-off keeps the same layers.

A smaller plan did not hold. With the global route held to M4 and the nets
taken regardless of their layers, the router still put M5 and M6 wires on
the new branches and reworked the 40-pin reset net on M7. Holding the
detailed router to M6 made it rework nets with pins and wires on M7 (145
violations at first, and 2 left outside the die at ``scan_in[4]``). Keeping
M5 and M6 would take the held-net method: every other net made a fixed
special net in a scratch session, the changed nets routed there and spliced
back. It was not tried for this release.

The goals are no cell added, removed, resized or moved. The plan touches 19
nets: the 6 new nets, the 9 existing nets that gain a load (the seven
signals, the STATUS read data net and the clock leaf), the group's two tie
nets, and the revision bit's two nets. Sign-off counts a net as rerouted
when its wires change, so the open net of the revision bit's TIELO, which
has no wire, is not counted, and 18 are planned. The goal allows 22, a
fifth more for neighbours that the router may move.

Clock trees and offsets
-----------------------

``clk_link`` enters at mid-height on the east edge and ``clk_fab`` at
mid-height on the west edge. The macros' clock pins hang on the register tree
rather than a tree of their own. The clk_cfg divider sits in the TX channel at
mid-height, clocked from the clk_link root buffer and kept out of clk_link's
balancing because it is the source of clk_cfg. Its next-state gate sits beside
it, and the next flop of its scan chain is driven through a buffer there, so
the net that starts clk_cfg stays a few microns long. clk_cfg runs north on a
double-width trunk to the config block. ``clk_cfg_out`` is driven from a
clk_cfg leaf balanced to the median of the config registers, so the AXI
ports see only the tree's skew against the forwarded clock.

The skew schedule is designed in from the first placement. The queue macros'
clock pins, the TX register and the credit input register each have a
separate leaf cluster, so an offset can be applied where placed timing calls
for one. Each offset stays within 120 ps of its tree's median latency and is
listed with its path and the slack with and without it. An early clock on the
TX register or the queue macros moves hold onto the paths they launch, at the
FF corner and at chain boundaries in shift mode, and that hold counts against
the hold-buffer budget.

The offsets that were tried, each timed by sign-off with and without it, are
listed in *Trevally-VCS skew schedule*, and none is kept. The queue read data
reached the TX register with about 600 ps to spare at SS in run cts-3, so the queue macros'
late clock costs nothing that binds. The port registers lose from an offset,
because their ports have a minimum delay of 0 ps: an early TX register or a
late credit input register needs hold buffers on its port path at FF, and
those take more at SS than the offset gave.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Budget
     - Derivation
     - Figure
   * - cells
     - NUM_VC = 16, set from the first synthesis
     - about 50,000 (estimate)
   * - area
     - 6,300 um2 cells + 4,634.8 um2 macros
     - 10,935 um2
   * - core
     - 10,935 / 0.54, 1.6:1
     - 112.54 x 180.09 um
   * - utilization
     - cells and macros over core, at the start
     - 54%
   * - east ports
     - 1000 - 650 - 30 (3% uncertainty)
     - 320 ps each way for register, wire and buffer
   * - west ports
     - in 909 - 400 - 27, out 909 - 450 - 27
     - 482 ps in, 432 ps out
   * - north ports
     - 2000 - 1000 - 60, against ``clk_cfg_out``
     - 940 ps each way
   * - queue read to TX
     - 1000 - 30 - 240 (read data) - mux, wire and setup
     - about 630 ps spare (estimate)
   * - credit loop
     - pipeline above, both end cycles counted
     - 6 cycles (c to c+5), 6 allowed
   * - clk_cfg insertion
     - 40 ps to the divider, 95 ps through it, 185 ps of tree
     - 320 ps (estimate) against 420 ps
   * - clk_link, clk_fab insertion
     - target
     - at most 350 ps
   * - skew
     - per domain, offsets aside
     - at most 80 ps
   * - offsets
     - from the tree's median latency
     - within 120 ps
   * - IR drop
     - 3% of 0.63 V on each rail
     - 18.9 mV on VDD and on VSS
   * - hold buffers
     - 10% of 6,300 um2
     - under 630 um2 (8,600 BUFx2 equivalents)
   * - SLVT
     - of all cells, by count
     - at most 25%

The east budget is the tightest port budget. The TX register's clock-to-output
and the short wire across QB fit inside 320 ps with room for an output
buffer. A port register sits near the mean clock arrival unless it is listed
as an offset, because the port budgets count from that mean.

The macros draw 9 x 1.2 + 9 x 0.9 = 18.9 mW, which is 30 mA at 0.63 V. The
heaviest column is QA, with 6.0 mW (9.5 mA) in a strip 8.36 um wide, and FA
follows with 4.5 mW. We share the 18.9 mV per rail as one third each for the
M8 and M9 mesh with M6 and M7, for the M5 straps, and for the M1 and M2
rails. The cells' power comes from the workload run's activity, and the
IR-drop figure is planned for sign-off. The limit is the block's own, and the
drop of the chip's grid to the block's supply pins adds to it.

SLVT cells are kept for the arbiter's one-cycle loop and the east port paths
where RVT misses, and the count is checked against 25% after each placement.
The hold-buffer and SLVT shares count the same cells: every standard cell of
the layout, tie cells, spares, clock-tree buffers and hold buffers included,
with macros, taps, fill and decap set aside. A hold buffer is one that hold
repair has inserted (named ``hold`` and a number), and a cell's Vt is read
from the end of its master's name, so a cell of any other Vt stops the count.
All timing and power figures that include the macros are estimates until a
corner-accurate macro model exists.

Release 2.0, the 1.1 GHz speed grade
------------------------------------

Release 2.0 is a new base-layer die that runs clk_link at 1.1 GHz and also
serves the 1.0 GHz grade. Its function is release 1.3's, and ID reads
0x5456_0200. The outline, the pins and their order are release 1.0's, so the
LEF stays the same, and the spare cells and the revision field are placed as
in release 1.2. Every other target of the requirements stands. The die is
signed off under the limits of both grades, and nothing visible at the ports
changes between them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
     - Note
   * - clk_link
     - 1000 ps
     - 909 ps
     - PHY lanes at 32 and 35.2 Gb/s
   * - clk_cfg, clk_cfg_out
     - 2000 ps
     - 1818 ps
     - clk_link divided by two
   * - clk_fab
     - 909 ps
     - 909 ps
     - 0.8 to 1.1 GHz under DVFS, timed at 1.1 GHz
   * - setup uncertainty
     - 30, 27.3, 60 ps
     - 27.3, 27.3, 54.6 ps
     - 3% of clk_link, clk_fab and clk_cfg, rounded up to 0.1 ps (3% of
       1818 ps is 54.54 ps)
   * - crossing and reset bounds
     - 909 ps
     - 909 ps
     - the shorter of clk_link and clk_fab
   * - port budgets
     - the same in ns
     - the same in ns
     - PHY 650 ps, fabric 400 and 450 ps, AXI 1.0 ns

The constraints read the link period once, in ``constraints/grade.sdc``
(909 ps, or ``LINK_PERIOD_PS``), and derive the rest from it.

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

The port budgets are fixed in nanoseconds by the PHY adapter's serializer
retiming, so the faster clock takes its time from the logic at the east edge.
The first figure of each row is the period less the budget and the
uncertainty. On the trial's paths the clock tree's OCV (the late launch
against the early capture, less the pessimism that the common path removes)
and the capturing flop's setup take more, and the last column gives what is
left for logic and wire on the worst path of run trial-1.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Budget
     - Derivation
     - Figure
   * - east ports
     - 909 - 650 - 27.3; the input also loses 31.1 ps of clock OCV (the
       reference pin late, the capture early) and 17.5 ps of setup, the
       output 26.3 ps of OCV less 12.2 ps of common path
     - 231.7 ps each way (320 ps at 1.0 GHz); 183.1 ps in and 217.6 ps out
       on the trial's paths
   * - west ports
     - in 909 - 400 - 27.3, out 909 - 450 - 27.3
     - 481.7 ps in, 431.7 ps out (unchanged)
   * - north ports
     - 1818 - 1000 - 54.6, against ``clk_cfg_out``
     - 763.4 ps each way (940 ps)
   * - queue read to TX
     - 909 - 27.3 - 240 (read data) - mux, wire and setup
     - +507.1 ps on the read data and +201.5 ps on the bypass select to the
       516 mux inputs in run trial-1 (estimates, from the macros' typical
       view)
   * - credit loop
     - the link pipeline, both end cycles counted
     - 6 cycles, 5.45 ns
   * - one-cycle loops
     - 909 - 27.3 - 26.4 (clock OCV on the grant loop, after 12.2 ps of
       common path), less the flop's clock to output and setup
     - 752.9 ps on the grant loop's worst path, of which it uses 721.7 ps

The credit-to-flit bound and the throughput target are counted in link
cycles, so the pipeline keeps its stages and the GPU sizes its buffer on the
same 6 cycles. With equal link and fabric frequencies the ingress must still
move one flit per link cycle, since the fabric can offer one in every clk_fab
cycle. The throughput figure of 1000 then needs clk_fab at least as fast as
clk_link, and the grade's workload run measures it with both at 909 ps
(*Trevally-VCS interface*, section Throughput figure). At a lower DVFS point
of clk_fab the link sends what the fabric offers.

Timing trial
~~~~~~~~~~~~

Run trial-1 built the folded RTL through global route at 909 ps with the
floorplan and scripts of release 1.2, scan, clock gates, OCV and uncertainty
in, and nothing changed for speed. No end fails. The table gives the worst
setup slack of each class at SS in functional mode on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Class
     - 909 ps
     - 1000 ps
     - What binds
   * - fabric counters (clk_fab)
     - +25.3
     - +25.3
     - held-not-zero flags select the spend into a ripple of seven full
       adders of the owed count; the capture flop is clocked 29 ps early
   * - enqueue list advance
     - +28.9
     - +117.2
     - entry compare and a 128-way select with two large fan-outs, 23 of
       25 cells already SLVT
   * - grant loop
     - +31.1
     - +119.4
     - eligibility, priority after the last grant and the idle-credit
       update, 20 of 24 cells SLVT; the grant register itself has +71.9
   * - PHY credit inputs
     - +35.8
     - +124.1
     - 650 ps input delay, three hold buffers (101 ps at SS), port buffer
   * - TX outputs
     - +39.7
     - +128.0
     - clock to output 75 ps, port buffer 41 ps, one hold buffer 50.5 ps
   * - credit manager, reallocation
     - +42.7
     - +131.0
     - the ratio product, full adders in LVT
   * - configuration to and from clk_link
     - +51.2
     - +139.5
     - clk_cfg reset synchronizer to the pool size
   * - queue read through the bypass mux
     - +201.5
     - +289.8
     - bypass select to 516 mux inputs; the read data has +507.1
   * - configuration at 1818 ps
     - +415.1
     - +591.7
     - AXI address register to the pending settings
   * - crossing bounds
     - +576.7
     - +576.7
     - clear mask to the error bits, against 909 ps

Hold at FF is +7.7 ps in functional mode and +7.1 ps in shift mode, both on
``phy_credit[3]``. The 5,281 hold buffers take 5.13% of the standard-cell
area, and a repair to the flow's 10 ps margin would add about 142 more. SLVT
cells are 10.3% of the cells. The trial's report gives a spread of the
clock arrivals at SS of 35.5, 22.5 and 2.6 ps for clk_link, clk_fab and
clk_cfg, and a largest latency of 273.7, 168.8 and 372.7 ps. These are not
the figures of the project's target check (the divider's register is left
out and FF takes late latency), but they lie well inside the targets. The same layout, routed, passed sign-off's
slack check with +35.4 ps of setup and +8.7 ps of hold. Run trial-2 took it
on through the timing ECO stage, and sign-off's slack, clock and electrical
checks passed with +33.5 ps of setup at SS on the PHY credit input and
+9.4 ps of hold at FF. Run trial-3, the whole sign-off at this grade
without a recorded row, passed every check of sign-off but the record (setup
+35.1 ps, hold +9.7 ps) and every own check but the spare check, which still
reads release 1.3's spare map. None of them is a sign-off of the block.

Plan by class
~~~~~~~~~~~~~

No class needs a change at the ports to close at 909 ps, and none needs one
now. The block meets the grade with the scripts of release 1.2, so the next
release keeps them and closes with sign-off's whole run in both grades. The
margins are thin (25 to 43 ps on the six tightest classes), so each class has
a planned fix, in the order in which it is to be tried if a later netlist or
sign-off's extraction takes the margin away. The Vt gains come from the
carry delays of the kit's full adder in the record of run trial-1 (SLVT 16%
faster than LVT and 32% faster than RVT) applied to the adders of each path.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - Fix and where it belongs
     - Expected gain
   * - fabric counters
     - Vt first: six of the seven carries of the owed count are LVT and one
       is RVT, and SLVT has room under its 25% budget. Then the RTL: a
       registered held-not-zero flag for each VC, written with the counts,
       takes the flag gates out of the cycle without changing a port's
       cycle. The early capture leaf is the tree's, and an offset there
       would cost hold at FF.
     - about 56 ps from Vt (16% of 255.3 ps of LVT carries, 32% of 46.6 ps
       of RVT), capped by the next 15 ends under 50 ps; the flag gates'
       share from the register
   * - enqueue list advance
     - the RTL, since the path is almost all SLVT. A prefetched third entry
       alone does not help: after grants in two cycles running from one VC
       the new second entry is the next of the third, so two table selects
       still fall in one cycle. The refill is split over two cycles instead
       (the next pointer is read in the cycle after the grant, the entry's
       fields one cycle later), with a fourth pointer or the third entry's
       fields one cycle behind. The sequence must be shown for lists of 1
       to 4 entries with an append in a grant cycle, and the queue's order
       and the pipeline's cycles stay the same.
     - one of the two 128-way selects, not yet estimated from a path
   * - grant loop
     - Vt first: five of the six select cells after the pick (183.9 of
       216.8 ps) are RVT or LVT. The idle counts are already selected from
       precomputed values, so the RTL has only the select left; a registered
       one-hot donor and receiver would make the grant's use an AND instead
       of a mux. The class also holds the grant register's own path
       (+71.9 ps), which neither fix touches.
     - at most 40.8 ps for the class (up to the grant register's +71.9 ps)
   * - PHY credit inputs
     - none in logic, since the path is the input delay, three hold
       buffers and the port buffer. Its window is fixed by the port:
       setup +35.8 ps at SS against hold +7.7 ps at FF. A later clock on
       the credit input register would move setup to hold one for one, and
       the hold buffers then cost 2.2 to 2.7 times as much at SS, so no
       offset is planned. If the margin goes, the three buffers are
       replaced by one HB4xp67 delay cell at the ECO stage, placed by its
       script, since repair does not use that cell.
     - about 16 ps (one delay cell gives the same 37.2 ps at FF for about
       84 ps at SS, against 100.6 ps)
   * - TX outputs
     - the buffered outputs (``phy_tx_flit[74]`` has one of 50.5 ps) got
       their hold buffer from the repair because they were under its 10 ps
       margin, so their hold without it is to be timed before it is taken
       out. An earlier TX register clock is the second step: the shift
       paths from the TX register into the bypass registers have +13.7 ps
       of hold at FF, 3.7 ps above the margin, and an early offset at SS
       shrinks to 0.59 of itself at FF, so about 6 ps of offset is free of
       new hold buffers.
     - not yet derived for the hold buffer; about 6 ps from an offset. Both
       to be timed by sign-off at -6 and -10 ps in both modes first
   * - credit manager, reallocation
     - Vt: the nine carries of the ratio product are LVT, and SLVT has
       room. The RTL is left as it is, because the move's cycle after the
       epoch tick is specified, and a register in the product would move it.
     - about 54 ps (16% of 338.3 ps)
   * - configuration to clk_link
     - none needed; a multicycle path is not planned, because the pool
       size loads only while its consumer is held, and a proof of that
       would be the cost
     - none
   * - queue read, configuration, crossings
     - none
     - none

A class that could not close at 909 ps without a change visible at the
ports would be one whose path is all port budget. Only the two PHY classes
come close: 650 ps of the 909 ps period belong to the PHY adapter, and what
is left (183.1 ps in and 217.6 ps out on the trial's paths) holds a register,
a port buffer and the hold repair that the 0 ps minimum delay calls for. Both
fit, with +35.8 and +39.7 ps, so the ports keep their cycles, budgets and
registers. What changes at the ports is only what the grade itself changes:
the clk_link and ``clk_cfg_out`` periods and, with them, the time left
inside the block for the budgets in nanoseconds.

What else the grade needs
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold margins shrink with the grade. Release 1.2 signed off with +12.1 ps
  at FF, while the 909 ps layout has +7.1 ps in shift mode on the global
  routes (run trial-1), +8.7 ps routed and +9.4 ps after the timing ECO
  stage (run trial-2), all under the flow's 10 ps margin. The setup repair
  at 909 ps swapped 5,548 cells' Vt and shortened minimum paths, and the
  shift-only paths from clk_cfg into clk_link registers, which the flow's
  functional repair never sees, sit at about +7 ps. After its functional
  repair at both corners, the timing ECO stage therefore repairs hold to the
  10 ps margin in each mode's sign-off constraints with the fast corner
  alone. On run trial-3's layout the flow's timer finds no miss in either
  mode (+11.0 ps func, +10.7 ps shift, on ``phy_credit[3]``), so the layout
  is kept, and sign-off still reads +9.7 and +9.8 ps (run signoff-20),
  because its extraction gives that path about 1.2 ps less. The 0 ps target
  is met and the flow's margin is not, in sign-off's view.
- The skew schedule is made again at 909 ps (run cts-5), and no offset is
  kept. The TX register 5.8 ps early raised its outputs from +61.8 to
  +69.4 ps with 2 hold buffers more, but it cannot raise the block's worst
  setup, which is the PHY credit input. At 10.9 ps early the TX outputs
  took hold buffers and fell to +48.6 ps, and the credit input 4.5 ps late
  lost 0.6 ps.
- The spare cells are placed by the release 1.2 script on the new netlist.
  The placement stage's log of run trial-1 gives 59 control and 11
  datapath groups, 179.3 um2 and 2.37% of the standard-cell area at the
  start of placement against the 2.5% ceiling (about 10 um2, three control
  groups, below it), and the worst register 13.77 um from a spare flop and
  the worst cell 18.11 um from a spare buffer. A new spare map and
  base-layer digest are written from the routed release 2.0 layout, with no
  spare used, and ``make spare-check`` measures them there.
- The outline and signal pins are held by ``make check-pins`` and the views
  check against release 1.0's tables, as in release 1.2. The views check
  also holds the LEF's supply pins and obstructions to a table of release
  1.0's LEF, all but the router's wires between the core and the die edge,
  which a new netlist changes. The integration notes list that difference.
- The 1.0 GHz grade of the die has its own sign-off configuration,
  ``signoff/trevally_vcs_1000.toml``, with a design file whose clk_link is
  1.0 ns, written from the head's by make, and ``LINK_PERIOD_PS`` = 1000 for
  the constraints. Its own name keeps its recorded figures apart from those
  of release 1.2 under the same limits. At 1.0 GHz the fabric side, timed at
  909 ps in both grades, binds (+25.3 ps on the trial's global routes).
- IR drop scales with the clock: release 1.2's 2.06% becomes about 2.3% at
  1.1 GHz if the power does, under 3%. Sign-off measured 2.14% (VDD) at
  1.1 GHz and 2.06% at 1.0 GHz (run signoff-20).

Run signoff-20 signed the die off at both grades from one clean build:
SIGNOFF PASS under ``signoff/trevally_vcs_1100.toml`` with setup +35.1 ps
at SS and hold +9.7 ps at FF, and under ``signoff/trevally_vcs_1000.toml``
with setup +39.1 ps, with every own check passing at both grades. None of
the fallback fixes above was needed, so none was built.

Release 2.1, power and area recovery
------------------------------------

Release 2.1 is the release 2.0 die with less power and fewer cells. Its
function, register map, ID, outline, pins, pin order, macro places and
floorplan are release 2.0's, and it is signed off again at both grades. The
push to 909 ps left the standard cells with 28.13 mW on the workload, 60,419
placed cells against the estimate of about 50,000, hold buffers at 6.00% of
the standard-cell area and SLVT at 10.16% of the cells. Only the TX
formatter's three register groups sit behind clock gates, and every other
register that loads now and then holds its value through a multiplexer that
is clocked in every cycle.

ID still reads 0x5456_0200, because the function and the register map do
not change and the testbench reads that ID. Software therefore sees the same
block, and release 2.1 is told apart from release 2.0 by its layout: its
GDS and base-layer digest (*Spare cells*), the hand-off views built from it,
and the release table, which gives each release's commit and run. Its
revision field works as in release 2.0, so a metal-only revision of 2.1 that
moves bit 0 reads 0x5456_0201.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off measures power on the workload run of the testbench at the TT
corner in functional mode, with clk_link at the grade's period and clk_fab
at 909 ps. Its figures of run signoff-20 are these (mW). Standard-cell power
is the total less the macros'. The macro figure is what their typical-only
model gives plus the 1.2 and 0.9 mW per macro that the sign-off limits
state, so it and the totals are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 909 ps
     - 1.0 ns
   * - power_mw
     - 156.861
     - 147.442
   * - internal, switching, leakage
     - 126.365, 9.187, 2.409
     - 117.642, 8.491, 2.409
   * - clock, sequential, combinational
     - 6.138, 15.983, 6.008
     - 5.676, 14.732, 5.639
   * - macros
     - 128.732
     - 121.394
   * - standard cells
     - 28.129
     - 26.047
   * - standard-cell leakage
     - 0.089
     - 0.089

The macros take 82% of the total, since the saturated workload reads and
writes them in every cycle, and nothing in this release changes their
access. The recovery is in the standard cells. ``scripts/power_breakdown.py``
sums sign-off's power table per instance by kind of cell and by unit, with
the routed netlist for connectivity, and checks its sums against the
figures above to 0.01 mW. Its tables for run signoff-20 are in
*Trevally-VCS power breakdown*, and the main ones follow.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Kind (run signoff-20)
     - Cells
     - 909 ps
     - 1.0 ns
   * - registers with a load enable
     - 6,963
     - 9.526
     - 8.662
   * - other registers
     - 3,653
     - 6.457
     - 6.070
   * - clock-tree buffers
     - 561
     - 6.129
     - 5.668
   * - clock gates, the divider
     - 4
     - 0.009
     - 0.008
   * - enable logic
     - 9,060
     - 0.207
     - 0.189
   * - hold buffers
     - 6,246
     - 2.532
     - 2.416
   * - other logic
     - 31,270
     - 3.269
     - 3.034
   * - spares and tie cells
     - 2,662
     - 0.000
     - 0.000
   * - standard cells
     - 60,419
     - 28.129
     - 26.047

A register's power is mostly its clock pin. Fitted over the 9,431 SDFHx1
RVT registers, one draws 1.264 uW at 909 ps with an output that never
changes and 1.399 uW more per transition a cycle, so the 10,616 registers
spend about 13.4 mW on their clock pins alone. The 482 leaf buffers draw
4.569 mW, 0.430 uW for each register clock pin that they drive, and the
tree above them 1.560 mW. Clock pins and the tree are therefore about 19.5
of the 28.1 mW.

Enable logic is the set of cells in a register's D cone that serve only
that register and carry its own value back to its D, which is the
multiplexer that holds the value when the register does not load. A cell
counts when its output loads only the register's D or other such cells,
and when the register's QN reaches one of its inputs, directly, through
inverters and buffers (hold buffers included), or through other enable
cells. Adders and parity
cells (XOR, XNOR, FA, HA, MAJ) compute a next value, so they neither count
nor pass the value on. Hold buffers keep their own kind. The rule finds
enable logic in front of 6,963 registers, and synthesis names 6,939 as
enable registers, with 6,863 in both. The enable logic draws little
(0.207 mW, most of it in front of the FIFO head register, which loads
nearly every cycle), because its output changes only when the register
loads, but it is 9,060 cells.

By unit, the enqueue holds 21,793 cells and 6.82 mW at 909 ps, the TX
formatter 3.89 mW and the fabric credits 3.29 mW, and the clk_link tree
4.06 mW. A cell without a unit prefix is counted to the unit that it feeds,
and a clock-tree cell to the source of its clock.

Leakage of the standard cells is 0.089 mW at both grades, of 2.409 mW in
all (the macros' 2.320 mW is the rest). The 6,137 SLVT cells leak 0.0725 mW
of it (11.8 nW each at TT), the 9,176 LVT cells 0.0105 mW (1.1 nW) and the
45,106 RVT cells 0.0059 mW (0.13 nW).

Hold buffers are classed by the path that they sit on, in this order: a
chain that ends on a scan input; one with an input or output port, or a
macro pin, at either end through buffers and inverters alone; one whose
launching and capturing registers hang on more than one clock source; and
the rest, between leaf clusters of one tree.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class (run signoff-20)
     - Buffers
     - um2
     - Share
     - 909 ps, mW
   * - scan output to scan input
     - 1,558
     - 121.5
     - 1.43%
     - 0.397
   * - port inputs and outputs
     - 2,088
     - 175.0
     - 2.06%
     - 1.081
   * - macro pins
     - 2,506
     - 205.4
     - 2.42%
     - 1.035
   * - shift-mode and other paths between clock domains
     - 12
     - 1.0
     - 0.01%
     - 0.000
   * - leaf cluster to leaf cluster
     - 82
     - 6.2
     - 0.07%
     - 0.019
   * - all
     - 6,246
     - 509.1
     - 6.00%
     - 2.532

Four paths hold two thirds of them. ``fab_flit`` takes 1,347 buffers
(116.5 um2) from the port to the fabric input register, and that register
takes 1,139 more (87.5 um2) to the FIFO macros' write data. The FIFO head
register takes 1,209 (104.5 um2) to the queue macros' write data and the
first bypass register, and the TX register 416 to ``phy_tx_flit``. About
half of the scan class (813 buffers) lies between the TX formatter's gated
trees and their neighbours (the two bypass registers, the TX register and
the FIFO head), because the three gates reach them from the root of
clk_link through trees of their own.

Goals
~~~~~

The targets of the requirements stand at both grades as in release 2.0.
The recovery's own goals are set against run signoff-20 on the same
workload. Standard-cell power must be at least 10% lower, so at most
0.9 x 28.129 = 25.316 mW at 909 ps and 0.9 x 26.047 = 23.443 mW at 1.0 ns.
Each grade's own sign-off configuration carries that goal as a limit on
``power_mw`` with the macros at signoff-20's figure: 128.732 + 25.316 =
154.048 mW at 909 ps and 121.394 + 23.443 = 144.837 mW at 1.0 ns. Because
the macro figure is an estimate, the release record also gives the
standard-cell figure of each grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Release 2.0 (run signoff-20)
     - Release 2.1
   * - standard-cell power, 909 ps and 1.0 ns
     - 28.129, 26.047 mW
     - at most 25.316, 23.443 mW
   * - ``power_mw``, 909 ps and 1.0 ns
     - 156.861, 147.442 mW
     - at most 154.048, 144.837 mW
   * - standard-cell leakage, both grades
     - 0.089 mW
     - lower
   * - placed cells, spares included
     - 60,419
     - at most 58,400
   * - hold buffers
     - 6.00% of standard-cell area
     - at most 5.0%
   * - hold at FF, sign-off
     - +9.7 ps func, +9.8 ps shift
     - at least +10 ps in both modes
   * - SLVT
     - 10.16% of cells
     - at most 10.16%
   * - setup at SS, functional mode, 909 ps
     - +35.1 ps
     - at least +20 ps

The SLVT and hold-buffer shares are taken on the new design, so fewer cells
make them harder: the SLVT count and the hold-buffer area must fall at
least as fast as the cells and the area do.

Recovery plan by class
~~~~~~~~~~~~~~~~~~~~~~

The gains below are estimates from the tables of run signoff-20 and the
workload's activity, and they assume that the rest of the netlist stays as
it is.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Measure
     - 909 ps, mW
     - 1.0 ns, mW
     - Cells
   * - (a) clock gates on rarely loading groups
     - 6.76 (8.72 with exact enables throughout)
     - 6.22 (8.02)
     - -4,281 (-6,797)
   * - (b) gates as leaf drivers, the TX gates at the leaves
     - 0.18, besides the leaf buffers counted in (a)
     - 0.16
     - about -15
   * - (c) Vt and drive recovery
     - 0.006 of leakage, drive not estimated
     - 0.006
     - none
   * - (d) hold buffers at their cause
     - 0.53 for 1,300 buffers
     - 0.50
     - -1,300
   * - (e) flow parasitics as sign-off's
     - none
     - none
     - none
   * - all
     - 7.47, to about 20.66 mW
     - 6.89, to about 19.16 mW
     - about 54,820 cells

That is about 26% below release 2.0 at both grades. The 10% goal needs
2.81 mW at 909 ps and 2.60 mW at 1.0 ns, which the per-entry gates alone
give twice over (5.14 and 4.73 mW). The cell goal holds with (a) alone. On
about 54,820 cells, 10.16% allows 5,570 SLVT cells, so (c) must take at
least about 545 cells off SLVT beyond the 22 that (a) removes. The standard-cell area falls to about
8,066 um2 with (a), so the hold buffers must come down to 403 um2, at least
106 um2 (about 1,300 buffers) below today. On the design review's figure of
about 7,960 um2 that is 397.7 um2 (review row 74); the goal is the share, at
most 5.0%, on the area that the release measures.

Clock gating
^^^^^^^^^^^^

Each gate is a ``trv_clock_gate`` (ICGx2, SE tied to ``scan_mode``). A
register behind a gate loads its new data on every gated edge, so its
enable multiplexer goes, and a register with a synchronous clear keeps one
gate for the clear. At 909 ps a gated register saves its 1.264 uW of clock
pin and its 0.430 uW share of the leaf buffer in every cycle that the gate
stays shut. A gate costs 1.300 uW (the TX gates' own internal power) and,
for every leaf driver that the gates add, 3.236 uW of the tree above the
leaves. The open share of a gate on its exact load condition is taken as
twice the transitions per cycle of the busiest register behind it. A gate on
a registered superset of the load is taken to be open in every cycle if any
of its registers loads on the workload.

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 8 10 12 12

   * - Group
     - Gate per
     - Registers
     - Gates
     - Enable
     - 909 ps, mW
     - Cells
   * - enqueue entry state (timestamp 12, length 4, first, kind, wrap 2,
       next_entry 7 per entry)
     - entry, with next_entry on a gate of its own (256)
     - 3,456
     - 256
     - exact
     - 5.138
     - -3,508
   * - list heads and info
     - VC, head and tail apart
     - 944
     - 32
     - superset
     - 0.183 (exact 1.598)
     - -11 (-1,670)
   * - deficits
     - VC
     - 144
     - 16
     - superset
     - -0.051 (exact 0.142)
     - +9 (+3)
   * - idle and in-flight credits
     - VC, each count apart
     - 256
     - 32
     - superset
     - -0.108 (exact 0.244)
     - +20 (-831)
   * - reallocation weighted, delay_snapshot, group limits
     - array
     - 520
     - 4
     - exact
     - 0.940
     - -686
   * - region map
     - the map
     - 128
     - 1
     - exact
     - 0.231
     - -133
   * - configuration registers (weights, region sizes, ratios, epoch)
     - byte written by one AXI write
     - 336
     - 42
     - exact
     - 0.428
     - +27
   * - all
     -
     - 5,784
     - 383
     -
     - 6.761
     - -4,281

The gated registers are 54% of the 10,616 register clock pins. The list
heads, deficits and credits load on the grant of the same cycle, whose
path is the grant loop, so their exact enables would reach the gate deep in
that loop. They are planned with registered supersets (a VC that is
eligible, gets a credit back, takes part in a move or appends, or a
timestamp rollover), and the exact enable is tried only where sign-off
times it with the gate's earlier clock and the loop keeps the setup goal.
On this workload all 16 VCs are served, so their deficits and credits
change and a superset gate is taken as open in every cycle. They are gated
all the same, as the scope of this release asks, at a cost of about
0.16 mW, and the list heads give 0.18 mW. The per-entry state is the saving, because only the
timestamps of entries 0 to 2 change on the workload, so the gates of the
other 125 entries stay shut.

The rules for every gate are these.

- Clock. A gate takes its clock from the input net of the leaf buffer
  nearest its registers and drives those registers directly, so they keep
  the leaf latency and count in their domain's skew and insertion targets.
  No gate drives another gate or a buffer. The gate's clock is one leaf
  buffer earlier than its registers', and the enable must meet the gate's
  setup at SS against that clock, which sign-off's slack check times.
- Enable. Every enable must reach its gate in time at SS, and sign-off's
  slack check times each one. A group's enable is true in every cycle in
  which any of its registers would load or clear.
- Scan. SE is ``scan_mode``, so every gate is transparent in shift mode and
  the chains shift through gated registers on every edge, as today. The
  enable and its logic are on the chains like any other register.
- Reset. A synchronous clear is part of its group's enable, so the gate
  opens while the clear is asserted and the registers take their reset
  value. Every clear is held for at least two edges of its clock by its
  reset synchronizer, which covers the latch's half cycle, so the minimum
  reset lengths do not change. Groups without a clear (the entry and
  reallocation state) are written before they are read, as today.
- Four-state. The gate's latch is unknown at power-up until the first low
  phase of its clock. A clear's enable is 1 while the reset is asserted, so
  the latch and the registers are known by the end of reset, and the
  four-state test must show no control output unknown after reset.

Gates as built
^^^^^^^^^^^^^^

The RTL puts 8,084 of the 10,616 registers (76.2%) behind 430 gates, three
of which are the TX formatter's from release 2.0. Most groups are gated on
their exact load condition, and their hold multiplexers are gone. The list
heads, deficits and credit counts load on the grant of the same cycle, which
comes too late for a gate. Their gates open on a superset of the load, and
the registers keep their own enable logic and hold multiplexer, so a gate
that opens without a load costs only power. The wrap counts
have gates of their own, eight entries a gate, which open at a rollover and
at a write into the group. Each count keeps its step logic, so the siblings
of a written entry keep their counts.

Depth is the number of cells between registers and the gate's enable pin.
Several enables are deeper than four cells, and sign-off's slack check
times every gate's enable at SS against the gate's clock. In the
development build of run cts-7 the worst enable has +24.2 ps at SS at
909 ps (``u_credit_mgr.u_gate_control``, from the clk_cfg reset
synchronizer) and +112.5 ps at 1.0 ns, and the worst enable hold at FF is
+58.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 16 34 10 12

   * - Group
     - Gates x registers
     - Enable
     - Kind
     - Depth
   * - entry timestamp, length, first bit and kind
     - 128 x 18
     - ``head_valid`` and ``allocate_entry`` equal to the entry
     - exact
     - 2 to 3
   * - ``next_entry``
     - 128 x 7
     - a new entry linked behind this one
     - exact
     - 6 to 8
   * - wrap counts
     - 16 x 16
     - a rollover, or a write into the group's eight entries
     - exact
     - 3
   * - list head
     - 16 x 35
     - block clear, rollover, an arrival, or a queued flit with an idle
       credit
     - superset
     - 3 to 4
   * - second entry
     - 16 x 33
     - rollover, an arrival, or the VC's successor fetch
     - superset
     - 3
   * - deficit
     - 16 x 10
     - link reset, a candidate VC, or a positive deficit with no flit
     - superset
     - about 5
   * - quantum copies
     - 4 x 32
     - link reset, or a weight of the gate's four VCs changed
     - exact
     - about 6
   * - idle and in-flight credits
     - 16 x 17
     - link reset, a credit pulse, a flit with an idle credit, or an
       armed move that names the VC
     - superset
     - about 5
   * - credit manager setting copies
     - 3 gates of 28, 32 and 32
     - link reset, or the setting changed
     - exact
     - about 6
   * - prepared move
     - 1 x 28
     - ``choice_valid``
     - exact
     - 0
   * - reallocation snapshot
     - 8 x 26
     - ``start``
     - exact
     - 12 to 14
   * - reallocation weighted delay
     - 8 x 26
     - first stage valid
     - exact
     - 0
   * - reallocation groups, choice
     - 4 x 34, 1 x 8
     - second and third stage valid
     - exact
     - 0
   * - region map
     - 4 x 32, with the pool size (8)
     - block reset until its acknowledge
     - exact
     - 2
   * - credit-return counts
     - 16 x 16, pool 1 x 16
     - block clear, or a freed entry of the VC (of the pool)
     - exact
     - about 6
   * - configuration settings (clk_cfg)
     - 1 x 28
     - configuration reset, or a write of CONTROL, EPOCH, GAIN or FLOOR
     - exact
     - about 4
   * - ratios, weights, region sizes (clk_cfg)
     - 8 x 8, 16 x 8, 16 x 8
     - configuration reset, or a write of that byte (for a region size, a
       RESERVE write that is not refused)
     - exact
     - up to about 15
   * - TX formatter (release 2.0)
     - 3 gates, 1,544 registers
     - ``bypass_grant``, ``bypass_shift``, ``read_valid`` and the link
       reset's port copy
     - exact
     - as in release 2.0
   * - all
     - 430 gates, 8,084 registers
     -
     -
     -

Clock tree
^^^^^^^^^^

With every gate hung as a leaf driver, the gated registers no longer load
the leaf buffers, so about 263 leaf buffers' worth of load goes, and the
tree builder balances the remaining leaf buffers over the ungated loads. A
gate with more registers than a leaf buffer drives today (about 24) is
cloned, one per leaf cluster, with the same enable. The TX formatter's three
gates, which drive 1,544 registers through trees of their own from the root
of clk_link and are open 97.6% of the cycles, are hung the same way. That
removes the 15 buffers above their 69 leaves (0.179 mW at 909 ps,
0.163 mW at 1.0 ns) and puts the TX registers on the leaf latency of their
neighbours, which the scan class of hold buffers needs.

Vt and drive recovery
^^^^^^^^^^^^^^^^^^^^^

After the timing ECO, a scripted stage moves cells to the next higher Vt
(SLVT to LVT, LVT to RVT) or the next smaller drive, one cell at a time,
largest slack first. A move is kept when every path through the cell keeps
at least +25 ps of setup at SS in functional mode and at least 0 ps in shift
mode, and hold at FF stays at least +10 ps in both modes. The 5 ps above
the +20 ps goal covers the difference between the flow's timer and
sign-off's. The stage reports the SLVT count and share and the leakage
before and after, and it fails when SLVT ends above 10.16% of the cells.
Each SLVT cell moved to LVT saves about 10.7 nW at TT, so the 545 moves
that the share needs save about 6 uW, and leakage falls with the first
one.

Hold buffers
^^^^^^^^^^^^

Each large class is fixed where it starts. The flow's 10 ps hold margin
stays.

- Port inputs. The fabric input registers see ``fab_flit`` and
  ``fab_hdr`` with a 0 ps minimum delay against their clock latency, so
  2.6 buffers a bit make up the latency. Their cluster is clocked earlier,
  within 120 ps of the tree's median, out of the 481.7 ps that the fabric
  input budget leaves. The ``phy_tx_flit`` outputs keep the 650 ps budget
  and are timed without their buffers first.
- Macro pins. The fabric input register reaches the FIFO macros' write
  data, and the FIFO head register the queue macros' write data, through an
  inverter alone, against the macros' clock pins. Run cts-3 found the
  queue clusters 13.7 to 26.2 ps late, which their read side does not need
  (the queue read data has +507 ps at 909 ps). Both groups of clock pins
  move to the latency of the registers that write them, the FIFO's with
  the early fabric input cluster. Each cause is confirmed on sign-off's hold paths at FF before
  the change.
- Scan output to scan input. The TX registers move to leaf latency with
  the gates (above), and the chains are stitched in leaf-cluster order, so
  that a chain leaves a cluster only where it must. Where it crosses between
  clusters of different latency, one lockup latch (DLLx1) replaces the
  buffers.
- Paths between clock domains and leaf cluster to leaf cluster stay with
  the repair, since they hold 94 buffers.

Flow parasitics
^^^^^^^^^^^^^^^

Sign-off reads hold on ``phy_credit[3]`` 1.2 ps worse than the flow's
timer, and the views session times one FAx1 arc 9.5 ps slower than
sign-off. One difference shows in the scripts: sign-off sets each cut
layer's resistance before it extracts (V1 to V3 17.2, V4 and V5 11.8, V6
and V7 8.2, V8 and V9 6.3 ohm), the kit's technology LEF states none, and
the flow's extraction sets none either, so its vias are expected to come
out without resistance. Both time every corner on one extraction. The
flow and sign-off are compared on the worst 100 setup ends at SS and the
worst 100 hold ends at FF in each mode, before and after the cut
resistances are set in the flow's extraction. The flow's
parasitic model and corners are then set so that its hold is never
optimistic against sign-off's on those ends, and the record gives the
differences before and after. The FAx1 arc's cause is named for its whole
class of ends from the same comparison.

As built and measured
^^^^^^^^^^^^^^^^^^^^^

The release differs from the plan above in these points, each with its
run:

- Clock tree (run cts-7). Gates hung as leaf drivers gave 82.3 ps of
  clk_link skew at SS and missed setup (run cts-6), so the tree builder
  places the gates and balances gated and free branches itself. With the
  RTL's RVT ICGx2 it padded every free branch by the slower gate at SS,
  clk_cfg's insertion read 440.4 ps against 420 ps, and the PHY credit
  inputs kept +5.4 ps of setup. The clock tree stage now gives every gate
  the tree buffers' flavour one size up (ICGx3, LVT) and the clk_cfg
  divider's three cells the SLVT flavour. The TX gates stay as in release
  2.0.
- Vt recovery (run recover-1) swaps flavours only, and leaves registers,
  clock cells, gates and the divider as they are. Its rule is +25 ps of
  setup at SS through the cell and its drivers, or no loss where the path
  had less, and hold at FF at least +10 ps or no loss, in both modes.
- Hold buffers (run sta-1). The scan class is fixed by stitching each half
  strip in three columns, without lockup latches; the clock tree and
  global route stages and the ECO pad only ends that miss the margin. The
  port and macro classes were not moved (no clock offset is kept).
- Flow parasitics (run sta-1). The router's extraction read 9.5% more
  capacitance than sign-off's, which is what made its hold optimistic; the
  ECO and recovery sessions now read the open extractor's parasitics,
  equal to sign-off's, and take a gate's inputs one at a time as sign-off
  does, which is also the FAx1 arc's cause for its whole class of adder and
  AO32 ends in the views.

Run signoff-21 measured, against run signoff-20 and the goals:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - 909 ps
     - 1.0 ns
   * - standard-cell power
     - at most 25.316 / 23.443 mW
     - 17.974 mW (28.129)
     - 16.802 mW (26.047)
   * - ``power_mw``
     - at most 154.048 / 144.837 mW
     - 146.671 mW (156.861)
     - 138.165 mW (147.442)
   * - standard-cell leakage (TT)
     - lower
     - 0.041 mW (0.089)
     - 0.041 mW (0.089)
   * - placed cells
     - at most 58,400
     - 51,231 (60,419)
     - the same layout
   * - hold buffers
     - at most 5.0%
     - 4.98% (6.00%)
     - the same layout
   * - hold at FF, func / shift
     - at least +10 ps
     - +10.023 / +10.023 ps
     - +10.023 / +10.023 ps
   * - SLVT
     - at most 10.16%
     - 1.84% (10.16%)
     - the same layout
   * - setup at SS, func
     - at least +20 ps at 909 ps
     - +23.9 ps (+35.1)
     - +25.1 ps (+39.1)

Release 2.0's figure is in parentheses. The registers behind gates are
8,084 of 10,616 (76.2%, against 14.5%), and on the workload a gated
register sees 207.6 clock edges per 1000 link cycles on average and an
ungated one 965.5 (run signoff-21, the power breakdown's clock gating
section).

The H die (release 3.0)
-----------------------

The CPU dies that follow release 2.1 also place bridges on their north and
south edges. The block's rows are horizontal, so it cannot be turned by 90
degrees in the chip, and those bridges get a second layout of the same
netlist: the H die, a 1.6:1 outline with its long edges north and south. The
PHY adapter is on the north edge, the CPU fabric on the south, AXI4-Lite on
the west and scan on the east. A bridge on a south edge takes the same die
mirrored about the X axis, which puts the PHY adapter on its south edge.
Release 3.0 holds both dies, the E/W die (release 2.1's outline, pins and
floorplan) and the H die, and each is signed off at both speed grades from
one checkout.

The H die's RTL, synthesized netlist, function, ID and register map are the
E/W die's, release 3.0's, so everything above this section applies to it.
Only the layout differs, and with it the parasitics and the timing views.
This section gives the H die's floorplan, clocks and budgets. Figures marked
as estimates come from run signoff-21's layout (the E/W die) or from the
arithmetic shown, and the H die's own runs replace them.

Telling the dies apart
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - E/W die
     - H die
   * - cell name in GDS, LEF, Liberty, netlist and SPEF
     - ``trevally_vcs``
     - ``trevally_vcs_h``
   * - sign-off configurations
     - ``trevally_vcs_1100``, ``trevally_vcs_1000``
     - ``trevally_vcs_h_1100``, ``trevally_vcs_h_1000``
   * - outline
     - 117.288 x 187.650 um, long edges east and west
     - 183.708 x 115.020 um, long edges north and south
   * - ``phy_``, ``fab_``, ``cfg_``, ``scan_`` edges
     - east, west, north, south
     - north, south, west, east
   * - placement in the chip
     - R0
     - R0 on a north edge, MX on a south edge
   * - RTL, netlist, ID, register map
     - release 3.0's, ID 0x5456_0200
     - the same

The synthesized netlist is release 3.0's, the E/W die's, with only its top
module renamed to ``trevally_vcs_h``, so that both dies can sit in one chip
library. The H die's sign-off designs name that top, and its testbench
instantiates it. Software sees one block. ID reads 0x5456_0200 on both dies,
and the register map, the reset values and every cycle count at the ports
are the same, so a driver neither can nor needs to tell them apart. The dies
are told apart by their layout: the cell name in every view, each die's
spare map and base-layer digest (*Spare cells*), and the release table of
*Trevally-VCS releases*, which gives for each die the commit, the run and
the configurations that signed it off. The revision field works on each die
as in release 2.0, so a metal-only revision of one die reads 0x5456_0201 on
that die alone.

Outline
~~~~~~~

The outline is sized from release 2.1's netlist as the floorplan of run
signoff-21 reports it: 6,068.2 um2 of standard cells and 4,634.8 um2 of
macros. At 54% starting utilization the core needs (6,068.2 + 4,634.8) /
0.54 = 19,820.4 um2. With the E/W die's margin of 2.16 um on every side and
the die at 1.6:1, the die height h solves (1.6 h - 4.32)(h - 4.32) =
19,820.4, so h = 114.813 um and the core would be 179.381 x 110.493 um.
Rounded up to whole sites (0.054 um) and rows (0.27 um), the core is 3,322
sites by 410 rows. The row count 409.2 rounds up to 410, which is also the
even count that mirroring needs (*Trevally-VCS integration notes*, section
Release 3.0, the H die).

==========  =========================================  ==================
area        corners (um)                               size (um)
==========  =========================================  ==================
die         (0, 0) to (183.708, 115.020)               183.708 x 115.020
core        (2.160, 2.160) to (181.548, 112.860)       179.388 x 110.700
==========  =========================================  ==================

The die is 21,130.1 um2 against the locked goal of at most 21,300 um2, and
1.597:1. Starting utilization is 10,703.0 / 19,858.2 = 53.9%. Like the E/W
die's, the floorplan takes these corners as figures and reports the
utilization against them. In the rest of this section a place (x, y) is
given from the core's lower left corner, and die coordinates are 2.16 um
more in each direction.

Macro rows
~~~~~~~~~~

The macros' pins are on one vertical edge in M4, so the rows allow R0 and
MY (and their flips about the X axis), and the E/W die's columns cannot be
turned. The floorplan is bit-sliced instead. The nine FIFO macros stand in a
row along the south core edge, the nine queue macros in a row along the
north one, and FIFO macro k stands below queue macro k, both holding bits 64k
to 64k+63 of an entry. Neighbouring slices pair up with their pins facing a
shared vertical channel, and slice 8, which holds the header, stands alone
in the middle with a channel of its own::

    north pins     [127:0]           [255:128]     credits, VC     [383:256]          [511:384]
    | Q0 | A | Q1 |  | Q2 | B | Q3 | E | Q8 |  | Q4 | C | Q5 |  | Q6 | D | Q7 |   queue row
    |            central band: config at the west end, arbiter and credits under E              |
    | F0 | A | F1 |  | F2 | B | F3 | E | F8 |  | F4 | C | F5 |  | F6 | D | F7 |   FIFO row
    south pins     [127:0]           [255:128]   header, credits   [383:256]          [511:384]

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Slice
     - Orientation
     - Pins face
     - x (um)
     - Channel
   * - 0
     - MY
     - east
     - 0.000
     - A, 8.360 to 27.854
   * - 1
     - R0
     - west
     - 27.854
     - A
   * - 2
     - MY
     - east
     - 38.374
     - B, 46.734 to 66.228
   * - 3
     - R0
     - west
     - 66.228
     - B (its back faces E)
   * - 8
     - R0
     - west
     - 94.280
     - E, 74.588 to 94.280
   * - 4
     - MY
     - east
     - 104.800
     - C, 113.160 to 132.654
   * - 5
     - R0
     - west
     - 132.654
     - C
   * - 6
     - MY
     - east
     - 143.174
     - D, 151.534 to 171.028
   * - 7
     - R0
     - west
     - 171.028
     - D

Both macros of a slice have the same x and orientation, and slices 0 and 7
stand on the west and east core edges. The macros take
9 x 8.36 = 75.24 um of the core width, and the three gaps where two macros
stand back to back take 2.16 um each (6.48 um), which leaves 97.668 um for
the five channels. The four pair channels get 19.494 um each (361 sites) and
channel E the rest, 19.692 um. With the narrowest channel that the floorplan
script allows (16.74 um: 14 um of rows, two 1.08 um halos and 0.54 um for
snapping) the macros would take 165.42 um, so 13.97 um of the core width is
spare and goes into the channels.

The FIFO row stands on the core's south edge (y 0 to 28.00) and the queue
row at y 76.992 to 110.592, 0.108 um below the core's north edge. Both rows
stand at a die y that is a multiple of 0.048 um, the M4 track pitch of the
macros' pins (2.160 and 79.152), rather than on the row grid, so that every
macro pin lies on an M4 track. Between them the central band has rows 106 to
282 (y 28.62 to 76.41, 177 rows or 47.79 um, after the 0.54 um halos). Its
8,573 um2 of rows are about the E/W die's core column (47.5 x 183.33 =
8,708 um2) laid on its side, and it holds the same logic.

The pins of an R0 macro, counted from its south edge, are these. MY keeps
the order, so the two macros of a pair show the same pins across their
channel.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Pins
     - 128x64, queue (um)
     - 64x64, FIFO (um)
   * - ``rdata_out``
     - 0.05 to 9.14
     - 0.10 to 6.17
   * - ``wdata_in``
     - 9.60 to 18.70
     - 7.39 to 13.46
   * - ``raddr_in``
     - 19.15 to 20.04
     - 14.69 to 15.19
   * - ``waddr_in``
     - 20.50 to 21.38
     - 16.42 to 16.92
   * - ``wmask_in``
     - 21.84 to 30.94
     - 18.14 to 24.22
   * - enables, ``wclk``, ``rclk``
     - 31.39 to 31.85
     - 25.44 to 25.75

So the queue macros' read data face the band and their clock pins the north
edge, and the FIFO macros' read data face the south edge and their clock
pins the band.

Channels, taps and the band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel of 19.494 um leaves 17.33 um of rows between the 1.08 um halos,
above the 14 um below which a row gets no taps, so every channel row gets
its endcaps and taps. A back-to-back gap of 2.16 um is exactly two halos and
has no row at all. No other narrow row exists: the macros at the west and
east core edges leave none beside them, and neither does the 0.108 um above
the queue row. The narrowest rows of the H die are therefore 17.33 um wide,
against 14 um in the E/W die's channels.

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Region
     - Contents
     - Rows and load (estimate)
   * - pair channel (A, B, C, D)
     - at the south end the fabric input registers and the FIFO head
       registers of its 128 bits, at the north end the two bypass
       registers, the bypass mux and the TX registers
     - 1,091 um2 of rows in the macro rows. About 640 flops (230 um2 at
       0.36 um2 a scan flop), 128 multiplexers and 70 um2 of hold buffers,
       so near 30%
   * - channel E
     - slice 8's header bits, the credit input registers, ``phy_tx_vc``
       and ``phy_tx_valid``, the idle-credit counters below the credit
       input, the clock entry points
     - 1,103 um2
   * - central band
     - enqueue with its free list, linked lists and per-entry flops,
       arbiter and credit manager under channel E, reallocation, fabric
       credits, reset control, and the config block with the revision
       field at the west end beside the AXI pins
     - 8,573 um2 for about 4,600 um2 of cells

All rows together hold 14,038 um2 for 6,068 um2 of cells, 43% on average.
Each bit runs straight north through its slice: from its fabric pin through
the fabric input register to the FIFO macro, out of the FIFO into the head
register, across the band to the queue macro and the first bypass register,
and out of the queue into the TX register and its PHY pin. The buses
between the two rows (576 bits of FIFO head to queue write data) therefore
run vertically in the channels and the band on M3, M5 and M7, 128 bits in
each pair channel. A pair channel has 406 M5 and 304 M7 tracks, less about
8% for the M5 straps. No data bus crosses a macro.

The floorplan script finds the macros by master and slice number and places
them from these rules: the rows on the south and north core edges, the
slices in the order of the table with slice 8 in the middle, pairs facing
their channel, the channels sharing the width that the macros leave.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 12 32

   * - Edge
     - Ports
     - Count
     - Layers
     - Spacing
   * - north
     - ``phy_*``, ``clk_link``, ``rst_link_n``
     - 535
     - M5, M7
     - 0.135 um, over each channel
   * - south
     - ``fab_*``, ``clk_fab``, ``rst_fab_n``
     - 565
     - M5, M7
     - 0.135 um, under each channel
   * - west
     - ``cfg_*``, ``clk_cfg_out``, ``rst_cfg_n``
     - 108
     - M4, M6
     - 0.443 um, across the central band
   * - east
     - ``scan_*``
     - 18
     - M4, M6
     - spread across the central band

Each slice's bits lie over (north) or under (south) the channel that its
macros face, the lower slice of a pair on the channel's west half:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - North edge
     - South edge
   * - A (slices 0, 1)
     - ``phy_tx_flit[127:0]``
     - ``fab_flit[127:0]``
   * - B (slices 2, 3)
     - ``phy_tx_flit[255:128]``
     - ``fab_flit[255:128]``
   * - E (slice 8)
     - ``phy_tx_vc[3:0]``, ``phy_tx_valid``, ``phy_credit[15:0]``,
       ``clk_link``, ``rst_link_n`` (23)
     - ``fab_hdr[31:0]``, ``fab_valid``, ``fab_credit``,
       ``fab_vc_credit[15:0]``, ``fab_pool_credit``, ``clk_fab``,
       ``rst_fab_n`` (53)
   * - C (slices 4, 5)
     - ``phy_tx_flit[383:256]``
     - ``fab_flit[383:256]``
   * - D (slices 6, 7)
     - ``phy_tx_flit[511:384]``
     - ``fab_flit[511:384]``

The long edges use the vertical pin layers, M5 (0.048 um pitch) and M7
(0.064 um pitch), and their pins alternate between the two in bit order.
The pins of a group are spread over its channel, never closer than 0.096 um,
so that each layer keeps at least 0.192 um between its pins (four M5 or
three M7 tracks). The 128 pins of a pair channel take 17.2 um of its 19.494
um at 0.135 um, 0.27 um on each layer, and each layer could hold 101 pins
over the channel against the 64 it carries. Channel E holds 23 pins over
16.8 um on the north edge and 53 over 17.2 um on the south edge. Each bit
drops straight into its channel on M5 or M7 without crossing a macro. The
E/W die spreads the same pins over its whole long edges (0.33 to 0.35 um
apart on average), and the H die's groups are about 2.5 times denser but
still within the tracks.

The AXI pins sit across the central band (die y 30.91 to 78.40), where they
reach the config block without crossing the FIFO or queue row, a pin every
0.443 um alternating between M4 and M6. The scan pins are spread over the
band on the east edge in the same way, 2.66 um apart. The pin table is
the H die's own and is written from these rules, and the views check holds
the LEF to it.

Power grid
~~~~~~~~~~

The grid is the E/W die's, with the strap widths, spacings and pitches of
the flow settings, except for the spacing of the M8 pairs.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 50

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use in the H die
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row boundary, VSS at the core's south and north edges
   * - M5
     - vertical
     - 0.12
     - 5.4
     - joins the rails and crosses every macro's M4 supply bars, VDD and
       VSS 0.072 um apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - crosses each macro five to six times and carries its current to M7
   * - M7
     - vertical
     - 0.544
     - 10.8
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - supply pins; VDD and VSS half a pitch (5.4 um) apart, VSS centred at
       die y 3.51 + 10.8k and VDD at 8.91 + 10.8k
   * - M9
     - vertical
     - 1.6
     - 10.8
     - supply pins; VSS centred at die x 6.16 + 10.8k, VDD at 8.76 + 10.8k,
       1.0 um apart as in the E/W die

The M8 change serves the mirrored placement. M8 is the only supply layer
whose straps the mirror moves, and with the E/W die's pairs (1.0 um apart)
the mirrored die would show its VDD strap below its VSS strap and its lattice
5.3 um away from the unmirrored one, which is not a whole number of the
chip's 0.54 um row pairs. With VDD and VSS half a pitch apart and the
lattice centred on the die's mid-height (115.02 - 3.51 = 111.51 = 3.51 +
10 x 10.8), the mirror maps every VDD strap onto a VDD strap, so one chip
lattice serves both placements. In the flow this is the M8 stripe with an
offset of 1.35 um from the core edge and a spacing of 3.8 um.

Over the macros in rows, each 8.36 um wide macro gets one or two M5 pairs,
because the 5.4 um pitch plus a pair's 0.312 um is less than its width. M7
and M9, at 10.8 um, are wider than a macro, so some macros have no M7 or M9
pair over them and send their current along M6 or M8 to the next one, at
most half a pitch away.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slices (FIFO and queue)
     - M5 pairs over each
     - M7 pair over it
     - M9 pair over it
   * - 0, 7
     - 2
     - 0: yes, 7: yes
     - 0: yes, 7: no
   * - 1, 2, 8, 4
     - 1
     - yes
     - no
   * - 3
     - 1
     - yes
     - yes
   * - 5
     - 2
     - no
     - yes
   * - 6
     - 1
     - no
     - yes

IR drop is estimated with a model of the planned floorplan and grid: the 18
macros placed as above, the grid made by the flow's grid commands, the
resistances of the layers and vias as sign-off sets them, and the supply
taken at the VDD M9 straps as sign-off takes it. Each macro draws what
sign-off counts for it in run signoff-21 (its typical model's power on the
workload plus the limits' 1.2 or 0.9 mW, 7.25 mW for a 128x64 and 7.05 mW
for a 64x64 macro), and the standard cells' 17.97 mW at 909 ps is spread
over the tap cells. The same model of the E/W die's floorplan gives 14.9 mV
(2.13%), against sign-off's 15.0 mV (2.14%) on run signoff-21, so the model
stands for sign-off's check. On VDD, at the TT supply of 0.70 V:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro power
     - E/W die
     - H die
     - Limit
   * - as sign-off counts it (7.25 and 7.05 mW)
     - 14.9 mV, 2.13%
     - 14.7 mV, 2.10%
     - 3%, 21 mV of 0.70 V
   * - the requirements' 1.2 and 0.9 mW alone
     - 3.0 mV, 0.43%
     - 3.8 mV, 0.54%
     - 3%

All figures of the table are estimates, because the macros' power rests on
their typical-only model and the cells' power is spread evenly. VSS was not
modelled, and run signoff-21 read it 0.12% lower than VDD. In the H die the
worst point is FIFO macro 7 (14.7 mV), which stands against the east core
edge with no M9 pair over it, followed by FIFO macro 0 (13.9 mV) at the
west edge. The queue macros read 8.2 to 11.0 mV. The drop stays local to
each macro, so standing in rows rather than columns changes it little, and
the M8 pairing does not change it (the model gives the same drop with the
E/W die's pairs). With the requirements' macro figures
alone the cells set the worst point (3.8 mV at the top of channel C), where
the model puts their power on the endcaps.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Clock
     - Entry
     - Tree
   * - clk_link
     - north edge, centre of channel E (die x 86.59), M7
     - root buffer at the top of the band under channel E, 36 um below the
       pin; leaves in the band, the channels' north ends and the queue and
       FIFO read clock pins
   * - clk_fab
     - south edge, centre of channel E (die x 86.59), M5
     - root at the south end of channel E; leaves in the channels' south
       ends, the fabric credits and the FIFO write clock pins
   * - clk_cfg
     - the divider beside the clk_link root, on its west side
     - double-width trunk west along the band to the config block at its
       west end, about 65 um
   * - ``clk_cfg_out``
     - west edge, near the band's mid-height (die y 54.40), M6
     - a clk_cfg leaf balanced to the median of the config registers

The clk_cfg divider is placed between the config block and the clk_link
root, next to the root and clocked from it, and kept out of clk_link's
balancing as in the E/W die. Its net that starts clk_cfg stays a few
microns long, and the whole distance to the config block is on the
clk_cfg trunk. The farthest leaves of clk_link are 160 to 171 um from its
root (the south corners), against 169 um in the E/W die, and its pin is 36
um from the root against about 79 um there. The trunk from the divider to
the middle of the config registers is about 87 um (65 um across and 22 um
down), against 105 um in the E/W die. So the E/W die's insertion delays of run
signoff-21 (307.1, 167.4 and 342.6 ps at SS for clk_link, clk_fab and
clk_cfg, against 350, 350 and 420 ps) are the estimate for the H die. Skew
is the figure to watch. Channel E carries both clock entries, the clk_link
root, the divider and the first stages of the credit loop, so a tree level
that the builder squeezes into the channel's south end, beside FIFO macro
8's clock pins, comes out late against the band's leaves.

The leaf clusters of the skew schedule keep the E/W die's names, each with
its own driver so that an offset can be applied to it alone.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Cluster
     - Pins
     - Place in the H die
   * - ``queue_0`` to ``queue_8``
     - ``rclk`` and ``wclk`` of queue macro N (clk_link)
     - about 2 um below the north core edge, at y 108.7
   * - ``fifo_read_0`` to ``fifo_read_8``
     - ``rclk`` of FIFO macro N (clk_link)
     - just below the band, at y 25.7
   * - ``fifo_write_0`` to ``fifo_write_8``
     - ``wclk`` of FIFO macro N (clk_fab)
     - beside ``fifo_read_N``
   * - ``credit_input``
     - the 16 credit input registers
     - top of channel E
   * - ``tx_register``
     - the TX formatter's gated registers (TX and both bypass stages)
     - the north ends of the five channels, 150 um across

Known risks against their budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The known risks are paths whose wires the H die's shape changes: the grant
to the queue macros' read address, which now spans the whole queue row, the
read data to the TX registers, and the credit loop from ``phy_credit`` to
the first flit it releases. Their budgets are taken at SS at 909 ps.

The kit's layer resistance and capacitance (its correlation values, which
the flow sets for every timing session) and the SS Liberty of the buffers
give these delays for a wire with repeaters at the best spacing:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - BUFx4, RVT
     - BUFx8, LVT
   * - M4
     - 20.3
     - 0.189
     - 1,109 ps/mm, every 140 um
     - 723 ps/mm, every 110 um
   * - M5
     - 19.3
     - 0.172
     - 1,020 ps/mm, every 150 um
     - 668 ps/mm, every 110 um
   * - M6
     - 11.9
     - 0.176
     - 893 ps/mm, every 220 um
     - 563 ps/mm, every 150 um
   * - M7
     - 12.5
     - 0.147
     - 802 ps/mm, every 200 um
     - 514 ps/mm, every 160 um

The buffers of ASAP7 at SS dominate these figures: a BUFx4 takes 39 ps
unloaded. Run signoff-21's layout agrees. The read address net that the
grant drives there (one BUFx10 to nine macro pins, 77.4 fF) takes 48.3 ps
from the buffer's output to its farthest pin, 100 um away, or 0.48 ps/um.
We count every micron that the H die adds at 1.0 ps/um, the RVT BUFx4
figure on M5, because the Vt recovery moves cells to RVT.

.. list-table::
   :header-rows: 1
   :widths: 26 12 13 13 18 18

   * - Path (cycle)
     - E/W wire
     - H wire
     - Added
     - Slack, run signoff-21
     - H die (estimate)
   * - ``phy_credit`` pin to the credit input register (c)
     - 15 to 22 um
     - under 10 um
     - none
     - +29.7 ps
     - +29.7 ps
   * - credit input to the idle-credit counters (c+1)
     - 22 um to the first gate
     - at most 35 um
     - 13 um
     - +52.7 ps
     - +40 ps
   * - grant register to the read address of the farthest queue macro (c+3)
     - 111 um
     - 114 um
     - 3 um
     - +476.1 ps
     - +473 ps
   * - queue read data to the TX register (c+4)
     - 7 um
     - at most 40 um
     - 33 um
     - +517.8 ps
     - +485 ps
   * - bypass select to the farthest of the 516 TX multiplexers (c+4)
     - 130 um
     - about 90 um
     - none
     - +27.4 ps
     - +27.4 ps
   * - TX register to the ``phy_tx`` pins (c+5)
     - up to 21 um
     - under 10 um
     - none
     - +55.9 ps
     - +55.9 ps
   * - FIFO head register to the queue write data
     - up to 35 um
     - up to 100 um
     - 65 um
     - +314.8 ps
     - +250 ps

The slacks are sign-off's at SS in functional mode at 909 ps on run
signoff-21, except the credit input to idle counters and the read data to
the TX register, which a path report on that run's layout and SS
parasitics gave, because sign-off lists only the worst start of each end.
The wire lengths are Manhattan distances from that layout and from the
places planned here. Several slacks sit near the +25 ps of the Vt
recovery's floor because the recovery spends what the paths have; before
it the bypass select had +201.5 ps (run trial-1).

Each stage of the credit loop keeps its register and its cycle, so the loop
stays 6 link cycles (c to c+5) as specified, with no read-data register. The
H die walks the loop down channel E: the ``phy_credit`` pins over it, the
credit input registers at its top, the idle-credit counters below them, the
arbiter and grant register at the top of the band under it, and from there
the read address spreads across the queue row both ways, 75 and 87 um to
the end macros. Only the credit input to the counters loses margin, and
only if the counters sit in the band rather than in channel E. With slice 8
at an end of the rows instead, that path and the header's VC bits would run
about 85 um to the arbiter and the enqueue.

The read address reaches nine pins along one row, where the E/W die reaches
them in two columns, so its tree is shorter (about 190 um against 260 um)
though its farthest pin is as far (114 against 111 um). The read data gains 33 um against half a
cycle of slack. The FIFO head to the queue write data is the longest bus
of the H die but has setup to spare. Its hold at FF, which took 1,209 hold
buffers in release 2.0, is set by the queue macros' clock clusters, which
stand about 2 um from the north core edge, against the leaves of the head
registers, so those clusters are the first place to look when the class
grows.

What follows the E/W die
~~~~~~~~~~~~~~~~~~~~~~~~

The spare cells are placed by the rules of *Spare cells*: the lattice of
control groups from the core's lower left corner, datapath groups wherever
a cell is farther than the buffer radius from a spare buffer, and the bars
of 15 um and 25 um. The revision field sits next to the configuration
registers at the band's west end. The eight scan chains keep their clocks
and are stitched by location as in the E/W die, and their ports are on the
east edge. The routing layers are M1 to M7 for signals with M8 and M9 for
power, and the CI floorplan check holds the H die to its own outline, pin
edges, keep-outs, orientations, chains and layers.

As built
~~~~~~~~

The H die was built as planned, with three changes that its runs called for. The router reached
the queue macros' pins by a via on the M5 track next to the pin edge, whose pad came within
0.012 um of the macro's own supply bars (989 violations in run h-floorplan-1), so an M5 keep-out
0.1 um deep now lies inside every macro pin edge and the pins are reached on M4 from the
channel. Its hold buffers first came to 5.64% of the standard-cell area, mostly on scan hops
between leaf clusters, so the chains now run in tiles of 5.4 um, about one leaf cluster, with the
registers of each clock gate together (run h-hold-1). A trunk from the clk_link pin to the
registers' centroid lowered the skew but put the credit input registers on a branch of their own.
Each credit input then took three hold buffers and the setup at SS fell to +15.8 ps, under the
+20 ps goal, so the trunk was dropped.

The figures below are release 3.0's, from run signoff-30, with the reset mend's netlist (section
*RTL freeze*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - H die, 909 ps
     - H die, 1.0 ns
     - Goal
   * - setup at SS, functional mode
     - +23.5 ps
     - +24.5 ps
     - at least +20 ps at 909 ps
   * - hold at FF, both modes
     - +10.9 ps
     - +10.9 ps
     - at least +10 ps
   * - standard-cell power
     - 18.33 mW
     - 17.12 mW
     - at most 18.87 mW and 17.64 mW
   * - placed cells
     - 50,661
     - 50,661
     - at most 58,400
   * - hold buffers
     - 4.29%
     - 4.29%
     - at most 5.0%
   * - SLVT cells
     - 3.25%
     - 3.25%
     - at most 10.16%
   * - skew at SS, clk_link / clk_fab / clk_cfg
     - 41.2 / 16.6 / 13.2 ps
     - 41.2 / 16.6 / 13.2 ps
     - at most 80 ps

RTL freeze
----------

The RTL is frozen at commit ``69dd353``. The first routed layout and the
whole sign-off run called for no change to it: every timing, layout and deck
check passed, and the mutants that survived are answered by tests. Later RTL
changes need a reason from a report, a review or a failing test. There has
been one, at commit ``a4d45f5``: the clk_cfg divider stops synchronously, for
the runt phase that the asynchronous clear put on clk_cfg at block-reset
entry (design review, finding 18). The outline stayed as it was fixed.

Release 1.2 changes the RTL twice more, both for a release rather than a
fault. The write-one-to-clear of STATUS[3:1], which release 1.1 built as an
ECO from patches, is now in the RTL and the bench (*Clearing the error
bits*). The revision byte of ID comes from the revision cells (*Revision
field*), and ID reads 0x5456_0102. The outline and the pins stay those of
release 1.0.

Release 1.3 leaves the RTL and scripts of release 1.2 as they are. Its RTL
and bench changes are patches in ``eco/``, which make applies to a copy, and
the layout change is the metal-only ECO stage.

Release 2.0 is a new die, so its RTL takes release 1.3's patches, and ID
reads 0x5456_0200. Releases 1.2 and 1.3 build from commit ``f37d8e8``.

Release 3.0 changes the RTL for three faults found against the interface.
The synchronized resets fell with the pin in the middle of a cycle and were
also data into state that a single reset keeps, ``phy_tx_flit`` changed at
the first edge of a link reset, and a fabric credit counted as held from the
edge that launched its pulse. Each reset now has a port copy and a logic copy
(section *Resets*), the TX register's gate takes the port copy, and each
credit pulse has an internal twin that counts it into held one edge later.
The tests that show each fault are in the verification section (run tb-2).
Both dies were laid out again from the new netlist, and ID still reads
0x5456_0200.

At freeze the synthesized design has 46,622 cells, 10,601 registers and
6,450 um2 of standard cells, against the 6,300 um2 estimated above, and
NUM_VC stays at 16. The outline that joins the sign-off limits is a die of
117.288 x 187.650 um with a core of 112.968 x 183.330 um.
