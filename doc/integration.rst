Trevally-VCS integration notes
==============================

Trevally-VCS is the transmit VC scheduler of one CPU-to-GPU link bridge, and
the CPU die carries eight of them. Each instance sits between the CPU fabric
(west), the PHY adapter of its 16-lane link (east) and the configuration bus
(north), with scan on the south edge. The ports, registers and their timing
are specified in *Trevally-VCS interface*. These notes list what the chip has
to provide and what it receives.

Release 3.0, the H die
----------------------

Release 3.0 adds a second die for the bridges on the CPU die's north and
south edges, the cell ``trevally_vcs_h``, laid out with its long edges north
and south. Both dies have one netlist, function, ID, register map, port
budgets and cycle latencies, so software sees one block: ID reads 0x5456_0200
on both dies and a driver treats every bridge alike. The chip tells the
instances apart by their cell name. The E/W die keeps release 2.1's outline,
pins and floorplan for the east and west edges, and its views are rebuilt
from release 3.0's layout, since the reset timing of *Trevally-VCS
interface*, section Resets, changed the netlist of both dies.

Slot
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - H die
   * - cell name
     - ``trevally_vcs_h`` in the GDS, LEF, Liberty, netlist and SPEF, and in
       their file names
   * - outline
     - 183.708 x 115.020 um (21,130.1 um2), core 2.16 um inside each edge
   * - rows
     - 0.27 um high, 410 in the core and 426 from die edge to die edge. The
       first core row is N with VSS at its bottom, so the row boundaries on
       the die's south and north edges are both VSS lines
   * - supply pins
     - M9 straps, VSS centred at x 6.16 + 10.8k (k = 0 to 16) and VDD at
       8.76 + 10.8k (k = 0 to 15); M8 straps, VSS centred at y 3.51 + 10.8k
       (k = 0 to 10) and VDD at 8.91 + 10.8k (k = 0 to 9); all 1.6 um wide,
       in die coordinates
   * - placements
     - R0 on a north edge of the CPU die, MX on a south edge

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 12 28

   * - Edge (R0)
     - Ports
     - Count
     - Layers
     - Place
   * - north
     - ``phy_*``, ``clk_link``, ``rst_link_n``
     - 535
     - M5, M7
     - in five groups, 128 flit bits over each of four channels and the
       VC, valid, credits, clock and reset over the middle one
   * - south
     - ``fab_*``, ``clk_fab``, ``rst_fab_n``
     - 565
     - M5, M7
     - the same groups, the header, credits, clock and reset in the middle
   * - west
     - ``cfg_*``, ``clk_cfg_out``, ``rst_cfg_n``
     - 108
     - M4, M6
     - between y 30.91 and 78.40, 0.443 um apart
   * - east
     - ``scan_*``
     - 18
     - M4, M6
     - between y 32.02 and 77.25, 2.66 um apart

Flit bits run from bit 0 at the west to bit 511 at the east on both long
edges. Within a group the pins alternate between M5 and M7, 0.135 um apart
over the flit channels (0.27 um on each layer) and never closer than 0.096
um. ``clk_link`` (M7) and ``clk_fab`` (M5) sit at x 86.59 on their edges
and ``clk_cfg_out`` (M6) at y 54.40 on the west edge. The
LEF gives every pin's layer and rectangle, and the views check holds it to
the H die's pin table. As on the E/W die, the core is obstructed whole on
M1 to M7, and the chip's routes reach each pin from outside the outline.

Placements
~~~~~~~~~~

On a north edge the die is placed R0, so the PHY adapter's pins face the
die edge and the fabric's face the CPU. On a south edge it is mirrored about
the X axis (MX), which maps y to 115.020 - y inside the outline:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - R0, north edge
     - MX, south edge
   * - ``phy_*`` pins
     - north edge
     - south edge
   * - ``fab_*`` pins
     - south edge
     - north edge
   * - ``cfg_*`` and ``scan_*`` pins
     - west and east, in the LEF's order from south to north
     - west and east, in the reverse order
   * - flit bits along the long edges
     - bit 0 at the west
     - bit 0 at the west
   * - rows
     - N at the bottom, VSS on both die edges
     - the same, because the die is an even 426 rows tall, so each row
       boundary maps onto one of the same rail
   * - M9 supply straps
     - as in the slot table
     - unchanged, because M9 runs north to south
   * - M8 supply straps
     - as in the slot table
     - the same, because VDD and VSS are half a pitch apart and the
       lattice is centred on the die's mid-height (3.51 maps to 111.51,
       8.91 to 106.11)

The LEF declares ``SYMMETRY X``, which lets the chip's placer take MX. The
timing views do not depend on the placement.

Either placement needs the same of the chip:

- The die's lower left corner on the chip's site grid (0.054 um) in x and
  on a row boundary of the chip's 0.27 um rows that carries VSS in y, which
  is every second boundary when the chip's rows alternate N and FS from a
  VSS edge. The block's rails then continue the chip's.
- For the chip's routing to reach the pins on its own tracks, with the kit's
  track offsets, x0 is a multiple of 0.432 um for the M5 pins and of
  1.728 um for the M7 pins, and y0 a multiple of 4.32 um for the M4 pins
  and of 8.64 um for the M6 pins. Elsewhere the chip reaches the pins off its
  tracks. Together with the 10.8 um supply lattice this fixes x0 modulo
  43.2 um.
- Supply straps of 10.8 um pitch that land on the block's: on M9, VSS at
  x0 + 6.16 and VDD at x0 + 8.76 modulo 10.8 um, and on M8, VSS at
  y0 + 3.51 and VDD at y0 + 8.91 modulo 10.8 um, where (x0, y0) is the
  die's placed lower left corner. The M9 lattice is the E/W die's as well.
  The E/W die's M8 pairs are 2.6 um apart (VSS at y0 + 6.16, VDD at
  y0 + 8.76), so a chip that joins M8 on both dies uses each pairing in the
  rows where that die sits, or joins the E/W die on M9 alone.
- The 3% static IR-drop limit holds inside the block with the supply taken
  at the M9 straps, so the chip's drop up to those straps adds to it, as for
  the E/W die. The H die's estimate is 2.10% on VDD against the E/W die's
  2.13% from the same model (*Trevally-VCS specification*, section The H
  die (release 3.0)).
- Signals stay on M1 to M7 inside the outline, so M8 and M9 above the block
  are free for the chip's power.

Scan has the same eight chains with the same clocks, but the H die's chains
are stitched by location on its own layout, so their lengths differ from the
E/W die's. The chain list delivered with each die's netlist gives them.

Views of the H die
~~~~~~~~~~~~~~~~~~

``make DIE=h views`` builds the H die's views into
``build/views/3.0/trevally_vcs_h``, from its routed layout in
``build/pd_h`` and its two sign-off runs (``build/signoff/trevally_vcs_h_1100``
and ``build/signoff/trevally_vcs_h_1000``). As for the E/W die, both runs
must hold that layout and extract the same wires, each grade's sessions run
at its own link period, and one Liberty view a mode and corner serves both
grades (see *Hand-off views*). Every file is named after the cell:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS
     - ``trevally_vcs_h.gds``
   * - LEF
     - ``trevally_vcs_h.lef``, with ``SYMMETRY X``
   * - Liberty, functional
     - ``trevally_vcs_h_ss.lib``, ``trevally_vcs_h_ff.lib``
   * - Liberty, shift
     - ``trevally_vcs_h_shift_ss.lib``, ``trevally_vcs_h_shift_ff.lib``
   * - netlist
     - ``trevally_vcs_h.v``
   * - SPEF
     - ``trevally_vcs_h_ss.spef``, ``trevally_vcs_h_ff.spef``
   * - SDC
     - ``trevally_vcs_h_1100.sdc``, ``trevally_vcs_h_1000.sdc``

The E/W die's views keep their folder and their names, and its LEF declares
no symmetry, as release 1.0's did.

``make DIE=h views-check`` checks the H die's views as *Checking the views*
describes for the E/W die, with the H die's own references in place of
release 1.0's tables. Its LEF's pins are compared with the H die's pin table
(``flow/pins_h.tsv``), which its floorplan places and ``check-pins`` holds the
placed layout to. Its outline, supply pins and obstructions are compared with
the table that its settings give: the outline and core of the die, the M8 and
M9 straps from their width, spacing, pitch and offset, and the core obstructed
on M1 to M7, each shape exactly. The M1 rails along the core's north and south
edges stand 9 nm out of the core. On the H die the macro rows stand on those
edges, so each rail comes in five pieces, one in each channel, and the check
takes any piece that lies on the rail. The E/W LEF passes against the table
drawn from its own settings as well as against release 1.0's. The check also
holds the LEF's symmetry to the die's settings.

In run views-7 every port of the H die lies within 6 ps of each grade's
sign-off (3.8 ps at most, against 4.6 ps on the E/W die), and the two grades'
Liberty differ only in clk_link's minimum period, as on the E/W die.

``make DIE=h views-check-bad`` feeds the checks the E/W die's bad inputs,
made from the H die's views, with a north pin moved onto M4 as the pin on the
wrong layer, and a LEF without its ``SYMMETRY`` statement.

Release 2.1
-----------

Release 2.1 is the release 2.0 die with less power and fewer cells. Most of
its registers now sit behind clock gates inside the block, and its layout
was built again. Software sees the same block: ID reads 0x5456_0200 as in
release 2.0, and the register map, the function and the cycle latencies are
unchanged. The outline, the signal pins and their order, the macro places,
the supply pins and the LEF abstract are release 2.0's as well, so release
2.1 takes release 2.0's place in the floorplan and in the chip's routes
without a change.

What differs for the chip team is the GDS, the netlist, the parasitics and
the Liberty timing. They are hand-off views rebuilt from the 2.1 layout,
and they replace release 2.0's as a set. Because ID does not tell the two
releases apart, the release table in *Trevally-VCS releases* names the
commit and the run that built each.

The clock gates lie between the clock pins and the registers, and they are
held open in scan mode. They change no port timing beyond what the views
give. The latencies from the clock pins, in sign-off's functional mode of run
signoff-21 at 909 ps, are these:

==============================  ==============================
clock                           release 2.1, SS and FF
==============================  ==============================
clk_link registers, mean        253.3 and 145.4 ps
clk_fab registers, mean         141.6 and 83.6 ps
clk_cfg registers, mean         304.9 and 178.2 ps
clk_cfg_out at its pin          241.8 and 138.9 ps
==============================  ==============================

Release 2.0
-----------

Release 2.0 is a new die for a 1.1 GHz speed grade: clk_link at 1.1 GHz
(PHY lanes at 35.2 Gb/s) and clk_cfg at 550 MHz, with clk_fab as before.
The same die, with the same GDS, LEF, netlist, parasitics and Liberty, also
serves the 1.0 GHz grade, and both grades are signed off on it (run
signoff-20). It drops into a release 1.x socket: the outline, signal pins,
pin order, supply pins and port budgets are release 1.0's, and only the ID
and the scan chain 7 length change. What the chip sees:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 2.0
   * - function
     - release 1.3's, STATUS[6] included
   * - ID
     - 0x5456_0200 as built, with the revision byte for its metal-only
       revisions. A driver that tests ID[15:0] for 0x0103 or above finds
       every release 1.3 feature
   * - outline, pins, LEF
     - release 1.0's outline, signal pins and pin order, supply pins and
       obstructions. Only the router's own wires between the core and the
       die edge differ (below)
   * - port budgets
     - in nanoseconds, as in release 1.x: 650 ps in and out at the PHY,
       400 ps in and 450 ps out at the fabric, 1.0 ns each at the AXI port
       against ``clk_cfg_out`` at its pin
   * - timing views
     - one Liberty view for each corner and mode serves both grades, and
       each grade has its own SDC (below)
   * - scan
     - the STATUS[6] register joins the clk_cfg chain, so chain 7 has one
       flop more than in release 1.2 (474 flops)

The two grades differ only in their clocks, and so in their SDC and their
sign-off configuration:

==============================  ===========================  ===========================
item                            1.1 GHz grade                1.0 GHz grade
==============================  ===========================  ===========================
clk_link period                 909 ps                       1000 ps
clk_cfg and ``clk_cfg_out``     1818 ps                      2000 ps
setup uncertainty, link /       27.3 / 27.3 / 54.6 ps        30.0 / 27.3 / 60.0 ps
fab / cfg
SDC view                        ``trevally_vcs_1100.sdc``    ``trevally_vcs_1000.sdc``
sign-off configuration          ``trevally_vcs_1100``        ``trevally_vcs_1000``
GDS, LEF, netlist, SPEF,        the same files               the same files
Liberty
==============================  ===========================  ===========================

The throughput of one flit per link cycle needs clk_fab at least as fast as
clk_link, so at the 1.1 GHz grade the fabric clock must run at 1.1 GHz too.

LEF against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The views check compares the release 2.0 LEF with release 1.0's hand-off
LEF, the one that ``make views RELEASE=1.0`` writes at commit ``4e0c029``
from the layout of run signoff-10. Everything ahead of the obstructions is
the same line for line: the outline, the 1,226 signal pins with their
layers, rectangles and order, and VDD and VSS with their 27 and 28 straps
on M8 and M9. The power grid has not changed, so the supply pins need no
exception. The obstructions differ in one class of shapes only (run
views-5):

===============================================  ===========  ===========  ================
obstruction shapes                               release 1.0  release 2.0  compared
===============================================  ===========  ===========  ================
core obstructed whole, M1 to M7                  7            7            exactly
M1 rails along the core's south and north edges  2            2            exactly
supply straps, M8 and M9                         55           55           exactly
router's wires between core and die edge,        3,409        3,437        inside the
M2 to M7                                                                   outline only
===============================================  ===========  ===========  ================

Those wires are the block's own routes from each pin into the core. The
router lays them again for every netlist, and release 2.0 has a new one, so
they cannot stay as they were. They lie in the 2.16 um band between the core
and the die edge, where the LEF keeps exact shapes so that the chip's router
can reach the pins (see *Pins and obstructions*). A chip route must reach
each pin from outside the outline and must not use a free track of that
band, because the free tracks move with every base-layer release.

One Liberty for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We wrote the timing views at both link periods from the same layout and
compared them (run views-5). In every mode and corner the two grades'
models are equal line for line, every delay, check, forwarded-clock arc and
reset arc included, except for the minimum period of clk_link in functional
mode:

=========================  ==============  ==============
Liberty view               909 ps grade    1.0 ns grade
=========================  ==============  ==============
SS, functional             859.02 ps       861.72 ps
FF, functional             506.82 ps       509.52 ps
SS and FF, shift           equal           equal
=========================  ==============  ==============

The 2.7 ps between the two is the difference between the grades' setup
uncertainty on clk_link (27.3 and 30.0 ps), which the model counts into its
minimum period. Both figures lie at least 47 ps below both periods, so that
limit does not bind. Nothing else depends on the period, because the port budgets are in
nanoseconds and the reset pins are bounded by 909 ps in both grades. So one
Liberty view for each corner and mode, the one written at 909 ps, serves
both grades, and only the SDC is written for each grade. ``make
views-check`` compares the two grades' models again on every build and fails
on any other difference, and it times the hand-off Liberty against each
grade's own sign-off run.

Release 1.3
-----------

Release 1.3 is a metal-only revision of release 1.2: the same base layers,
cells and places, with new wiring on spare cells. For the chip it changes
the following, and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.3
   * - ID
     - 0x5456_0103. A driver that sees ID[15:0] at 0x0103 or above can read
       STATUS[6]
   * - STATUS[6]
     - RSV_REFUSED, sticky, set by every refused RESERVE write and cleared
       by a STATUS write of 1 with ``cfg_wstrb[0]`` set or by rst_cfg_n
       (*Trevally-VCS interface*, section Refused RESERVE writes). A driver
       that posts a map update reads STATUS once after it, and a 1 in bit 6
       means that at least one RESERVE write was not taken
   * - masks
     - the GDS layers below differ from release 1.2's, and every other layer
       is the same (``make mask-layers``). The cell layouts and places are
       the same, so only these masks are made again
   * - scan chains
     - unchanged: the eight chains of release 1.2 with their lengths (the
       table below), order and inversion, 10,542 scan flops. The new
       register is on no chain, and its faults are not tested by scan
   * - LEF
     - unchanged: the outline, every pin's layer, shape and place, and the
       pin order equal release 1.0's, which the views check compares
   * - Liberty
     - rebuilt from the release 1.3 layout, with the same arcs

=========  =====  ============================  ===================
GDS layer  name   polygons in the XOR (run      XOR area (um2)
                  signoff-13)
=========  =====  ============================  ===================
19/0       M1     61                            0.024
21/0       V1     61                            0.020
20/0       M2     75                            0.477
25/0       V2     94                            0.030
30/0       M3     56                            0.467
35/0       V3     46                            0.020
40/0       M4     30                            0.955
45/0       V4     13                            0.007
50/0       M5     7                             0.857
55/0       V5     2                             0.002
60/0       M6     1                             0.209
=========  =====  ============================  ===================

M7, M8, M9, V6 to V8 and every base layer, the pin and label layers
included, are the same as in release 1.2 (38 other layers compared equal).

Release 1.2
-----------

Release 1.2 is a new base-layer revision in the same outline. For the chip
it changes the following, and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.2
   * - ID
     - 0x5456_0102. ID[15:8] is the release (0x01) and ID[7:0] the
       revision, which a metal-only ECO can change. A driver that sees
       ID[15:0] at 0x0101 or above can clear STATUS[3:1] by writing 1
   * - error bits
     - write-one-to-clear as in release 1.1, now built into the RTL
   * - scan chains
     - the eight clear flops of release 1.1 that are plain flops are on the chains,
       10,542 scan flops in all against 10,534, and the chains are stitched
       again by location (lengths below). The chain list delivered with the
       netlist gives each chain's clock and inversion, which also changed
   * - LEF
     - unchanged: the outline, every pin's layer, shape and place, and the
       pin order equal release 1.0's, which the views check compares
   * - Liberty
     - each reset pin now has a removal arc against each clock that it
       reaches (*Reset pins*)
   * - spare cells
     - about 2% of the cell area in fixed groups, with tied inputs and open
       outputs. They draw only leakage and need nothing from the chip

==========  ==========  ===========  ===========
chain       clock       release 1.0  release 1.2
==========  ==========  ===========  ===========
0           clk_fab     1,424        1,427
1           clk_link    1,446        1,446
2           clk_link    1,439        1,439
3           clk_link    1,440        1,439
4           clk_link    1,439        1,440
5           clk_link    1,439        1,439
6           clk_link    1,438        1,439
7           clk_cfg     469          473
==========  ==========  ===========  ===========

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``clk_link``
     - PHY adapter
     - 1.0 GHz
     - Enters at mid-height on the east edge. Must run whenever a reset is
       asserted or released.
   * - ``clk_fab``
     - CPU fabric
     - 0.8 to 1.1 GHz
     - Enters at mid-height on the west edge, asynchronous to clk_link and
       timed at 1.1 GHz. DVFS changes must be free of glitches and of pulses
       shorter than half of 0.909 ns. Must run during resets, and from release
       1.1 whenever the driver may clear an ERR bit.
   * - ``clk_cfg_out``
     - block output
     - 500 MHz
     - clk_link divided by two on the block, at the centre of the north edge
   * - shift clocks
     - tester
     - 200 MHz
     - on ``clk_link`` and ``clk_fab`` in shift mode

The block's constraints use 3% of each period as setup uncertainty and 8 ps
for hold. Inside the block clock insertion is at most 350 ps (420 ps for
clk_cfg) and skew at most 80 ps per domain. The skew schedule lists no
offset, because no offset that was tried raised the block's worst setup
slack (run cts-5 at 909 ps, run cts-4 at 1.0 GHz). The
signed-off layout (run signoff-5) has these latencies from the clock pins, at SS
and FF:

==============================  ==================  ==================
clock                           SS                  FF
==============================  ==================  ==================
clk_link registers, median      238.5 ps            137.8 ps
clk_fab registers, median       146.8 ps            88.8 ps
clk_cfg registers, median       381.0 ps            205.4 ps
clk_cfg_out at its pin          290.5 ps            152.8 ps
==============================  ==================  ==================

The clk_cfg_out figures are from clk_link's pin to the clk_cfg_out pin, half
way between the early and late arrivals that sign-off computes (run views-2).

Forwarded clock
~~~~~~~~~~~~~~~

The AXI ports are timed against ``clk_cfg_out`` at its pin, so the AXI master
must be clocked by ``clk_cfg_out`` or by a clock in phase with it at the block
boundary. The master's launch and capture count from that pin with 1.0 ns on
each side of the 2.0 ns period. ``clk_cfg_out`` keeps running through any
single reset and stops low during a block reset. Counting the clk_link edges
after the later of rst_link_n and rst_fab_n falls, it can still change at the
first three and is low from the fourth (the fifth with metastability). It
rises again at the fifth clk_link edge after the first of the two pins rises
(the sixth with metastability), with a full high phase. Every high and low phase
lasts at least one clk_link period, also as the clock stops and restarts, so
the AXI master never sees a runt pulse. It has to tolerate the pause.

Resets
------

All three resets are active low, asserted asynchronously and released inside
the block through synchronizers, so they need no timing relation to any clock
at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Assert together with
     - Notes
   * - ``rst_fab_n``
     - the fabric's credit state for this bridge
     - The fabric forgets every credit it holds. The bridge sends them again
       after release, starting at most 3 clk_link and 3 clk_fab periods
       after the pin rises (4 and 4 with metastability).
   * - ``rst_link_n``
     - the PHY adapter and the GPU's receive side
     - The GPU empties its receive buffer and advertises it again after
       release. The flit on the port when the pin falls and the flits
       granted up to the next clk_link edge are lost and counted in LOST.
   * - ``rst_cfg_n``
     - the AXI master
     - A transfer in progress is dropped, and the registers return to their
       reset values.

Each reset must stay low for at least 32 ns. At power-up all three are held
low together for at least 32 ns with clk_link and clk_fab running, and may be
released in any order. rst_link_n and rst_fab_n low together make a block
reset, which clears the FIFO, the queue and every credit count. A block reset
also loads a new reserve map written over AXI, and it is the only way to do
so. After the later of the two pins rises, the first fabric credit comes at
most 9 clk_link and 8 clk_fab periods later (19 ns at 0.8 GHz). The two resets
count as overlapping when they miss each other by less than about one
clk_link cycle (two with metastability), so a reset meant to act alone must
be kept apart from the other by more than that.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 16 12 12 14 28

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
     - Pins
   * - ``phy_*``
     - clk_link
     - 650 ps
     - 650 ps
     - 5 fF
     - east, M4 and M6
   * - ``fab_*``
     - clk_fab
     - 400 ps
     - 450 ps
     - 10 fF
     - west, M4 and M6
   * - ``cfg_*``
     - clk_cfg_out at the pin
     - 1.0 ns
     - 1.0 ns
     - 10 fF
     - north, M5 and M7
   * - ``scan_*``
     - shift clock
     -
     -
     - 5 fF
     - south, M5 and M7

These delays are the chip's share of each cycle, and the block keeps to the
rest: 320 ps each way on the east side, 482 ps in and 432 ps out on the west
side and 940 ps each way on the north side. Minimum delays are 0, and inputs
are driven by a BUFx4 in the block's timing. The east delays follow the
adapter's fixed serializer retiming. Every functional input and output has a
register next to its pin, apart from ``cfg_bready`` and ``cfg_rready``, which
reach their valid registers through one gate. The handshake outputs
(``phy_tx_valid``, the fabric credits and the AXI readies, valids and
responses) fall with their domain's reset pin, without waiting for a clock
edge.

Fabric credit protocol
----------------------

The fabric must:

- send a flit only while it holds a FIFO-slot credit (``fab_credit``) and a
  credit of the kind named by ``fab_hdr[9]``, a reserve credit of the flit's
  VC (``fab_vc_credit[v]``) or a pool credit (``fab_pool_credit``)
- count one credit for each cycle a credit output is high, from the edge
  that ends that cycle
- start from no credits after each rst_fab_n and each block reset, and wait
  for the bridge's pulses
- present one flit per cycle with ``fab_valid`` and keep flits of one VC in
  order
- mark each message's first flit (``fab_hdr[8]``) with its length, 1 to 16
  flits
- use VCs below NUM_VC only

A flit without the credits, or with a VC at or above NUM_VC, is dropped and
flagged in STATUS. To keep the deadlock protection, software must give every
VC in use a reserve of at least one entry, because a VC without GPU credits
can fill the pool. The fabric may spend reserve or pool credits in
any order, and spending a VC's reserve first leaves the pool for busy VCs.

GPU credit advertisement
------------------------

One credit is one flit of the GPU's receive buffer, which all VCs use
together. A link reset empties that buffer, and the flits in it are lost and
not replayed. After every link reset the GPU advertises its whole buffer
through ``phy_credit``, one pulse per credit on the VC it assigns it to, and
at most 255 in total. It must:

- start only after the bridge's link domain has left reset, because pulses
  while it is in reset are ignored
- advertise one credit on every VC before a second credit on any VC, so the
  buffer must hold at least NUM_VC credits
- advertise only while no flit is in flight on that VC, which is true after
  a link reset

Without the first rule the credits are lost until the next link reset, and
without the second or without emptying the buffer the link can deadlock. From
then on the GPU returns one credit on the VC of each flit it drains. The
bridge moves idle credits between VCs, so a VC can have more flits in flight
than were advertised on it, while the total in flight never exceeds the
advertised total.

When a credit is on ``phy_credit`` in link cycle c, the flit it releases is
on the TX bus in cycle c+5, when that VC has a flit waiting and no other VC
is granted first. Counted with both end cycles, that is 6 link cycles, the
limit that the requirement sets and the figure on which the GPU sizes its
receive buffer.


Error bits for the driver
-------------------------

STATUS[1] ERR_VC and STATUS[2] ERR_CREDIT flag a dropped fabric flit, and
STATUS[3] CREDIT_OVF a GPU credit that the bridge could not count. In release
1.0 they stay set until a block reset (CREDIT_OVF also until a link reset).
From release 1.1 (ID 0x5456_0101) the driver clears them by writing 1 to
their bits at 0x008
with byte strobe 0 set, for example 0x0000_000E for all three, and then
watches for the next error while the link runs:

1. Read STATUS, and log the bits that are set.
2. Write those bits back as 1s. Bits written as 0 stay as they are.
3. Wait for the write response. Once it has come, every error taken before
   the clear acted is gone from STATUS, and a later error shows again.

A write that clears ERR_VC or ERR_CREDIT crosses into the fabric clock and
back, so its response comes 8 to 16 clk_cfg cycles after the write handshake
instead of 2, and the bus takes no other write meanwhile. An error that
arrives while the clear crosses may be cleared with the old ones, so the
bits count errors from the clear's own edge on, which lies before the
response. A configuration reset (rst_cfg_n) in the middle of a clear cuts
the write without a response, and the driver reads STATUS again afterwards.
During a block reset the response waits until clk_cfg runs again, and the
block reset has cleared the bits by then. The clear needs clk_fab running,
which it is whenever the link is up.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are high and the tester drives
clk_link and clk_fab at 200 MHz. There are eight chains from ``scan_in[i]``
to ``scan_out[i]``, each within one clock domain. Every scan flop inverts, so
each chain's data arrives inverted once per flop. The chain list delivered
with the netlist gives each chain's clock, length and inversion. ``scan_mode``
must be tied low, or driven low, in functional operation. In release 1.1
the 12 registers of the error-bit clears were on no chain. From release 1.2
the eight of them that are plain flops are on the chains (see *Release
1.2*). In shift mode the
reset pins reach their domains' logic past the synchronizers, so the tester
must hold them still while ``scan_en`` is high. They are timed then like the
tester's other inputs, 2 ns into the 5 ns period.

Power
-----

The supply pins are the M8 and M9 straps, VDD and VSS each at a 10.8 um
pitch. Signals use M1 to M7, so M8 and M9 above the block are free for the
chip's power.

Static IR drop inside the block is held to 3% per rail. Run signoff-5 reads
2.06% on VDD and 1.94% on VSS, with the supply taken at the straps. The
drop of the chip's grid up to the block's supply pins adds to that and has to
come out of the chip's own share.

The workload power at TT is 146.8 mW, 121.4 mW of it in the macros, from
the workload run's activity (run signoff-5). It is an estimate, because the
macros have typical views only. Note that sign-off adds the limits' macro
figures (1.2 mW for each 128x64 and 0.9 mW for each 64x64 macro, 18.9 mW
together) to the macros' own Liberty internal power, so the IR figure counts
121.4 mW of macro power where the specification states 18.9 mW. The drop
is therefore on the high side.

Routing headroom
----------------

The block routes with every track of M2 to M7 counted. For later metal ECOs,
the route stage routes the final placement globally again with part of every
layer's tracks held back. With 5% and with 10% held back there is no
overflow (run signoff-5, route stage report). Over the FIFO macro columns M6 is
the only horizontal layer, and the FIFO read data cross column FB on it, so
that is where an ECO that adds wires east to west will find the fewest free
tracks.

Hand-off views
--------------

``make views`` builds the views of release 2.0 into ``build/views/2.0``,
after ``make signoff``, which signs off both grades on the one layout
(``build/signoff/trevally_vcs_1100`` and ``build/signoff/trevally_vcs_1000``).
The views of release 2.0 are those of run signoff-20. The views come from the routed layout and from the parasitics that
sign-off extracted for it. Both sign-off runs must hold that same layout and
the same parasitics, or make stops. Each grade's timing sessions run at that
grade's link period against its own sign-off run. Releases 1.2 and 1.3 are
built from commit ``f37d8e8`` and releases 1.0 and 1.1 from commit
``4e0c029`` (``make signoff``, then ``make views`` or ``make views
RELEASE=1.0``), each with one grade. Figures that rest on the macros come
from their typical-only models and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - File
     - Content
   * - GDS
     - ``trevally_vcs.gds``
     - the block with its cells merged (the register-file macros stay empty)
   * - LEF
     - ``trevally_vcs.lef``
     - outline, signal pins on their edges, VDD and VSS straps on M8 and M9,
       and obstructions for the chip's router
   * - Liberty, SS
     - ``trevally_vcs_ss.lib``
     - port timing at 0.63 V and 100 C, with the block's on-chip variation,
       for both grades
   * - Liberty, FF
     - ``trevally_vcs_ff.lib``
     - port timing at 0.77 V and 0 C, likewise
   * - Liberty, shift SS and FF
     - ``trevally_vcs_shift_ss.lib``, ``trevally_vcs_shift_ff.lib``
     - port timing in scan shift (``scan_mode`` and ``scan_en`` high), with
       every chain on clk_link at 200 MHz and no arc to ``clk_cfg_out``
   * - netlist
     - ``trevally_vcs.v``
     - the routed netlist with the scan chains stitched
   * - SPEF
     - ``trevally_vcs_ss.spef``, ``trevally_vcs_ff.spef``
     - parasitics of the routed block, one file a corner
   * - SDC
     - ``trevally_vcs_1100.sdc``, ``trevally_vcs_1000.sdc``
     - the block's functional constraints of each grade, written out flat,
       with clk_link at 909 ps and at 1.0 ns
   * - skew schedule
     -
     - each clock offset with its path and that path's slack with and
       without it, as sign-off timed them

Each Liberty view comes from a session of its own mode and corner, so the
fast view never takes the slow corner's clock-to-output. Its delays and checks already
hold the block's 5% early and late derates, so the chip must time the block's
instance without derates of its own (for example
``set_timing_derate -cell_delay 1.0 [get_cells u_trevally]`` after the chip's
global derates). A chip that derates the block again is only pessimistic.

Forwarded clock in the Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's timing model has no place for a clock that the block
divides and sends out, so a post-processing step completes it from
measurements taken in the same session. The cell gets an internal pin
``clk_cfg``, which stands for the divider's output where the block's own
constraints define clk_cfg. Its arc from ``clk_link`` is of type
``rising_edge``, because both edges of clk_cfg follow a rising edge of
clk_link, and a ``generated_clock`` group records the division by two. A
combinational arc leads from ``clk_cfg`` to ``clk_cfg_out`` and carries the
branch of the clk_cfg tree to the pin, as a function of the pin's load.

Every port whose registers are on clk_cfg is written against ``clk_cfg``: the
84 AXI ports, ``scan_in[7]``, ``scan_out[7]`` and ``rst_cfg_n``. The registers
of the chip that drive or take them must be clocked from ``clk_cfg_out``. An
input keeps the common-path credit down to clk_cfg (31.5 ps at SS), as the
block's sign-off does, and an output down to where the clk_cfg_out branch
leaves the trunk. The AXI checks and output arcs are written against
``clk_cfg``. Their values are taken from the session's own timing of each port
against the ``clk_cfg_out`` pin, less the branch, so that a register of the
chip on clk_cfg_out sees exactly the block's 940 ps each way. Timing them
against the output pin itself is not possible, because the timer drops arcs
that start from an output. A heavier load on clk_cfg_out delays the AXI
master's clock and not the block's registers, and the model shows that cost.

The chip's constraints need one generated clock on the internal pin, as the
block's own constraints have it::

    create_generated_clock -name clk_cfg -source [get_ports clk_link] \
      -divide_by 2 [get_pins u_trevally/clk_cfg]
    create_generated_clock -name clk_cfg_out -source [get_pins u_trevally/clk_cfg] \
      -master_clock clk_cfg -divide_by 1 [get_pins u_trevally/clk_cfg_out]

The source must be the chip's own clk_link (its port or the driver of the
block's pin), not the block's ``clk_link`` pin. That pin carries the block's
pulse-width checks against itself, and from there the timer's search for the
divided clock's latency does not end. Without the generated clock on
``clk_cfg`` the cfg_* checks are timed against undivided clk_link and miss by
about 1 ns.

Pins and obstructions
~~~~~~~~~~~~~~~~~~~~~

East and west pins are on M4 and M6, north and south pins on M5 and M7, and
``clk_link`` and ``clk_fab`` on M4 at mid-height. Every signal pin has the
layer, rectangle and place along its edge of release 1.0, so a chip built
for release 1.0 takes later releases with its routes to the block unchanged,
as long as those routes stay outside the outline. The core is obstructed whole
on M1 to M7, so no route of the chip crosses the block. Between the core and
the die edge the LEF keeps the block's exact shapes, and the chip's router
reaches every pin from outside. Those shapes are the block's own routes to
its pins, which change with every new netlist (*LEF against release 1.0*). We do not use the abstract writer's default,
which grows the shapes to merge them. That leaves open tracks over the core
and puts grown shapes closer to the pins than a route to them may come. An
abstract obstructed whole on every layer, pins included, leaves the router no
access to any pin. The supply straps on M8 and M9 keep their own shapes, and
the chip's grid lands on them.

Reset pins
~~~~~~~~~~

The block's constraints bound each reset pin without clock latency, at
909 ps in functional mode and 2,850 ps in shift mode (5 ns less the tester's
2 ns and the uncertainty), and from below at 0 ps in both modes. The lower
bound is 0 because any release time is safe: every release passes a
synchronizer, and in shift mode the tester holds the pins still. It only
makes each pin's earliest arrival a timed path, so that the views carry it.

The Liberty carries each reset as two checks against the clock of the
synchronizer or register that it reaches: a ``setup_rising`` check, which
stands for the recovery check (and in shift mode also for the setup checks
of registers with a synchronous reset), and a ``removal_rising`` check. Each
holds that register's clock arrival inside the arc, the early one in the
setup check and the late one in the removal check. Timed as a clocked path
from the chip's reset register, the arcs give the true recovery and removal
margins. A chip that bounds the pin with ``set_max_delay`` and
``set_min_delay -ignore_clock_latency``, as the block does, reads more setup
slack than the block had and less removal slack, by those arrivals, and must
move its bounds by them. At FF in functional mode the removal slack at
sign-off is 35 ps for ``rst_cfg_n``, 45 ps for ``rst_fab_n`` and 68 ps for
``rst_link_n``, while such a chip reads -70, -96 and -65 ps. Each ``make
views`` writes the arrivals again (``bound_end`` and ``bound_end_min`` lines
in the session's ``.tsv`` files). In functional mode at SS the early
arrivals are about 200 ps for clk_link, 100 ps for clk_fab and 145 ps for
clk_cfg, and the late ones 20 to 35 ps more.

In shift mode the reset pins also reach the data pins of the registers with a
synchronous reset. The model writes one arc a clock, set by the end that
needs most, and in every shift view that end is a synchronizer's reset pin,
so the arc is a removal check that also covers those hold checks.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views-check`` holds the LEF to the pin sides and layers of the flow's
settings and times the Liberty views in a stand-in chip
(``tests/views_top.v``), once for each grade at that grade's periods. That
chip has one register a port group, on clk_link, clk_fab and clk_cfg_out, and
applies the limits' port delays, driver and loads. Each port's setup and hold
slack must then lie within 6 ps of that grade's sign-off for the same layout,
in functional mode and, with the shift views and the tester's budgets, in
shift mode. This covers the functional groups, every scan port and each reset
pin against each clock that it reaches, on both bounds, where each reset row
converts sign-off's bound to the Liberty's arc and prints the conversion.
Sign-off's functional bounds from each reset pin to the unused input of its
scan-mode select, which no register takes while ``scan_mode`` is low, are
printed as checked by neither side. ``scan_en`` and ``scan_mode`` are held by
case analysis on both sides. The two sides differ at all only because
sign-off drives the clock ports through a BUFx4, which the chip's tree does
not, and the derate spread on that delay reaches 4.5 ps on clk_fab inputs at
SS.

Where sign-off keeps another start at a reset pin's binding end, the chip is
compared with the views session's own figure there, moved by the median
offset between the session's slacks and sign-off's at the ends that both
time. An end where the session reads more slack than that offset allows, by
over 6 ps, fails, because the expected figure could then be optimistic. An
end where it reads less is printed as ``SLOWER IN THE VIEWS`` and passes,
because there the Liberty can only be pessimistic. In run views-5 this holds
for 4 of the 190 clk_fab ends of ``rst_fab_n`` in shift mode at SS, by 6.3 to
9.8 ps. On their paths the views session's timer gives the A to CON arc of
one FAx1_ASAP7_75t_L 39.5 ps where sign-off's gives 30.1 ps, with the same
input slew and load.

The LEF must also keep release 1.0's size, pins and pin order: its pins are
compared with a table read from release 1.0's LEF, each pin's direction,
layer and rectangle and its place along its edge, and the first difference
is named. Its supply pins and obstructions are compared with a second table
read from the same LEF (``tests/cases/release_1.0_lef_shapes.tsv``, written
by ``scripts/lef_shapes.py``), every shape exactly but the router's wires
between the core and the die edge (*LEF against release 1.0*). The two
grades' Liberty views must be equal line for line but for clk_link's minimum
period, and that must lie below each grade's period.

``make views-check-bad`` shows the checks failing on a pin moved to a wrong
layer, on a LEF whose symmetry differs from the die's settings, on two pins
swapped, on a pin moved by one track, on a VDD strap moved
by half its pitch, on an M8 obstruction moved by 0.4 um, on a 1.0 GHz model
with one check 20 ps longer than the 1.1 GHz one, on the chip timed at the
1.1 GHz grade's periods against the 1.0 GHz grade's sign-off, on a views
session that gives one end of ``rst_fab_n`` 20 ps more slack than sign-off
allows, and on eight broken models: without the arcs into clk_cfg_out,
without the reset arcs of ``rst_link_n``, and with 20 ps added to the
recovery of ``rst_cfg_n``, to the removal of ``rst_link_n``, to the hold of
``scan_in[7]``, and in shift mode to the hold of ``scan_in[3]`` and to the
reset and removal checks of ``rst_link_n``.
