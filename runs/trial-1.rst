trial-1: release 2.0 at 909 ps, timed on the global routes
===========================================================

The head of release 2.0 was built through global route at the 1.1 GHz grade (clk_link 909 ps,
clk_cfg 1818 ps, clk_fab 909 ps) on the release 1.2 floorplan and scripts, with scan flops, clock
gates, OCV and uncertainty in as the flow has them, and nothing changed for speed. Synthesis to
the clock tree is the build of commit ``85042ea``. Commit ``7b00c27`` rebuilt it from synthesis
(its only change, the shift constraints, is read by no stage) and gave a byte-identical netlist
and databases up to ``5_groute.odb``, so every figure below is of that one database. The global
route stage is that of ``b74026d`` and the report that of ``e651435``::

    make groute PNR_CPUS=0-7 PNR_THREADS=8
    make trial-report PNR_CPUS=0-7 PNR_THREADS=8
    make trial-picture

The whole build took 1 minute 36 seconds on 8 cores and the five report sessions 52 seconds. The
report's own files, one for each session, are in ``runs/trial-1/``, and the worst path of each
class at SS is in ``runs/trial-1/paths/``, both as ``make trial-report`` wrote them.

Result
------

Nothing fails at 909 ps on the global routes. The repair on the global routes converged at once
and was kept, so every figure is after repair::

    route: global route overflow 0 (H 0, V 0)
    route: at global route setup 3.0 ps, hold 0.6 ps
    route: after repair at global route setup 26.6 ps, hold 10.0 ps

Those are the flow's figures, with both corners in one session and the scan enable free. With
sign-off's functional constraints and one corner a session the worst setup end at SS is +25.3 ps
and the worst hold end at FF is +7.7 ps in functional mode and +7.1 ps in shift mode::

    23315 timed ends, 0 failing (0 by a separate query), 0 unclassified

Every timed end goes to exactly one class, the first whose rule its worst path meets. The table
gives the worst setup slack at SS in functional mode and the ends within 50 ps, at 909 ps and for
the 1.0 GHz grade on the same database (``LINK_PERIOD_PS=1000``, session ``ss_func_1000``). No end
is under 25 ps at either grade.

.. list-table::
   :header-rows: 1
   :widths: 14 9 7 7 9 54

   * - Class
     - 909 ps
     - Ends
     - Under 50
     - 1000 ps
     - Worst path at 909 ps and what it spends
   * - fab_logic
     - +25.3
     - 2,181
     - 16
     - +25.3
     - ``u_fab_credit`` reserve VC 5 ``held`` to VC 14 ``owed``: the held-not-zero flags of the
       VCs (OR5, OA332, AOI221, OA33) pick the spend, which feeds the multi-operand update of the
       owed count, a ripple of seven FAx1 (about 320 ps of the 683 ps of cells). The capture flop
       sits on an early leaf, 29 ps before the launch.
   * - enqueue
     - +28.9
     - 9,079
     - 331
     - +117.2
     - ``head_entry[8]`` to ``second_info[15]``: the advance of a VC's linked list, an entry
       compare and a 128-way select through two large fan-outs (53 and 32 loads), 25 cells of
       697 ps, 23 of them already SLVT.
   * - grant_loop
     - +31.1
     - 979
     - 32
     - +119.4
     - ``occupied[10]`` through the arbiter's pick to ``u_credit_mgr.idle[7][6]``: eligibility,
       priority after the last grant and the idle-credit update, 24 cells of 712 ps, 20 SLVT.
       The grant register itself has +71.9 ps.
   * - credit_in
     - +35.8
     - 16
     - 11
     - +124.1
     - ``phy_credit[13]`` to ``credit_in[13]``: 650 ps of input delay, then three hold buffers
       (101 ps at SS) and the port buffer. Hold at FF is +7.7 ps on the same input.
   * - tx_out
     - +39.7
     - 517
     - 60
     - +128.0
     - ``phy_tx_flit[74]`` from the TX register: clock to output 75 ps, the port buffer 41 ps and
       a hold buffer 50.5 ps against 650 ps of output delay. Hold at FF is +25.0 ps.
   * - credit_mgr
     - +42.7
     - 1,848
     - 12
     - +131.0
     - ``ratio_setting[1]`` to ``u_realloc.weighted[0][6]``: the ratio product of the
       reallocation, 21 cells of 659 ps with FAx1 in LVT.
   * - cfg_link
     - +51.2
     - 306
     - 0
     - +139.5
     - clk_cfg reset synchronizer to ``u_region_map.pool_size[7]`` on clk_link, 19 cells.
   * - other
     - +168.9
     - 1,975
     - 0
     - +257.2
     - ``free_entry`` to ``u_credit_return`` counts (1,155 of the ends are in the ingress FIFO,
       544 in ``u_credit_return``).
   * - scan_port
     - +175.7
     - 16
     - 0
     - +175.7
     - chain 0's last flop to ``scan_out[0]``.
   * - fab_out
     - +164.0
     - 18
     - 0
     - +164.0
     - ``fab_vc_credit[13]``.
   * - queue_in
     - +157.7
     - 688
     - 0
     - +246.0
     - ``allocate_entry[0]`` to the queue macros' write address, buffered to nine macros (80 ps
       of wire).
   * - queue_tx
     - +201.5
     - 3,102
     - 0
     - +289.8
     - ``read_bypass`` to the 516 mux selects of the TX register. The macro read data itself has
       +507.1 ps (240.4 ps clock to output with the 10% derate).
   * - fifo
     - +205.2
     - 670
     - 0
     - +205.2
     - ``held`` to the FIFO macros' write enable.
   * - fab_in
     - +284.5
     - 545
     - 0
     - +284.5
     - ``fab_flit[15]``.
   * - reset_tree
     - +342.2
     - 65
     - 0
     - +430.5
     - link reset synchronizer to ``phy_tx_valid`` (recovery).
   * - cfg
     - +415.1
     - 1,003
     - 0
     - +591.7
     - ``awaddr_q`` to ``pending_stored`` at 1818 ps.
   * - crossing
     - +576.7
     - 307
     - 0
     - +576.7
     - ``clear_mask`` to ``error_sticky`` against its 909 ps bound.

At the 1.0 GHz grade the link side gains about 88 ps and the block is held by the fabric side,
which is timed at 1.1 GHz in both grades (+25.3 ps). In shift mode at SS the worst end is the
crossing bound (+576.7 ps) and every other class has over 2.4 ns.

None of the classes needs a change at the ports to close at 909 ps. The two port classes are the
tightest by their window: the input credit has +35.8 ps of setup and +7.7 ps of hold, and the TX
output +39.7 ps and +25.0 ps, so a clock offset on either register moves slack from one side to the
other rather than adding it. An earlier TX register clock would give tx_out setup and cost hold at
FF on ``phy_tx_*`` and on the 638 scan paths from the TX register into the bypass registers in
shift mode, whose worst has +13.7 ps at FF (a query on the same database outside the report). A
later credit input clock would cost hold on ``phy_credit``, which already carries three hold
buffers. Margin on the inner classes would come from the RTL without a change at the ports: a
registered held-not-zero flag in ``u_fab_credit``, a prefetched third entry for the list advance in
``u_enqueue``, and idle counts with their grant-adjusted values ready ahead of the pick in
``u_credit_mgr``. Vt has room (10.3% of cells are SLVT against 25%), but the enqueue and grant
paths are mostly SLVT already, and only fab_logic and credit_mgr have LVT and RVT adders to swap.

Hold at FF
----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Figure
     - func
     - shift
   * - worst hold end
     - +7.7 ps (``phy_credit[3]``)
     - +7.1 ps (``phy_credit[3]``)
   * - failing ends, ends under 10 ps
     - 0, 7
     - 0, 9
   * - hold buffers already in
     - 5,281 (431.9 um2, 5.13%)
     - the same
   * - added by a hold repair at the flow's 10 ps margin
     - 142 cells, 10.4 um2
     - 146 cells, 11.0 um2
   * - hold buffers after that repair
     - 5.25%
     - 5.26%

The repair ran in each session on that mode's constraints alone and was not saved, so the two
figures do not add. A repair to 0 ps would add nothing, since no end fails.

Clocks, cells and Vt
--------------------

Late latency of the rising edge at the clock pins of registers and macros, the divider's own
register aside, in ps:

========  =====  =====================  =====  =====================  =====
clock     sinks  SS min / median / max  skew   FF min / median / max  skew
========  =====  =====================  =====  =====================  =====
clk_link  8,665  238.2 / 256.4 / 273.7  35.5   131.0 / 150.4 / 164.2  33.2
clk_fab   1,447  146.2 / 153.6 / 168.8  22.5   84.9 / 89.1 / 101.4    16.5
clk_cfg   522    370.2 / 371.5 / 372.7  2.6    196.5 / 198.0 / 199.2  2.7
========  =====  =====================  =====  =====================  =====

Every tree is within its insertion target (350 ps, 420 ps for clk_cfg) and the 80 ps skew target.
The layout holds 59,454 standard cells (taps aside, 1,408 spares and the hold buffers included)
of 8,412.0 um2 and 4,634.8 um2 of macros, 63.6% of the 20,710.4 um2 core with the taps. SLVT cells
are 6,137, 10.32% of the cells and 8.12% of the standard-cell area; LVT 15.43% and RVT 74.24% of
the cells. The repair on the global routes swapped the Vt of 5,548 cells.

.. image:: trial-1.png
   :width: 360
   :alt: placement of the trial at global route, with the four macro columns and the spare groups

The picture is the trial's placement at global route (``make trial-picture``), drawn from
``groute.def`` like the README's: macros dark grey, standard cells light grey, the 59 control
spare groups red, the 11 datapath groups blue and the revision field green.

Vt of a full adder
------------------

The plan's Vt estimates rest on one measurement outside the report: a full adder driving an
inverter, timed alone in OpenSTA with the kit's SS Liberty of each Vt, a 30 ps input slew and a
1 fF load, from CI to the inverter's output through CON::

    FAx1 and INVx1, RVT   33.2 + 22.5 = 55.7 ps
    FAx1 and INVx1, LVT   26.9 + 14.9 = 41.7 ps (rounded as printed)
    FAx1 and INVx1, SLVT  22.7 + 10.8 = 33.5 ps

With the inverter SLVT takes 20% off LVT's delay and 40% off RVT's, and on the carry alone 16% and
32%. Loads in the block are
larger than 1 fF, so the figures are only the ratio between the Vts.

The split stages
----------------

The routing stage ran once from this ``5_groute.odb`` at ``b74026d`` to check the split: it read
the floor check's figures (overflow 0, setup +25.3 ps and hold +9.8 ps on the saved routes), left
0 router violations and gave +29.0 ps of setup and +8.8 ps of hold on extracted wires, with no
overflow with 5% or 10% of the tracks held back. Sign-off's slack check then ran on that routed
DEF (``make route`` only, without the timing ECO stage) at ``c6f20f3``, in a folder of its own::

    taskset -c 0-7 signoff run signoff/trevally_vcs_1100.toml --only slack -j 8 --out build/signoff/trial1_slack
    PASS  slack        48 of 48 items passed, 228 s
    figures: period_ns=0.909 setup_slack_ns=0.035411 hold_slack_ns=0.008686

Its worst setup end at SS is the credit input (``phy_credit[13]``, +35.4 ps), then the TX output
(``phy_tx_flit[374]``, +61.5 ps), and its worst hold end at FF is ``head_info[13][2]`` into
``second_info[12][4]``/SI (+8.7 ps, the same in both modes). Shift mode has +584.7 ps of setup at
SS. So once routed and extracted the inner classes gain more than the port classes, and the
credit input is the block's worst path. The run also read the shift constraints of ``7b00c27``
without an error. It is a partial run and signs nothing off.

Found on the way
----------------

The head's shift constraints could not be read: ``crossings.sdc`` takes ``crossing_bound``, which
only the functional clocks set, and the first shift session stopped with::

    Error: shift.sdc, 44 can't read "crossing_bound": no such variable

Sign-off reads ``shift.sdc`` alone in each of its shift sessions, in both grades, and so do the
shift views, so we expect all of them to stop the same way at ``85042ea`` (not run there). Commit
``7b00c27`` set the bound in shift mode to the functional 909 ps, and sign-off's slack check read
it. The merge into the head keeps the fix of ``ae61b3a`` instead, in which both clock files read
the speed grade from ``constraints/grade.sdc`` and shift mode gets the same 909 ps from there.

Not run or not checked
----------------------

- Only sign-off's slack check ran, on the routed check layout without its timing ECO stage;
  every other figure is the flow's timer on global routes. The SRAM figures rest on the macros'
  typical view with its 10% derate and are estimates.
- The report's classes are rules on register names and ports. The boundary between the grant loop
  and the enqueue is one of them: the worst enqueue path is the list advance on a grant, but it
  starts at ``head_entry``, which the grant loop's eligibility set leaves out.
- The report stops on a warning from the constraints, a pattern that matches nothing and classes
  that do not cover every end. The first was seen on the head's shift constraints; the other two
  were not fed a bad input.
- The skew and insertion figures leave the divider's register out and take the late latency at
  FF too; they are not the figures of the project's target check.
- The offsets proposed above were not tried, and their hold cost is read from the slack, not
  from a repair.
