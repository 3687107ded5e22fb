h-hold-1: the H die's hold buffers
==================================

Run h-floorplan-1 signed the H die off at 909 ps with 5.64% of its standard-cell area in hold
buffers, against the H die's goal of at most 5.0% and release 2.1's 4.98%. We looked for the cause
at the clock tree stage, where the flow pads every hold miss of both modes at the fast corner with
a 10 ps margin, and judged each attempt there on the same floorplan, by the share that the stage
reports and by the paths that the buffers sit on.

Where the buffers sit
---------------------

Each buffer chain was traced from its driver to the pins that it feeds, and counted by the kind of
path. Release 2.1's row is its signoff-21 database after the tree.

==========================  =======  =====  =====  =====  =====  =====
path                        E/W 2.1  P5     A1     A2     A3     A4
==========================  =======  =====  =====  =====  =====  =====
fabric inputs and ports     1,145    1,247  764    1,246  1,119  1,232
fabric input to FIFO write  771      860    1,591  884    584    597
FIFO head onwards           1,464    1,483  1,502  1,454  1,548  1,576
queue macro inputs          35       160    147    141    143    134
scan hops, TX and bypass    64       203    196    325    224    37
scan hops, others           542      972    1,066  612    628    396
other                       320      333    329    294    252    273
==========================  =======  =====  =====  =====  =====  =====

Against release 2.1's die, P5 carried about 550 more on scan hops and 140 more on the fabric
inputs. A scan hop needs a buffer where its two registers hang on leaves whose arrival at FF differs
by more than the capture register's hold time, the uncertainty and the margin, less the launch's
clock to output, so these follow the tree's skew and how often a chain changes leaf. P5's clk_link
tree had 64.9 ps of skew at SS, release 2.1's 49.3 ps.

Attempts
--------

=====  ===========================================  =====  =====  ==========
build  change, on P5's floorplan                    cells  share  skew at SS
=====  ===========================================  =====  =====  ==========
P5     none (run h-floorplan-1)                     5,183  5.44%  64.9 ps
A1     fabric input registers' leaves one level up  5,582  5.77%  64.9 ps
A2     clk_link trunk to its registers' centroid    4,887  5.12%  42.8 ps
A3     A2, scan chains in 5.4 um tiles              4,429  4.70%  45.6 ps
A4     A3, each tile run clock gate by clock gate   4,184  4.56%  44.9 ps
=====  ===========================================  =====  =====  ==========

A1 moved the 32 leaves of the fabric input registers one tree level up, so that they clock about
20 ps earlier. It took the fabric inputs from 1,247 to 764 buffers, but the input registers then launch
their data into the FIFO macros' write ports that much earlier, and the macros' write hold took 731
more. It was dropped.

A2 answers the skew. clk_link enters at the middle of the north edge, and the FIFO head registers
at the south end of the middle channel lie 105 um from it. Built from the pin, the tree reached
them last, and in two of five builds of the same floorplan its skew came out near 65 ps. From a
trunk to the registers' centroid (103.1, 70.5 um) the tree grows from the middle: skew 42.8 ps and
insertion 289.1 ps against 317.3 ps, and 360 fewer buffers on the scan hops between leaves.

A3 and A4 answer the hops. A half strip of a chain is about 9 um wide and runs the length of the
die, and its three serpentine columns crossed into another leaf cluster every few registers. Cut
into tiles of 5.4 um, about one cluster of 24 registers, the chain leaves a cluster about once a
tile. Within a tile the TX, first bypass and second bypass registers hang on three clock gates,
whose subtrees the tree balances only coarsely, and a chain that alternated between them took a
buffer at most hops; run gate by gate, the TX and bypass hops need 37 buffers instead of 224.

The fabric input registers were not moved away from their pins: the wire from a pin to the first
cell took 1.0 ps at the fast corner on the H die and 2.2 ps on release 2.1's, whose pins lie across
a macro, while each input needs about 25 ps of delay.

A4, commit ``0a845f7``, was built from the floorplan to GDS. It routed clean with no overflow at 10%
held back, and its hold buffers ended at 4.74% after the ECO, but the flow's setup after the ECO was
only +11.2 ps at SS, +15.8 ps after the Vt recovery in sign-off's constraints, against the +20 ps
goal at 909 ps. The worst path was every PHY credit input::

    650.0  929.7 v input external delay
     34.0  965.1 v input5717/Y (BUFx2_ASAP7_75t_R)
     42.1 1007.2 v hold9308/Y (BUFx4_ASAP7_75t_R)
     40.7 1047.9 v hold9309/Y (BUFx4_ASAP7_75t_R)
     40.7 1088.6 v hold9310/Y (BUFx4_ASAP7_75t_R)
                              10.4   slack (MET)

From the trunk, the credit input registers' cluster hung on a branch of two buffers, while most
registers hang behind clock gates, which slow more from FF to SS than the buffers. The cluster was
then 42 ps ahead of the mean arrival that the input delay counts from at SS and 37 ps behind it at
FF, so each input took three hold buffers, which cost 123 ps of setup at SS. A5 is A4 without the
trunk, on the same placement:

=====  ===========================================  =====  =====  ==========  ==========
build  change                                       cells  share  skew at SS  setup at SS
=====  ===========================================  =====  =====  ==========  ==========
A4     trunk, tiles, gate by gate                   4,184  4.56%  44.9 ps     +10.4 ps
A5     tiles, gate by gate, no trunk                3,965  4.38%  49.3 ps     +23.3 ps
=====  ===========================================  =====  =====  ==========  ==========

The tiles and the gate order keep their gain without the trunk, since the hops that they save do
not depend on the tree's shape. A5 is commit ``30033ad``; the next section gives its layout and
sign-off.

Result
------

Commit ``30033ad`` built from the floorplan to GDS (build A6) routed clean, with no overflow at 5%
held back and one track at 10%. The flow's setup after the ECO was +35.1 ps and +25.0 ps after the
Vt recovery. ``signoff run signoff/trevally_vcs_h_1100.toml -j 8 --out build/signoff/h1100_a6``
passed 29 checks and every goal, and failed only the record, which has no row for the
configuration yet::

    PASS  slack        48 of 48 items passed, 219 s
    PASS  clocks       19 of 19 items passed, 1521 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL trevally_vcs_h_1100 (not signed off): 29 passed; failed: record

====================================  ==================  ==================  ==============
figure                                P5 (h-floorplan-1)  A6                  goal
====================================  ==================  ==================  ==============
setup at SS, func / shift             +23.1 / +589.6 ps   +23.7 / +648.6 ps   +20 ps func
hold at FF, func / shift              +10.0 / +10.0 ps    +10.0 / +10.0 ps    +10 ps
standard-cell power                   18.42 mW            17.81 mW            at most 18.868
placed cells                          51,692              50,373              at most 58,400
static IR drop                        2.09%               2.09%               3%
wire length                           352,273 um          354,307 um          none set
port skew                             26.3 ps             12.1 ps             none set
hold buffers, by the cell census      5.64%               4.57%               at most 5.0%
SLVT, by the cell census              2.06%               1.65%               at most 10.16%
====================================  ==================  ==================  ==============

The H die now meets its hold-buffer goal with 0.43 points to spare, at sign-off's +10 ps of hold in
both modes, and uses fewer hold buffers than release 2.1's die (4.98%).

At 1.0 ns, ``signoff run signoff/trevally_vcs_h_1000.toml -j 8 --out build/signoff/h1000_a6b`` on the
same layout also passed 29 checks and every goal and failed only the record: setup +25.2 ps at SS in
functional mode, hold +10.0 ps at FF in both modes, 138.02 mW, standard cells 16.64 mW against at
most 17.640, IR drop 2.01%. A first run of it stopped when the machine's disk filled
(``No space left on device``) and was run again unchanged.

Not run here: the project's own checks on A6 (scan shift, four-state, targets, spare check, skew
schedule), the hand-off views, and a whole E/W build to GDS after commit ``30033ad``, whose placed
DEF, netlist and databases were compared and found byte-identical to release 2.1's.
