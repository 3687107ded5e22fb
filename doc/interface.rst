Trevally-VCS interface
======================

Trevally-VCS takes flits from the CPU fabric on the west side, queues them by
virtual channel (VC) and sends them to the PHY adapter on the east side,
spending credits that the GPU advertises. It is configured through an
AXI4-Lite slave on the north side. This document gives everything that can be
seen at the ports and registers, and the rules that decide it.

Conventions
-----------

Every functional port is synchronous to the rising edge of its clock. Cycle n
of a clock is the period that ends at its rising edge n. An input is
*sampled* at edge n when it is held at the pin during cycle n, and an output
register written at edge n drives the pin during cycle n+1. A *pulse* is one
cycle high, and each cycle high counts once, so a signal high for three
cycles carries three credits.

``NUM_VC`` is the top-level parameter, 16 as built and legal from 12 to 16.
Port widths do not change with it. With fewer than 16 VCs the ports of the
upper VCs are tied low (outputs) or ignored (inputs), and their registers are
unmapped.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 5 6 11 18 43

   * - Port
     - Dir
     - Width
     - Clock
     - During reset
     - Function
   * - ``clk_fab``
     - in
     - 1
     -
     - must run
     - fabric clock, 0.8 to 1.1 GHz. From release 1.1 it must also run
       whenever the configuration port may clear an ERR bit.
   * - ``rst_fab_n``
     - in
     - 1
     - async
     -
     - fabric-domain reset, active low
   * - ``fab_flit``
     - in
     - 512
     - clk_fab
     - ignored
     - flit data, sampled with ``fab_valid``
   * - ``fab_hdr``
     - in
     - 32
     - clk_fab
     - ignored
     - header, sampled with ``fab_valid``
   * - ``fab_valid``
     - in
     - 1
     - clk_fab
     - ignored
     - one flit in every cycle high
   * - ``fab_credit``
     - out
     - 1
     - clk_fab
     - 0
     - one FIFO-slot credit per cycle high
   * - ``fab_vc_credit``
     - out
     - 16
     - clk_fab
     - 0
     - bit v: one reserve credit of VC v per cycle high
   * - ``fab_pool_credit``
     - out
     - 1
     - clk_fab
     - 0
     - one pool credit per cycle high
   * - ``clk_link``
     - in
     - 1
     -
     - must run
     - link clock: 1.0 GHz in releases 1.x and the 1.0 GHz grade, 1.1 GHz
       in the 1.1 GHz grade of release 2.0
   * - ``rst_link_n``
     - in
     - 1
     - async
     -
     - link-domain reset, active low
   * - ``phy_tx_flit``
     - out
     - 512
     - clk_link
     - holds
     - flit data, valid with ``phy_tx_valid``, holds its last value while
       ``phy_tx_valid`` is low
   * - ``phy_tx_vc``
     - out
     - 4
     - clk_link
     - holds
     - the flit's VC, ``fab_hdr[3:0]``, holds while ``phy_tx_valid`` is
       low
   * - ``phy_tx_valid``
     - out
     - 1
     - clk_link
     - 0
     - one flit in every cycle high, no back-pressure
   * - ``phy_credit``
     - in
     - 16
     - clk_link
     - ignored
     - bit v: one GPU credit returned or advertised on VC v per cycle high
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - see below
     - clk_link divided by two, the clock of the AXI ports
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     -
     - config-domain reset, active low
   * - ``cfg_awaddr``, ``cfg_araddr``
     - in
     - 12
     - clk_cfg_out
     - ignored
     - byte address, bits [1:0] ignored
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_arvalid``
     - in
     - 1
     - clk_cfg_out
     - ignored
     - AXI request valids
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg_out
     - ignored
     - write data
   * - ``cfg_wstrb``
     - in
     - 4
     - clk_cfg_out
     - ignored
     - byte lanes written
   * - ``cfg_bready``, ``cfg_rready``
     - in
     - 1
     - clk_cfg_out
     - ignored
     - AXI response readies
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``
     - out
     - 1
     - clk_cfg_out
     - 0
     - AXI request readies
   * - ``cfg_bvalid``, ``cfg_rvalid``
     - out
     - 1
     - clk_cfg_out
     - 0
     - AXI response valids
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2
     - clk_cfg_out
     - no meaning
     - OKAY (0) or SLVERR (2)
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg_out
     - no meaning
     - read data
   * - ``scan_in``
     - in
     - 8
     - shift clock
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock
     -
     - scan chain outputs
   * - ``scan_en``
     - in
     - 1
     -
     -
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - test mode: clock mux, reset bypass, clock gates open. Low in
       functional mode.

``clk_cfg_out`` runs through any single reset and through rst_cfg_n, and it
stops low during a block reset, as the section Resets gives. Every high and
low phase lasts at least one clk_link period, also as it stops and restarts,
so a high phase in progress when a block reset starts ends at its normal edge.

``phy_tx_valid``, the fabric credit outputs and the AXI ready, valid and
response outputs come from registers that clear asynchronously when the reset
pin falls, so they fall with the pin, while the logic behind them takes the
reset at a later clock edge (section `Resets`_). ``phy_tx_flit`` and
``phy_tx_vc`` load only with a flit, so they hold through a link reset and
are unknown from power-up until the first flit.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 48

   * - Side
     - Clock
     - Input delay
     - Output delay
     - Budget inside the block
   * - east ``phy_*``
     - clk_link, 1.0 ns (0.909 ns in the 1.1 GHz grade)
     - 650 ps
     - 650 ps
     - 320 ps each way (231.7 ps)
   * - west ``fab_*``
     - clk_fab, 0.909 ns
     - 400 ps
     - 450 ps
     - 482 ps in, 432 ps out
   * - north ``cfg_*``
     - clk_cfg_out, 2.0 ns (1.818 ns), at the pin
     - 1.0 ns
     - 1.0 ns
     - 940 ps each way (763.4 ps)

Minimum input and output delays are 0. Delays count from the mean clock
arrival at the block's registers, except on the north side, where they count
from ``clk_cfg_out`` at its pin. Every functional output comes straight from
a register, with no logic between register and pin. Every functional input
goes straight into a register next to its pin, with two exceptions.
``cfg_bready`` and ``cfg_rready`` reach the ``cfg_bvalid`` and ``cfg_rvalid``
registers through one gate, because AXI needs a valid to fall right after its
handshake.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - VC
     - [3:1] class, [0] set for a response. VC 2c is the request VC and
       2c+1 the response VC of class c.
   * - [7:4]
     - length
     - message length in flits less one, 1 to 16 flits, read on a first flit
   * - [8]
     - first
     - set on the first flit of a message
   * - [9]
     - kind
     - 0: the flit spends a reserve credit of its VC. 1: a pool credit.
   * - [31:10]
     - reserved
     - carried to the queue, not to the PHY

Fabric port
-----------

A flit is accepted when ``fab_valid`` is sampled high, the fabric domain is
open and the fabric holds two credits. The domain is open when its logic runs
(section `Resets`_) and its side of a block reset does not see the request,
which drops only after both pins have risen. The two credits are one FIFO
slot and one credit of the kind named by ``fab_hdr[9]``, which is a reserve
credit of VC ``fab_hdr[3:0]`` or a pool credit. The flit spends both. A credit
is held by the fabric from the edge that ends its pulse's cycle, so a flit
sampled at that edge may already spend it.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Credit kind
     - Port
     - Capacity after a block reset
   * - FIFO slot
     - ``fab_credit``
     - 64
   * - reserve of VC v
     - ``fab_vc_credit[v]``
     - ACTIVE[v]
   * - pool
     - ``fab_pool_credit``
     - POOL = 128 less the sum of ACTIVE[v]

After a block reset the bridge sends each kind's whole capacity, one pulse
per cycle per kind. Kinds pulse independently, so all 18 outputs may be high
in one cycle. A FIFO slot comes back after the link side issues the flit's
FIFO read, and a reserve or pool credit after the flit's queue entry is freed,
two link cycles after its grant, whether the flit was queued or bypassed. The
return latency is not fixed. The fabric never holds more than a kind's
capacity, and every credit spent comes back.

An accepted flit is written into the ingress FIFO at the next clk_fab edge,
and into its queue entry at the sixth clk_link edge after that FIFO write, or
at the clk_link edge after the previous flit's queue write if that is later.
A clk_link edge within a few picoseconds of the FIFO write may count on
either side, and metastability on the pointer synchronizer can add one more
clk_link edge. Its queueing delay then reads 1 in the first link cycle after
the queue write. The testbench checks each head's delay against this rule.

A flit that is not accepted for want of a credit or for its VC is dropped and
sets a sticky error bit (see `Errors`_). Flits sampled while the fabric
domain is closed are ignored without an error.

PHY port
--------

Each cycle with ``phy_tx_valid`` high carries one flit on ``phy_tx_flit``
with its VC on ``phy_tx_vc``. The PHY adapter takes every flit, and the bridge
sends a flit only when it holds an idle GPU credit for its VC. Flits of one VC
leave in the order in which the fabric port accepted them. Flits lost to a
link reset are the only gaps in that order.

A pulse on ``phy_credit[v]`` returns one credit on VC v. When VC v has no
credit in flight at the start of the update, the pulse is an advertisement
and raises the advertised total (ADV) by one. The GPU returns one credit on
the VC of each flit it drains. Because idle credits move between VCs, the
flits in flight on one VC can exceed what was advertised on it, but the
flits in flight over all VCs never exceed ADV.

The GPU must keep four rules, without which the link can deadlock or lose
credits:

- After every link reset it advertises one credit on every VC before a
  second credit on any VC, so its buffer holds at least NUM_VC credits.
- It advertises at most 255 credits in total.
- A link reset empties its receive buffer. The flits in it are lost, and it
  advertises the whole buffer again.
- It starts advertising only after the bridge's link domain has left reset,
  because a pulse while the link domain is in reset is ignored.

The credit-to-flit latency is counted port to port in link cycles, and both
end cycles count. If ``phy_credit[v]`` is high in cycle c and is the credit
that lets VC v send, the released flit is on ``phy_tx_*`` in cycle c+5, a
latency of 6 cycles. The conditions are that VC v has a flit written into the
queue by cycle c+1 (or is its bypass candidate in cycle c+2), that its deficit
allows the grant and that no other VC is granted in cycle c+2. The
requirement allows at most 6 cycles.

Scheduling
----------

The arbiter makes at most one grant per link cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - has a flit
     - VC v has a queued flit, or a bypass candidate (the flit in the enqueue
       stage when VC v's queue is empty at the start of the cycle)
   * - eligible
     - VC v has a flit, at least one idle credit, and either deficit > 0 or
       a head flit whose first bit is 0
   * - pick
     - the first eligible VC in the order v+1, v+2, ... (modulo NUM_VC)
       after the VC v granted last. After a link reset the search starts at
       VC 0.
   * - charge
     - granting a first flit subtracts its length (1 to 16) from the
       deficit. Other flits cost nothing. The deficit is signed and lies
       between -15 and 255.
   * - quantum
     - WEIGHT[v], 16 to 255
   * - refill
     - in a cycle where no VC with a flit and an idle credit has deficit >
       0, every such VC adds its quantum and becomes eligible, and that
       cycle's grant is made from the refilled values. A refilled deficit
       never exceeds the quantum, because it was at most 0.
   * - no flit
     - at the end of every cycle in which VC v has no flit, a positive
       deficit is cleared to 0, and a negative deficit is kept
   * - link reset
     - deficits and the round-robin position clear

A weight reaches the arbiter one link cycle after the register takes it and
applies from the VC's next refill.

The weights share out only the flits that wait in the queues. The enqueue
takes at most one flit per link cycle, the link's own rate, and the arbiter
grants in every cycle in which a VC with a flit holds an idle credit. The
queues therefore fill only while the link is held back for want of GPU
credits, and they drain only in cycles in which no flit arrives. With credits
to spare and a fabric faster than the link (clk_fab at 1.1 GHz with clk_link
at 1.0 GHz), the standing backlog is in the ingress FIFO, each flit is
granted as it reaches the enqueue stage, and flits leave in the order in
which the fabric sent them, whatever the weights. For example, two VCs
weighted 127 and 64 that the fabric feeds alike share the link 50:50.

Credit accounting and reallocation
----------------------------------

Per VC the bridge keeps idle[v] and inflight[v], 8 bits each. A grant on v
does idle - 1 and inflight + 1. A pulse on ``phy_credit[v]`` does inflight - 1
and idle + 1 when inflight > 0 at the start of the update (before that
update's grant), and otherwise idle + 1 and ADV + 1. A pulse on a VC whose
idle count is 255 is dropped and sets CREDIT_OVF. For a GPU that keeps the
rules of section `PHY port`_, the sum of idle and inflight over all VCs
equals ADV in every cycle. ADV is counted in 13 bits and reads as 511 once it
passes 511.

The queueing delay of VC v is the age of its head queued flit in link cycles,
0 when the VC has no queued flit. It is taken from a 12-bit free-running
timestamp ``now``, the entry's timestamp ``ts`` (the value of ``now`` in the
cycle the flit was written, so the age is 1 in the first cycle the flit is
visible) and its 2-bit wrap count ``w`` (rollovers of ``now`` after the write
edge, saturating at 3).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Wrap count
     - Delay
   * - 0
     - now - ts
   * - 1
     - 4095 when now >= ts, otherwise now - ts + 4096
   * - 2 or 3
     - 4095

A move is considered at every epoch tick while CONTROL[0] is 1 and EPOCH is
not 0. Ticks come EPOCH link cycles apart, and an EPOCH of 1 behaves as 2.
After a link reset the first tick is in the EPOCH-th cycle in which the link
domain runs, counting the cycle that ends at E3 of clk_link as the first, so
it is the cycle that ends at E3 + EPOCH - 1. When CONTROL[0] changes to 1, or
EPOCH changes from 0, the count starts again, and the first tick is in the
EPOCH-th link cycle that uses the new value. After any other EPOCH write the
next tick comes at most the new EPOCH cycles later. The delays and the donor
flags (idle > FLOOR) are taken in the tick's cycle, and the move is applied
5 cycles after the tick.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - weighted delay
     - wd[v] = min(4095, (delay[v] x scale[v]) >> 2), where scale is
       RATIO[c][3:0] for VC 2c and RATIO[c][7:4] for VC 2c+1, taken in the
       cycle after the tick
   * - receiver r
     - the VC with the largest wd, which must be above 0, lowest index on a
       tie
   * - donor d
     - the VC with the smallest wd among those with idle > FLOOR at the
       tick, lowest index on a tie, and only when wd[d] < wd[r]
   * - spare
     - s = idle[d] at the start of the apply cycle less FLOOR as the link
       domain holds it in the cycle before, and 1 less again when d is
       granted in the apply cycle
   * - amount
     - max(1, s >> GAIN), with GAIN of the apply cycle, moved from idle[d] to
       idle[r] when s >= 1
   * - no move
     - when there is no receiver, no donor or s < 1. MOVES counts each move
       made and wraps at 16 bits.

At most one move is made per tick. The choice rests on the tick's delays,
while the amount uses the counters of the cycle in which the move is applied,
together with that cycle's grant, and the move is applied in the same update
as that cycle's grant and returns. Inflight counts are never moved, and every
VC keeps at least FLOOR idle credits after a move it donates. CONTROL[0]
gates both the tick and the move. CONTROL[0], EPOCH, GAIN, FLOOR and RATIO
reach the link domain one link cycle after the register takes them.

The round-trip estimate follows one sample at a time. When a flit is on
``phy_tx`` in cycle t on VC v and no sample is open, a sample (v, t) opens.
The first ``phy_credit[v]`` pulse at the port in a cycle t' >= t closes it at
the end of cycle t'+1, even a pulse that is dropped, with sample =
min(4095, t' - t). A pulse in cycle t itself gives a sample of 0. The sample
is still open in cycle t'+1, so a flit on ``phy_tx`` in that cycle opens
none, and the next sample opens on a flit in cycle t'+2 or later. The update
is RTT = RTT + floor((sample - RTT) / 8), with the difference taken in
13 bits, so it is exact and never wraps (a sample of 4095 against an RTT of 2
gives 513). A link reset clears RTT and the open sample.

Configuration port
------------------

The slave handles one write and one read at a time, each on clk_cfg_out.
Cycle n below is the cycle in which the request's valids reach the pins. When
the previous transfer of the same kind is still open, n is the cycle in which
its response is accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Timing
   * - write request
     - ``cfg_awready`` and ``cfg_wready`` are high together in cycle n+2,
       for one cycle, when ``cfg_awvalid`` and ``cfg_wvalid`` were both high
       in cycle n and no write is in progress. The handshake is at the edge
       that ends n+2, where the address, data and strobes are taken. The
       register holds the new value from the next edge.
   * - write response
     - ``cfg_bvalid`` rises in cycle n+4, two cycles after the handshake
       (later for a write that clears an ERR bit, see *Clearing the error
       bits*),
       and stays high until the edge at which ``cfg_bready`` is high, after
       which it falls
   * - read request
     - ``cfg_arready`` is high in cycle n+2, for one cycle, when
       ``cfg_arvalid`` was high in cycle n and no read is in progress. The
       register is read at the handshake edge that ends n+2.
   * - read response
     - ``cfg_rvalid`` with ``cfg_rdata`` and ``cfg_rresp`` rises in cycle
       n+4 and stays until the edge at which ``cfg_rready`` is high
   * - byte strobes
     - only the lanes with ``cfg_wstrb`` set are written. Bits outside a
       register's fields read 0 and ignore writes. Address bits [1:0] are
       ignored.
   * - responses
     - OKAY, except SLVERR for an unmapped address (reads return 0, writes do
       nothing) and for a refused RESERVE write. Writes to read-only
       registers are ignored with OKAY.

Registers
---------

Addresses are byte addresses. Reset values are read after a power-up reset.

.. list-table::
   :header-rows: 1
   :widths: 14 10 7 13 13 43

   * - Address
     - Name
     - Access
     - Reset
     - Cleared by
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5456_0100 (1.0), 0x5456_0101 (1.1), 0x5456_0102 (1.2),
       0x5456_0103 (1.3), 0x5456_0200 (2.0)
     -
     - fixed. [15:0] give the release, so that a driver can tell whether
       STATUS[3:1] clear by writing 1 (0x0101 and later) and whether
       STATUS[6] exists (0x0103 and later). From release 1.2, [7:0] is the
       revision byte, and each of its bits comes from a metal-programmable
       cell, so a metal-only revision can change it. [15:8] count the
       base-layer dies: release 2.0, the 1.1 GHz speed grade, has a new die
       with release 1.3's function, reads 0x0200 as built, and leaves
       [7:0] for its metal-only revisions, so 0x0103 and later (read as one
       number) has every release 1.3 feature.
   * - 0x004
     - CONTROL
     - RW
     - 0x0000_0001
     - rst_cfg_n
     - [0] reallocation enable
   * - 0x008
     - STATUS
     - RO, W1C [3:1] from release 1.1, W1C [6] from release 1.3
     - 0x0000_0000
     - see fields
     - [0] map pending, high while any RESERVE[v] differs from ACTIVE[v].
       A read follows a change of either when it is handshaken at the
       second running clk_cfg edge after the change or later, so the first
       read after a block reset can still return 1.
       [1] ERR_VC and [2] ERR_CREDIT, sticky, cleared by a block reset
       and, from release 1.1, by a write of 1.
       [3] CREDIT_OVF, sticky, cleared by rst_link_n and, from release 1.1,
       by a write of 1. [4] link domain in reset, as the link logic's copy of
       rst_link_n gives it. [5] block reset in progress, including the 4 link cycles after
       the request drops. [6] RSV_REFUSED (release 1.3), sticky, set by a
       refused RESERVE write, cleared by a write of 1 and by rst_cfg_n
       (see *Refused RESERVE writes*). Bits [31:7] read 0.
   * - 0x00C
     - EPOCH
     - RW
     - 0x0000_0400
     - rst_cfg_n
     - [15:0] link cycles between epoch ticks, 0 turns moves off
   * - 0x010
     - GAIN
     - RW
     - 0x0000_0002
     - rst_cfg_n
     - [2:0] shift of the move amount
   * - 0x014
     - FLOOR
     - RW
     - 0x0000_0002
     - rst_cfg_n
     - [7:0] idle credits a donor keeps, a write of 0 is stored as 1
   * - 0x018
     - RTT
     - RO
     - 0x0000_0000
     - rst_link_n
     - [11:0] round-trip estimate in link cycles
   * - 0x01C
     - LOST
     - RO
     - 0x0000_0000
     - block reset
     - [15:0] flits lost to link resets, wrapping at 16 bits. It reads 0
       after a block reset, which also clears the flits that its own link
       reset lost.
   * - 0x020
     - MOVES
     - RO
     - 0x0000_0000
     - rst_link_n
     - [15:0] idle-credit moves made, wrapping at 16 bits
   * - 0x024
     - POOL
     - RO
     - 0x0000_0040
     - block reset loads it
     - [7:0] pool size in use, 128 less the sum of ACTIVE[v]
   * - 0x028
     - ADV
     - RO
     - 0x0000_0000
     - rst_link_n
     - [8:0] GPU credits advertised since the last link reset, reading 511
       once the count passes 511
   * - 0x040 + 4c, c = 0..7
     - RATIO[c]
     - RW
     - 0x0000_0044
     - rst_cfg_n
     - [3:0] request scale, [7:4] response scale, in quarters (4 is 1.0)
   * - 0x080 + 4v
     - WEIGHT[v]
     - RW
     - 0x0000_0010
     - rst_cfg_n
     - [7:0] quantum in flits, a value below 16 is stored as 16
   * - 0x0C0 + 4v
     - RESERVE[v]
     - RW
     - 0x0000_0004
     - rst_cfg_n
     - [7:0] pending reserve of VC v, copied into ACTIVE[v] during the next
       block reset. A write that makes the pending sum exceed 128 is
       refused.
   * - 0x100 + 4v
     - VCSTAT[v]
     - RO
     - 0x0000_0000
     - see fields
     - [7:0] idle and [15:8] in-flight credits, cleared by rst_link_n.
       [27:16] queueing delay.
   * - 0x140 + 4v
     - ACTIVE[v]
     - RO
     - 0x0000_0004
     - block reset loads it
     - [7:0] reserve of VC v in use

v runs over 0 to NUM_VC - 1. Every other address is unmapped:
0x02C to 0x03C, 0x060 to 0x07C, the registers of VCs at or above NUM_VC, and
0x180 to 0xFFC. RATIO[0] to RATIO[7] are mapped for every NUM_VC. The link
domain takes CONTROL, EPOCH, GAIN, FLOOR, RATIO and WEIGHT through one
clk_link register, so a write reaches it one link cycle after it takes
effect. After rst_cfg_n falls, the link domain uses their reset values from
the second clk_link edge after the fall (the third with metastability), also
while a block reset stops clk_cfg. A block reset does not change them. Only
the reserve map waits for a block reset, and while rst_cfg_n is asserted a
block reset copies the RESERVE reset value into ACTIVE from that same edge.

Live values (STATUS, RTT, LOST, MOVES, ADV, VCSTAT) are read at the AR
handshake edge, and the VCSTAT delay is the value in that cycle. ERR_VC and
ERR_CREDIT are set in the fabric domain and reach STATUS within three clk_cfg
cycles. While a block reset is in progress, reads of LOST, ERR_VC and
ERR_CREDIT may return their values from before it. The block reset clears
ERR_VC and ERR_CREDIT in the fabric domain, so a read handshaken at the
rising edge with which ``clk_cfg_out`` restarts, or at one of the next two
(three with metastability), may also return their values from before it.

Clearing the error bits
~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, STATUS is read-only and a write to it is ignored with OKAY.
From release 1.1, bits [3:1] are write-one-to-clear. A write to STATUS with
``cfg_wstrb[0]`` set clears ERR_VC, ERR_CREDIT and CREDIT_OVF where
``cfg_wdata`` bits 1, 2 and 3 are 1. A data bit of 0 leaves its bit as it is,
a write with ``cfg_wstrb[0]`` clear changes nothing, and bits [0], [4] and [5]
ignore writes. Every STATUS write responds OKAY. From release 1.3, bit 6 is
write-one-to-clear as well (see *Refused RESERVE writes*).

Let H be the write's handshake edge, the edge that ends cycle n+2.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Write
     - Timing and outcome
   * - clears CREDIT_OVF
     - CREDIT_OVF is cleared at the clk_link edge in the middle of cycle
       n+4, and an overflow at that edge keeps it set. A read handshaken at
       the edge that ends n+3 or earlier returns the old value, and one
       handshaken at the edge that ends n+4 or later returns the cleared
       one, unless an overflow came at or after the clearing edge. This
       holds whether or not the write also clears an ERR bit.
   * - clears no ERR bit (CREDIT_OVF or, from release 1.3, STATUS[6]
       only, or nothing)
     - ``cfg_bvalid`` rises in cycle n+4 as for any write.
   * - clears ERR_VC or ERR_CREDIT
     - The clear crosses to clk_fab and acts at one clk_fab edge, the clear
       edge, which comes after H+2 edges of clk_cfg. An error is taken one
       clk_fab edge after the edge that samples its flit. An error taken at
       an edge before the clear edge is cleared, and one at the clear edge
       or later stays set, so a flit sampled at the edge just before the
       clear edge keeps its bit set. ``cfg_bvalid`` rises only after the clear edge and
       after the cleared bits have reached STATUS: at the 8th to 16th
       clk_cfg edge after H (9th to 14th at a fixed clk_fab period), so it
       is high by cycle n+19. Across a block reset, which stops clk_cfg,
       only the upper bound holds, counted in running clk_cfg edges.
       A read handshaken before the response may return either value.
   * - any clear, then a read
     - A read whose ``cfg_arvalid`` is first high in the cycle after the
       response is accepted returns 0 in each cleared bit, unless an error
       of that bit came at or after its clear edge.

The slave takes one write at a time, so a second write, a second clear
included, waits at the pins until the first has responded and its response
has been accepted. A clear therefore never overtakes or merges with another.
A write to any other register waits in the same way while an ERR clear
crosses.

Refused RESERVE writes
~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 (ID 0x5456_0103, and in every later release), STATUS[6] RSV_REFUSED records that a
RESERVE write was refused, so that a driver that posts its writes can tell
after a map update whether every reserve was taken, by one STATUS read.

- Every refused RESERVE write sets it: a write to RESERVE[v], v below
  NUM_VC, that would make the pending sum exceed 128. It is set at the edge
  at which an accepted RESERVE write is stored, the edge after the write's
  handshake H (the edge that ends cycle n+3), and the write responds with
  SLVERR in cycle n+4 as before.
- An accepted RESERVE write, a sum of exactly 128 included, leaves it as it
  is, and so do a write to an unmapped address (which responds SLVERR), a
  write to a RESERVE address of a VC at or above NUM_VC (unmapped) and every
  other write.
- A STATUS write with ``cfg_wstrb[0]`` set and ``cfg_wdata[6]`` = 1 clears
  it at the edge after its handshake (the edge that ends cycle n+3). A data
  bit of 0, or ``cfg_wstrb[0]`` clear, leaves it as it is. The write's other
  bits act as in *Clearing the error bits*, and it responds OKAY.
- rst_cfg_n clears it (section `Resets`_), and it reads 0 after every
  rst_cfg_n. It is configuration-domain state, so
  neither rst_link_n, rst_fab_n nor a block reset changes it.

A STATUS read and a refused RESERVE write can meet, since the read and write
channels are independent. Let H be the write's handshake edge, the edge that
ends cycle n+2, and R the read's handshake edge, at which STATUS is read.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Read handshake R
     - STATUS[6] returned
   * - at H or earlier
     - the old value
   * - at the edge after H (the edge that sets the bit)
     - the old value, as for any read and write of one register at one edge
   * - two edges after H or later
     - 1, until a later clear write takes effect. A read whose
       ``cfg_arvalid`` is first high in the cycle in which ``cfg_bvalid``
       rises returns 1.

The old value is 0 unless an earlier refusal set the bit and no clear came
since. A clear and a refused write cannot meet, because the slave takes
one write at a time: a second write waits at the pins until the first has
responded and its response has been accepted, so the two always act at
different edges, in the order in which they were written.

Resets
------

The pin of each reset may fall at any time. When it falls, let N1 be the first
rising edge of the domain's clock after the fall and N2 the next. The logic of
clk_link and clk_fab runs as usual at N1 and takes the reset at N2. The
clk_cfg logic takes it at the first clk_cfg edge after N1 of clk_link, which
is the second or third clk_link edge after the fall, and while a block reset
stops clk_cfg, at the first clk_cfg edge after the clock restarts. When the
pin rises, let E1 be the first rising edge of the domain's clock after the
rise, E2 the next and so on. Each domain runs from E3. Metastability on the
fall moves the logic's edges as if N1 came one edge later, while the outputs
that fall with the pin still fall with it. A link reset then loses one more
granted flit than LOST counts. On the release each E edge moves one edge
later. Only a fall or rise within a few picoseconds of an edge can be
metastable, and a simulation without metastability uses the edges as given.

An output that falls with its pin may fall inside the partner's sampling
window of N1, since the output delays leave the partner up to 650 ps (PHY),
450 ps (fabric) or 1.0 ns (AXI) before that edge. The partner is reset by the
same pin, and it must treat that cycle's transfer as not made: the GPU drops
the flit, the fabric does not count the credit, and the AXI master does not
take the ready. A fall earlier in the cycle gives the partner a low output.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - Release
   * - rst_fab_n
     - Flits sampled at N1 or earlier are taken as usual and complete their
       FIFO write, and flits sampled from N2 on are ignored. The credit
       outputs fall with the reset pin. The credits that the fabric still
       holds after the flits sampled up to N1, a pulse cut by the fall
       included, are owed again.
     - Flits sampled at E2 or earlier are ignored, and from E3 they are
       taken. The first credit pulse follows once the link domain has seen
       the reset end with no block reset, at most 3 clk_link and 3 clk_fab
       periods after the pin rises.
   * - rst_link_n
     - ``phy_tx_valid`` falls with the reset pin, and ``phy_tx_flit`` and
       ``phy_tx_vc`` hold. The flit on ``phy_tx`` in the cycle that ends at
       N1 and the flits granted up to N1 are lost and counted in LOST, at
       most four. ``phy_credit`` sampled at N1 or later is discarded, and
       the GPU credits already counted are cleared at N2.
     - ``phy_credit`` sampled at E1 or earlier is discarded, and from E2 it
       is counted. Queued flits are sent as credits arrive.
   * - rst_cfg_n
     - The ready and valid outputs fall with the reset pin, so no handshake
       completes after the fall. A write that is clearing an ERR bit gets no
       response, and the bit may or may not be cleared. From release 1.3,
       STATUS[6] is cleared at the edge at which the clk_cfg logic takes the
       reset.
     - A request sampled at E3 or later is served. The cut handshake's
       acknowledge has fallen within the reset's 32 ns, so a clear written
       in the first cycle after release responds within the usual bound.
   * - block reset
     - as for rst_fab_n and rst_link_n. The link side detects the overlap at
       N2 of clk_link after the later pin falls, and STATUS[5] is high from
       that edge until 4 link cycles after the request drops.
       ``clk_cfg_out`` can still change at the first three clk_link edges
       after the later pin falls, and it is low from the fourth (the fifth
       with metastability). ACTIVE and POOL are copied from the
       pending map at every clk_link edge from the start of the block reset
       until the link side sees the acknowledge, also through the whole of a
       long rst_fab_n. The fabric side raises the acknowledge at E3 of
       clk_fab after rst_fab_n rises, or at the third clk_fab edge after the
       overlap is detected if that is later (the fourth with metastability),
       and the link side sees it two or three clk_link edges later. Reads of
       ACTIVE and POOL during a block reset may return either map.
     - ``clk_cfg_out`` rises at E5 of clk_link after the pin that rises
       first, with a full high phase. The first fabric credit pulse comes at
       most 8 clk_link and 6 clk_fab periods after the later pin rises (9 and
       8 with metastability). The FIFO and queue are then empty.

The block reset is any overlap of rst_link_n and rst_fab_n as the link domain
sees them. Its copy of each pin is asserted from N1 of clk_link after the pin
falls until E2 after it rises. Two resets that miss each other therefore make
a block reset when the later pin falls before E1 of clk_link after the
earlier pin rises, and two separate resets when it falls after E2. Between
the two, metastability decides, and a simulation without it gives a block
reset only for a fall before E1. Each pin must stay low for at least 32 ns,
and at power-up all three stay low together for at least 32 ns with clk_link
and clk_fab running.

The block reset's request drops at the clk_link edge after the link side has
seen the acknowledge with both of its reset copies released. A pin that falls
again with its N1 of clk_link before that edge continues the same block
reset. A new fall of rst_fab_n also takes the acknowledge down, so the map
copy runs again until the link side sees the next one.

Errors
------

A flit's error bit is set at the clk_fab edge after the edge at which its
``fab_valid`` is sampled high, because the checks read the pin registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - VC at or above NUM_VC
     - Flit dropped, ERR_VC set. ERR_CREDIT is set as well when the flit has
       no FIFO-slot credit or names the pool without a pool credit, and not
       when it names the reserve kind with a slot credit. Each credit it
       validly spent is owed again at once.
   * - no FIFO-slot credit, or no credit of the named kind
     - Flit dropped, ERR_CREDIT set. Each credit it validly spent (slot,
       reserve or pool) is owed again at once.
   * - length 1 or 16
     - legal. A message with more or fewer flits than its length is charged
       by its length and raises no error.
   * - a head flit that is never a first flit
     - legal. The VC is then eligible whenever it has a flit and a credit.
   * - unmapped address
     - read returns 0 with SLVERR, write changes nothing and returns SLVERR
   * - RESERVE write making the pending sum exceed 128
     - refused with SLVERR, nothing stored, and from release 1.3 STATUS[6]
       set. A sum of exactly 128 leaves a pool of 0.
   * - RESERVE[v] of 0
     - legal. VC v then depends on the pool, which a VC without GPU credits
       can fill, so every VC in use needs at least 1.
   * - GPU advertising more than 255 credits in total
     - breaks a rule of section `PHY port`_. CREDIT_OVF then flags only a
       pulse dropped on a VC whose idle count is 255, and a move can carry
       a receiver's idle or in-flight count past 255, where it wraps.
   * - ``phy_credit`` of a VC at or above NUM_VC
     - ignored

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - grant and credit return on one VC in one counter update
     - Both apply. With inflight > 0, idle and inflight end unchanged. With
       inflight = 0, the return is an advertisement, so idle is unchanged,
       inflight + 1 and ADV + 1. The return cannot make that cycle's grant
       eligible.
   * - credit move and grant on one VC
     - Both apply in one update. A donor granted in that cycle keeps FLOOR
       plus one, so idle never goes below FLOOR. A receiver granted in that
       cycle ends with idle + amount - 1.
   * - credit move and credit return on one VC
     - both apply, the return adds 1 to idle
   * - enqueue and dequeue on one VC
     - The flit being written is not seen by the arbiter until the next
       cycle. The VC still has a flit, so a positive deficit is kept, and the
       flit is not a bypass candidate because the queue was not empty at the
       start of the cycle.
   * - entry freed and new flit in one cycle
     - An entry granted in cycle g has its read address sampled at the end
       of g+1, is freed in g+2 and can be written from g+3, so no address is
       read and written on one edge.
   * - bypass and a queued flit of one VC
     - cannot meet. A bypass candidate needs a queue that is empty at the
       start of the cycle, so a VC's flits stay in order.
   * - bypass and a queued flit of other VCs
     - one grant per cycle. Both paths reach ``phy_tx`` with the same
       latency, so the flits leave in grant order, one per cycle.
   * - refill and grant in one cycle
     - the grant is made from the refilled deficits
   * - several eligible VCs
     - the round-robin rule picks exactly one
   * - AXI read and write of one register at one edge
     - the read returns the old value, and the write takes effect at that
       edge
   * - AXI write and read in flight at once
     - allowed. Each has its own channel and response.
   * - RESERVE write during a block reset
     - A write stored (at the edge after its handshake) before the clk_link
       edge at which the link side sees the acknowledge is copied into
       ACTIVE. One stored at that edge or later stays pending until the next
       block reset, and STATUS[0] goes high, unless a new fall of rst_fab_n
       continues the block reset (section `Resets`_). That edge is the
       second or third clk_link edge after the acknowledge rises, so a write
       stored at the third such edge or later is safely pending. Counted from
       the rise of the later pin, the acknowledge rises at E3 of clk_fab or
       earlier (E4 with metastability), so a write stored at the third
       clk_link edge after E4 of clk_fab or later is safely pending. That
       edge comes at most 4 clk_fab and 3 clk_link periods after the rise
       (8 ns with clk_fab at 0.8 GHz).
   * - two credit kinds on one flit
     - The flit spends one FIFO-slot and one kind credit at the same edge.
       The slot comes back when it leaves the FIFO, and the kind credit when
       it leaves the queue or the bypass. The two returns have no fixed
       order.
   * - credit pulses of several kinds in one cycle
     - allowed, each counts once
   * - a flit, credit or request in the cycle a reset is released
     - as in the reset table: a fabric flit or an AXI request sampled at E2
       or earlier is ignored, and a ``phy_credit`` pulse sampled at E1 or
       earlier is discarded
   * - a flit, credit or request in the cycle a reset pin falls
     - as in the reset table: a fabric flit, sampled at N1, is taken and
       completes its FIFO write when it holds its credits, a ``phy_credit``
       pulse sampled at N1 is discarded, because the GPU advertises again
       after a link reset, and an AXI request gets no handshake
   * - clear of an error bit and a new error of that bit at one edge
       (release 1.1)
     - the error wins and the bit stays set. For ERR_VC and ERR_CREDIT the
       edge that counts is the clear edge, and errors at clk_fab edges
       before it, during the crossing, are cleared with the old ones.
   * - second clear while one crosses (release 1.1)
     - cannot meet. The second write is not accepted before the first has
       responded, and the first responds only after its handshake is over.
   * - clear while a reset is asserted, or in the first cycle after it
       (release 1.1)
     - rst_fab_n alone and rst_link_n alone leave the clear to complete
       and respond. A block reset clears the ERR bits itself, and the write
       responds once clk_cfg runs again. rst_cfg_n cuts the write with no
       response. A clear after each release is served like any write,
       within the bound above.
   * - refused RESERVE write and STATUS read (release 1.3)
     - STATUS[6] is set at the edge after the write's handshake. A read
       handshaken at that edge or earlier returns the old value, and one
       handshaken later returns 1 (*Refused RESERVE writes*).
   * - clear of STATUS[6] and a refused RESERVE write (release 1.3)
     - cannot meet. The slave takes one write at a time, so they act at
       different edges, in the order written.
   * - clear and block clear at one clk_fab edge (release 1.1)
     - both bits are cleared, whatever the mask
   * - epoch tick while EPOCH or CONTROL is written
     - the new values apply one link cycle after the register takes them.
       Clearing CONTROL[0] also cancels a move that a tick has started,
       unless the move is due in the cycle in which the change arrives.
       Writing EPOCH as 0 stops the ticks, and a move that a tick has
       started is still applied.

Throughput figure
-----------------

The workload run prints ``FIGURE tx_flits_per_kcycle N``. N is the number of
cycles with ``phy_tx_valid`` high per 1000 link cycles, rounded down, over at
least 20,000 consecutive link cycles in which the fabric offers a flit in
every clk_fab cycle where it holds credits and the GPU returns every credit.
clk_fab runs at 1.1 GHz, every VC carries messages of 1 to 16 flits, and the
GPU advertises more credits than one round trip uses. The goal is 1000.

In the 1.1 GHz grade clk_link and clk_fab both run at 909 ps in the workload
run. The link can send one flit per link cycle only while the fabric offers
one as often, so the figure of 1000 needs clk_fab at least as fast as
clk_link. With clk_fab slower (a lower DVFS point) the block sends every
flit that the fabric offers, and the figure falls to the ratio of the two
clock frequencies (about 727 with clk_fab at 0.8 GHz).

Scan
----

Shift mode is ``scan_mode`` = 1 and ``scan_en`` = 1, with clk_link and
clk_fab at 200 MHz. Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` inside
one clock domain, and every flop inverts, so a chain's output is its input
inverted once per flop. The delivered chain list gives each chain's length
and clock. ``scan_mode`` must be 0 in functional operation.
