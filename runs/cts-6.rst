cts-6: clock trees through the release 2.1 clock gates
======================================================

Release 2.1 puts most registers behind ``trv_clock_gate`` (ICGx2_ASAP7_75t_R, SE on
``scan_mode``). The trees were built on two netlists of the gating work: the per-entry gates of
the enqueue alone (RTL commit ``566394d``, 272 gates of 7, 16 or 18 registers, 3,456 of 10,616
registers gated) and all of it (``5778228``, 427 new gates, 8,084 registers gated). Each build ran
the flow to GDS on cores 4 to 7, ``make trial-report`` on the global routes, and
``signoff run signoff/trevally_vcs_1100.toml --only parasitics,slack,clocks`` in its own folder.
The release 2.0 rebuild on the same flow gave 21.5/22.5 ps of clk_link skew at SS/FF and 4.12%
of hold buffers at the tree stage.

Gates beside the nearest leaf
-----------------------------

The first trial took the gates' clock pins off before the tree, as the macro pins are, built the
tree over the free registers, and hung each gate on the input net of the leaf buffer nearest to
it. The enqueue's entry registers are nearly all gated, so the builder put few leaves there, and
92 gates landed on one leaf's net up to 31 um away::

    cts: clk_link slow     8646    219.6    249.5    647.8    428.2
    cts: clk_link gates' median register latency at the slow corner -6.6 to 390.3 ps from the clock's median

Gates in place of leaf buffers
------------------------------

The clock tree stage now leaves each gate's registers on the gate's own clock net while the tree
is built, so the builder clusters them like free registers. Each gate then takes its registers
back and goes on the input net of the leaf buffer that drove most of them, and leaves with no
load left are removed. Three further steps were needed:

- A gate's registers lie across about ten leaf clusters (36 um by 8 um for the median entry
  gate), because the placer keeps each bit near its readers, and a gate's clock pin loads 2.13 fF
  against 0.53 fF for a BUFx4 leaf. The tree buffers above them were overloaded (62 loads, 109 fF,
  133 ps of slew). Their loads are split by place into groups, each with a copy of the driver on
  the same input net, and the net above is split the same way.
- Gates are sized among ICGx2 to ICGx5 in LVT, which share one clock pin load, to their
  registers' median latency.
- A gate with more than 24 registers gets a tree buffer under it and goes one level higher.

The registers' latency is read through that buffer. Before that fix the buffered gates were sized
by the buffer's input, which put the per-VC list gates 84 ps early.

Clock tree stage, flow timer, clk_link in ps (skew at SS / FF, then hold buffers at the tree):

=====================================================  =============  ====================
step (netlist ``566394d`` unless named)                clk_link skew  hold buffers at tree
=====================================================  =============  ====================
release 2.0 rebuild, no new gates                      21.5 / 22.5    4.12%
gates beside the nearest leaf                          428.2 / 314.0  10.47%
gates in place of leaves, ICGx2 RVT                    161.5 / 92.8   7.34%
the same with ICGx5 LVT                                102.8 / 74.8   7.03%
late gates one tree level up                           317.4 / 251.0  9.95%
overloaded tree buffers split (12, then 8 above)       55.6 / 39.8    4.97%
and gates sized (kept, build cts-6b)                   56.2 / 41.7    4.79%
gates moved to the nearby tree net of best arrival     64.3 / 43.0    4.70%
``5778228``, as cts-6b                                 96.2 / 75.9    7.45%
``5778228``, latency through the buffer, 24 registers  86.5 / 78.4    8.36%
``5778228``, split above 16 loads (build cts-6c)       89.0 / 70.3    7.50%
=====================================================  =============  ====================

Moving a late gate up a level or to an earlier net loads a net that drives far more registers,
and the skew grew both times, so neither is kept. Splits above 8 or at 12 loads on ``5778228``
gave 107.1 and 93.0 ps.

Results
-------

Sign-off on the routed layouts (``build/so_g1`` for cts-6b, ``build/so_g3`` for cts-6c),
latencies of the register clock pins with the clk_cfg divider aside, in ps. Release 2.0's column
is run signoff-20's, as the README gives it.

==========================  ====================  ====================  ====================
figure                      release 2.0           cts-6b, ``566394d``   cts-6c, ``5778228``
==========================  ====================  ====================  ====================
clk_link skew SS / FF       27.3 at SS            51.4 / 36.4           82.3 / 63.6
clk_fab skew SS / FF        22.0 at SS            19.1 / 13.6           17.7 / 11.9
clk_cfg skew SS / FF        4.1 at SS             2.6 / 3.2             26.8 / 14.0
clk_link insertion SS       254.3                 251.2                 305.1
clk_cfg insertion SS        357.6                 354.8                 377.1
setup SS func / shift       +35.1 / +584.8        +24.4 / +614.2        -6.1 / +625.2
hold FF func / shift        +9.7 / +9.8           +11.7 / +11.7         +11.8 / +8.8
worst gate enable, SS       (TX gates only)       +70.1 (TX), +219.6    +90.0 (TX), +120.6
clock pin slew at TT        (limit 60)            59.6                  87.0, 1,065 pins over
hold buffers, flow census   6.00%                 8.34%                 11.12%
standard cells at groute    60,419 placed         53,454                54,350
==========================  ====================  ====================  ====================

On ``566394d`` every target of the trees is met and sign-off's slack and clocks checks pass, but
the skew is twice release 2.0's and the hold buffers grew from 4.79% at the tree to 8.34% after
the ECO stage, against the 5.0% goal. The clock pin slew of 59.6 ps at TT
(``u_enqueue.entry_kind[100]``, behind its entry gate) leaves no room. On ``5778228`` the
clk_link skew misses the 80 ps target by 2.3 ps at SS, setup misses by 6.1 ps on
``phy_credit[10]`` (the port budget counts from the mean arrival, which the gated registers
moved 29 ps later), shift hold at FF is 8.8 ps, and the hold buffers, 11.12%, are over the 10%
limit. Sign-off's clocks check fails on clock pin slew at TT: 1,065 pins over 60 ps, worst
87.0 ps at ``u_enqueue.occupied[12]``, behind the smallest tree buffer (BUFx4) that the stage puts
under a gate of more than 24 registers (35 registers on that net). The late gates are the credit
manager's and credit return's count gates (+47 to +59 ps at the tree stage), under a tree branch
whose copies loaded the root buffer to 16 loads.

Shift mode
----------

``constraints/shift_gates_open.sdc`` moves the shift value of ``scan_mode`` from its port to the
cells it reaches through buffers and inverters other than the gates, and the flow's shift-mode
sessions read it after ``shift.sdc``. Register clock pins without a rising clock edge in a
shift-mode session at global route, spares aside (of 10,634):

===================  ==============================  ==============================
layout               OpenROAD's timer, before/after  the router's timer, before/after
===================  ==============================  ==============================
release 2.0          1,544 / 0                       0 / 0
``566394d``          5,000 / 0                       0 / 0
``5778228``          8,084 / 0                       0 / 0
===================  ==============================  ==============================

The router's own timer passes the clock through a gate with SE held at 1, and its shift slack is
the same with the file, so the flow's figures do not change. OpenROAD's timer does not, and the
file makes the shift sessions correct under it too.

Not checked
-----------

- The other sign-off checks and the 1.0 GHz grade were not run on either layout.
- The hold-buffer share rests on the ECO stage as it is on this branch. Its shift-mode session
  added 1,064 buffers on cts-6c for 83 ends, and the ECO changes for hold are not merged here.
- Placement that keeps each gate's registers together (which would let a gate drive one leaf
  cluster) was not tried, since it is outside the clock tree stage.


Outcome
-------

Neither way of hanging the gates was kept, and neither was ``constraints/shift_gates_open.sdc``,
since the router's own timer, which every flow session uses, already times the gated registers in
shift mode. Release 2.1 leaves the gates to the tree builder and changes their cell instead (run
cts-7).
