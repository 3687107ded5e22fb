cts-5: clock offsets at 909 ps, each timed by sign-off
======================================================

The release 2.0 layout (run trial-3, commit ``1e88abf``) rebuilt from the clock tree stage on its
own placement, once for each offset, by ``make offset-trial TRIAL=NAME`` with the offset in the
settings. The trials ran side by side in three checkouts on two cores each. The flow is the head
with the ECO stage's hold repair in each mode's own view (merge ``10323f6``). The rebuild with no
offset on that flow gave a ``final.def`` byte-identical to trial-3's, and its hold sessions added
no cell, so the baseline row is trial-3's whole sign-off run on that layout. Each trial was timed
by ``signoff run --only slack`` in its own folder, and its row is in ``runs/offset_trials.csv``,
from which the skew schedule is generated.

The TX register and the credit input needed offsets of a few picoseconds, which neither a delay
cell (about +25 ps at SS) nor a tree level (about -40 ps) gives. The clock tree stage now takes a
count of 0 to mean that the cluster's driver gets the named cell. The TX register's clock gate
(ICGx2_ASAP7_75t_R) became ICGx1_ASAP7_75t_L for about -6 ps and ICGx2_ASAP7_75t_L for about
-10 ps, and the credit input's cluster buffer (BUFx4_ASAP7_75t_L) became BUFx3_ASAP7_75t_R for
about +5 ps. At FF the two TX gates move the register's clock by about a third of their move at
SS (sign-off's latencies), against about 0.6 for a tree level.

Results
-------

Sign-off figures in ps. The offset is against the tree's median at SS, with its shift from the
baseline in parentheses. The path is the one that the offset serves, the TX output for an
earlier TX register and the ``phy_credit`` input for a later credit input register. The hold
column is that of the paths that the offset takes hold from (the TX register into the bypass
registers in shift mode, the ``phy_credit`` ports), at FF in functional and shift mode.

.. list-table::
   :header-rows: 1
   :widths: 15 15 11 13 13 13 10 10

   * - Trial
     - Setting
     - Offset
     - Path, setup SS
     - Its hold FF, func / shift
     - Block setup SS, func / shift
     - Block hold FF, func
     - Hold buffers
   * - baseline
     - none
     - TX -2.7, credit +5.1
     - TX +61.8, credit +35.1
     - TX +17.5 / +17.5, credit +9.7 / +9.8
     - +35.1 / +584.8
     - +9.7
     - 6.04%
   * - tx_early_6
     - TX gate ICGx1_ASAP7_75t_L
     - -8.5 (-5.8)
     - +69.4
     - +17.4 / +17.4
     - +32.7 / +588.7
     - +11.6
     - 6.05%
   * - tx_early_10
     - TX gate ICGx2_ASAP7_75t_L
     - -13.6 (-10.9)
     - +48.6
     - +17.7 / +17.7
     - +38.0 / +590.7
     - +12.4
     - 6.28%
   * - credit_late_6
     - credit buffer BUFx3_ASAP7_75t_R
     - +9.6 (+4.5)
     - +34.5
     - +17.4 / +17.5
     - +34.5 / +590.2
     - +11.7
     - 6.05%
   * - queue_early
     - every queue cluster 1 level up
     - -15 to -25 (-30 to -37)
     - no sign-off path
     - write in +20.5 to +25.6
     - -9.4 / +588.7
     - +12.3
     - 6.20%
   * - fifo_read_early
     - every FIFO read cluster 1 level up
     - -16 to -42 (-19 to -40)
     - no sign-off path
     - read in +24.6 to +77.2
     - -2.1 / +591.9
     - +12.1
     - 7.22%

Every trial routed with no violation and kept every offset within 120 ps of its tree's median.

The TX register at -5.8 ps raised its output path from +61.8 to +69.4 ps, and hold from the TX
register into the bypass registers stayed at +17.4 ps. The layout has 6,248 hold buffers against
the baseline's 6,246, so the review's 6 ps costs next to nothing in hold on this layout. At -10.9 ps the output path fell to +48.6 ps: hold at the TX outputs (0 ps
minimum output delay) went under the flow's margin, and the repair added two BUFx2 on the worst
outputs, 75.7 ps at SS (``phy_tx_flit[142]``), and 214 hold buffers more in all (6.28% of the
standard-cell area against 6.04%). The later credit input clock did the same on the ``phy_credit`` inputs: its hold rose from +9.7 to
+17.4 ps, because the repair added more delay than the 4.5 ps offset took, and the input lost
0.6 ps of setup.

The macro clusters one level up (offsets from the clock tree stage's report, since sign-off
lists no macro clock pin) serve the read data, which is never the worst path at an endpoint, so
sign-off gives no figure for the path they serve. Both failed sign-off's slack check on the
``phy_credit`` input (-9.4 ps on ``phy_credit[4]`` and -2.1 ps on ``phy_credit[6]``). Moving the
cluster buffers up the tree moved the credit input register too (from +5.1 to +6.5 and -1.0 ps
against the median at SS), the repair put more delay on those ports (hold there +22.8 and
+22.0 ps at FF, against +9.7), and the ECO stage's closing check already counted 11 and 7 setup
misses.

No TX offset can raise the block's worst setup slack, because that is the ``phy_credit`` input,
which the TX register does not touch. Its figure moved anyway, from +35.1 to +32.7, +38.0 and
+34.5 ps, because any change to the clock tree changes which hold buffers the repair puts on the
credit ports. Rebuilds are repeatable (the baseline came back byte for byte), but a few
picoseconds of block setup from one trial to the next belong to the repair and not to the
offset. The credit input trial is the only one that serves the block's worst path, and it lost.

Result
------

No offset is kept and ``cts(offsets)`` stays empty. ``doc/skew_schedule.rst`` is generated from
these rows with each trial's reason. The tx_early_6 offset gained 7.6 ps on its own path but
cannot gain for the block while the credit input binds, so it is worth trying again only after
a fix to the credit input class. Any offset that touches the clock tree can move the credit
ports' hold repair by one buffer, which costs about 30 ps of setup at SS on the block's tightest
path.

Not checked
-----------

- Sign-off's clocks check on the trials. The first three trials were also run with ``--only
  slack,clocks`` on the head before the ECO stage's hold repair per mode was merged (same slack
  figures, since that repair found no miss). Their clocks checks ran 32 minutes and stopped with
  an error when the disk filled, and no report was written, so the trials on the merged flow were
  timed by the slack check alone and record the clocks check as not run. A kept offset would need
  it.
- The ECO stage's HB4xp67 delay cell in place of the three hold buffers on ``phy_credit`` (design
  review row 58), which is a change to the ECO script and not a clock offset.
- The other sign-off checks on the trial layouts, and offsets on the FIFO write clusters.
