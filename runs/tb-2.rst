tb-2: tests of the reset mend
=============================

Three faults were found against the interface. A synchronized reset fell with its pin, in the middle
of a clock cycle, and was also used as data into state that the reset keeps (the enqueue's
occupancy, heads and free list through a link reset, the fabric credit counts through a fabric
reset). ``phy_tx_flit`` and ``phy_tx_vc`` changed at the first clk_link edge of a link reset. A
fabric credit counted as held from the edge that launched its pulse, one edge early.

The tests were written from the specification before the RTL was mended, and each was seen to fail
on the RTL before the mend (commit ``60e3643``) and to pass on the mended RTL (``b4dbc7b``, then
``f21028b``), in the four-state simulator at 1.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Test
     - Before the mend
     - After
   * - ``make reset-arrival``
     - ``reset arrival: u_enqueue.occupancy unknown after a single reset``, and the same for
       tail_entry, next_entry, free_map, allocate_entry, occupied, grant_issued and the deficits;
       the RTL's own queue assertions fire. 4 changes between edges were made unknown.
     - 36 registers judged, 0 changes between edges, BENCH PASS
   * - reset_tx_hold
     - ``phy_tx_flit changed during a link reset, to flit 25 of VC 9 from flit 25 of VC 8`` and
       ``phy_tx_vc changed ... to 0 from 8``
     - 8 resets, 32 flits lost, LOST 32
   * - fab_credit_edge
     - ``VC 6 flit 1023 not expected`` (the flit sampled at the launch edge was taken), and after
       rst_fab_n alone ``VC 7 flit 1008 not expected``
     - pass, both parts

``make reset-arrival-bad`` runs the same model on a copy of the mended RTL whose logic copy of the
reset comes from the synchronizer's asynchronous stage, and fails on the same registers.

The mended RTL takes each single reset one edge later than before, so four runs of the bench
changed with it (commit ``6fe33db``): up to four flits are lost and counted in LOST at a link reset
instead of three, a fabric flit sampled at the first edge after the fall is taken, the block reset
is detected from the two logic copies, and the one-edge overlap case of reset_block moved from 1.1
and 1.5 to 0.1 and 0.5 link periods after the first pin rises, since at the old spacing the resets
no longer overlap at any edge. No tolerance was widened.

Sign-off's bench, coverage and mutant checks on the merged head (``20f3df0``)::

    signoff run signoff/trevally_vcs_1100.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/tb_1100
    PASS  bench        16 of 16 items passed, 203 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 340 s
    mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage lines 99.575 % (at least 90), 703 of 706 covered; not rtl/trv_reset_ctrl.sv:101, 102, 103

The survivor is ``mutant-all-9`` (scan_off of the link reset synchronizer stuck at 1), which now
feeds two select cells; signoff/pending says why it shows only in scan mode. The three uncovered
lines are the block-reset request raised again after a pending one, which no run reaches.

Not run here: the 1.0 ns configurations' mutant checks and the bench in Verilator at 1.0 ns (the
whole sign-off runs of the release take them).
