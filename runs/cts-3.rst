cts-3: clock offsets on the signed-off layout, each timed by sign-off
=====================================================================

The layout of signoff-4 (commit ``3a093a6``) rebuilt from the clock tree stage on its own
placement, once for each offset, on 4 threads, by the steps that ``make offset-trial
TRIAL=NAME`` runs: the flow from ``4_place.odb`` through the ECO stage, ``signoff run --only
slack,clocks``, the target check, and a row per cluster in ``runs/offset_trials_1000ps.csv``.
The rebuild with no offset reproduced the signed-off databases bit for bit, so the baseline is
the signoff-4 layout itself. The skew schedule is generated from those rows.

Paths of the clusters
---------------------

Worst setup slack at SS and hold slack at FF in functional mode on the baseline, in ps, with
the sign-off parasitics, and each cluster's offset from the clock tree stage's report. The read
data of a macro never set an endpoint's worst slack, so those figures are of the path alone.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 28 20

   * - Cluster
     - Offset (ps)
     - Later clock helps
     - Earlier clock helps
     - Hold in, out (ps)
   * - queue_0 to 8
     - +13.7 to +26.2
     - write address 179.2 to 377.1, read address 518.2
     - read data to the TX register, 602.8 to 627.4
     - 20.1 to 23.1, 188 to 209
   * - fifo_read_0 to 8
     - +6.0 to +17.4
     - read address 421.9 to 464.9
     - read data to the FIFO head, 583.2 to 628.6
     - 22.2 to 43.4, 188 to 200
   * - fifo_write_0 to 8
     - +0.9 to +8.0
     - write data and enable, 258.3 to 347.7
     - no path on clk_fab
     - 12.8 to 17.4, none
   * - credit_input
     - +6.9
     - ``phy_credit`` port, 102.4
     - idle counters, 181.1
     - 25.4 (port), 16.9 (scan)
   * - tx_register
     - -1.2
     - bypass select 304.2, queue read data 602.8
     - ``phy_tx_flit`` port, 138.4
     - 11.8 (scan), 48.1 (port)

The block's worst setup paths lie in none of these clusters: +33.5 ps at SS in functional mode
(``u_fab_credit.input_header[9]`` to ``pool_owed[7]``, clk_fab) and +28.4 ps in shift mode
(``rst_link_n`` into ``u_enqueue.occupancy[13][7]``). Worst hold is +9.1 ps at FF, a scan path
into the arbiter. The queue read that the specification names as a risk has about 600 ps to
spare, because the macros deliver their data about 240 ps after the clock and the TX register is
in the channel beside them, so the queue clusters' late clock costs nothing that binds.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 13 17 12 14 12 10 8 8

   * - Trial
     - Setting
     - Offset (ps)
     - Served path without, with (ps)
     - Block setup SS func, shift (ps)
     - Hold FF func, shift (ps)
     - Hold buffers
     - Routing violations
   * - baseline
     - none
     - 
     - 
     - 33.5, 28.4
     - 9.1, 9.1
     - 5.46%
     - 0
   * - tx_early
     - TX register one level up
     - -46.1
     - 138.4, 133.4
     - 74.2, 68.0
     - 5.5, 5.6
     - 5.93%
     - 0
   * - credit_late_two
     - credit input, two BUFx2
     - +51.9
     - 102.4, 64.7
     - 49.5, 32.1
     - 9.6, 9.6
     - 5.52%
     - 0
   * - queue_early
     - every queue cluster one level up
     - -6.4 to -30.1 (flow)
     - 602.8, 632.1 (path only)
     - 47.9, 51.0
     - 9.8, 9.8
     - 4.66%
     - 11
   * - credit_late_one
     - credit input, one BUFx2
     - +29.5
     - 102.4, 91.9
     - 47.6, 35.7
     - 9.6, 9.6
     - 5.50%
     - 0

The offsets are against the tree's median at SS, from sign-off's register latencies, or from
the clock tree stage's report for the macros.

Both port registers lose more than the offset gives. Their port paths have a minimum delay of
0 ps, so an early TX register or a late credit input register takes hold from the port path at
FF, and the hold repair that follows adds buffers that cost far more at SS than they buy at FF.
On the worst TX output, with its clock 43 ps earlier than the register that the port budget
counts from, the repair added two buffers that give 34.0 ps at FF and take 85.7 ps at SS::

    output6404/Y (BUFx2_ASAP7_75t_R)     33.2   352.7
    hold10122/Y (BUFx4_ASAP7_75t_R)      41.1   393.8
    hold13479/Y (BUFx2_ASAP7_75t_R)      44.6   438.4
    133.4   slack (MET)

Sign-off then sees 59.9 ps of hold on that bit at FF, so the repair, which works on estimated
wires with a 10 ps margin, added more than sign-off needs.

The worst ``phy_credit`` bit had three hold buffers before and five with either delay, which
is why one delay cell (+26.7 ps against the baseline) left the input at 91.9 ps and two
(+49.8 ps) at 64.7 ps. With two cells the credit input register also sat 51.6 ps from the
mean clock arrival, past the 50 ps that sign-off's clocks check allows for an unlisted port
register.

The queue clusters one level up moved the read data 29 ps earlier, but the TX register's setup
is set by the bypass select (304.2 ps), so no endpoint gained. The read address lost 55 ps, and
detailed routing left 11 violations (2 shorts), so that layout is not one to sign off. It did
need fewer hold buffers (4.66% against 5.46%), because the macros' write inputs gain hold when
their clock is earlier.

Every rebuild moved the block's worst setup by +4 to +41 ps on paths that no offset touches
(the clk_fab credit counts, ``rst_link_n`` in shift mode, the enqueue head registers). That
spread is the repair taking other turns, and it is as large as any offset, so the block figure
alone cannot justify one.

Result
------

No offset is kept, and ``cts(offsets)`` stays empty. The layout and sign-off figures are those
of signoff-4.

The trials were repeated on the layout rebuilt after the divider's synchronous stop and the
fixed route stage, in run cts-4, and the skew schedule is generated from those.

Not checked here: shift-mode setup for the
clusters (5 ns period), a queue trial that routes clean, offsets on the FIFO clusters (their
paths have 258 ps or more to spare), and a TX or credit offset with the hold repair held back on
the port paths, which the flow has no setting for.
