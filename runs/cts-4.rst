cts-4: clock offsets on the rebuilt layout, each timed by sign-off
==================================================================

The layout of commit ``907de7c`` (the divider's synchronous stop, the route stage that repairs
on the global routes in every build, and the shift-mode reset bound), rebuilt from the clock tree
stage on its own placement once for each offset of cts-3, by ``make offset-trial TRIAL=NAME``
with the offset set in the settings. The five trials ran side by side, each in its own checkout
and build folder on two cores and two threads (``PNR_THREADS=2 CHECK_THREADS=2``), with
``signoff run --only slack,clocks`` in a folder of its own. The baseline reproduced the layout
of the full build (the same global-route figures, +35.2 ps after repair), and its sign-off
figures equal those of the later whole run.

Paths of the clusters
---------------------

On the baseline, which is the signed-off layout of signoff-5, in ps: setup at SS and hold at FF
in functional mode, with each cluster's offset from the clock tree stage's report. A later clock
would help the paths into a cluster and hurt the paths out of it and its hold, and an earlier
clock the reverse. The macros' read data never set an endpoint's worst path, so sign-off gives
no figure for them.

=================  =============  ============================  =====================  ============
cluster            offset         into the cluster (setup)      out of it (setup)      hold in
=================  =============  ============================  =====================  ============
queue_0 to 8       +5.8 to +13.7  write address 308.3 to 380.3  read data, no path     19.8 to 22.1
fifo_read_0 to 8   -10.2 to +0.2  read address 351.7 to 406.9   read data, no path     26.2 to 62.8
fifo_write_0 to 8  +6.8 to +15.6  write data 240.6 to 359.8     none on clk_fab        14.8 to 17.3
credit_input       +2.0           ``phy_credit`` port 107.7     741.8                  14.3 (port)
tx_register        -3.7           bypass select 314.5           ``phy_tx_flit`` 141.1  13.8
=================  =============  ============================  =====================  ============

The block's worst paths lie in none of these clusters: setup +64.0 ps in the credit manager's
spare count, hold +6.2 ps on a scan input. The only cluster paths under 150 ps are the two
port paths, and those are the ones that an offset takes hold from.

Results
-------

Block figures, in ps, setup at SS and hold at FF:

===============  ===================  ======  ======  ======  ======  ======  =========
trial            offset (sign-off)    setup   setup   hold    hold    hold    routing
                                      func    shift   func    shift   bufs    violations
===============  ===================  ======  ======  ======  ======  ======  =========
baseline         none                 64.0    601.7   6.2     6.8     5.05%   0
tx_early         TX register -46.2    53.7    619.8   8.3     8.3     5.78%   0
credit_late_one  credit input +24.1   62.6    622.4   6.3     6.8     5.08%   0
credit_late_two  credit input +46.8   45.2    618.5   7.8     7.8     5.13%   0
queue_early      queues -23 to -31    50.5    623.5   8.6     8.6     4.58%   0
===============  ===================  ======  ======  ======  ======  ======  =========

Each offset lowered the block's worst functional setup at SS, and each port-register offset also
lowered the slack of the path it was meant to serve: the TX output from +141.1 to +133.3 ps and
the ``phy_credit`` input from +107.7 to +96.9 ps (one BUFx2) and +45.2 ps (two). The cause is
the one that cts-3 found: with a minimum port delay of 0 ps the offset moves hold onto the port
path at FF, and the hold buffers that repair it cost more at SS than the offset gains. The queue
clusters one level up routed clean this time and saved hold buffers (4.58% against 5.05%), but
no endpoint's worst path runs through the queue read data, and the block lost 13.5 ps.

Shift-mode setup rose in every trial, by 17 to 22 ps, but it has about 600 ps to spare and
does not decide anything.

Result
------

No offset is kept, ``cts(offsets)`` stays empty, and ``doc/skew_schedule.rst`` is generated from
these rows (``runs/offset_trials_1000ps.csv``). Every offset stayed inside 120 ps of its tree's median,
and every trial passed the slack and clocks checks.

Not checked: offsets on the FIFO clusters, a TX or credit offset with the hold repair held back
on the port paths (the flow has no setting for that), and the other sign-off checks on the
trial layouts.
