tb-1: three runs for the mutant survivors of release 2.1
========================================================

Release 2.1's draw (sign-off's default seed) left three mutants that no run of the bench caught,
besides ``mutant-all-9``, which is equivalent at the ports. Run signoff-21 reported::

    21,all,survived,,"rtl/trv_enqueue.sv:215: u_enqueue.entry_timestamp[1010] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 12)"
    22,all,survived,,"rtl/trv_enqueue.sv:246: 'allocate_entry == 7'(8 * g + i)' stuck at 0 in 'head_valid && allocate_entry == 7'(8 * g + i)', in the logic of u_enqueue.entry_wrap"
    90,control,survived,,rtl/trv_enqueue.sv:160: u_arbiter.head_first[8] stuck at 1

The first two change only the queueing delay of an entry that reaches the head from its own flops
(third or later in its VC when written). The delay_wrap run reads those entries only at saturation,
and its exact delays come from heads and second entries, so a stored timestamp bit or a wrap count
that is not cleared never showed. The third charges VC 8 a message's length at every flit, and the
workload only asks each VC for a quarter of an equal share.

We wrote three runs from the specification (commit ``4891f4f``), as a second bench entry of each
E/W configuration (commit ``6c21873``), because ``design.json`` already holds twelve runs:

- entry_delay fills all 128 entries from one VC, each entry third or later in the list, and reads
  every head's exact delay. Two writes of one entry whose cycles differ by an odd multiple of 2^b
  hold opposite values in bit b of the timestamp, so the passes are timed until every entry has
  such a pair for each of the 12 bits. It needs 13 passes at 909 ps and 14 at 1.0 ns.
- entry_reuse holds all 128 entries through two rollovers, then writes each again and reads every
  head's exact delay.
- message_shares fills the queue on all 16 VCs (weights 16 to 64, messages of 1 to 16 flits) and
  checks each VC's flits over 8,000 cycles against its weight's share, within its weight plus 48.

Each run was first seen to fail on its mutant, planted by hand in a copy of the RTL as the mutant
report describes it, and to pass on the released RTL at 909 ps and 1.0 ns. The failing lines at
909 ps::

    entry 84 stuck bit 2   ERROR [entry_delay] pass 0: entry 84 at the head of VC 6 reads delay 1566, expected 1570 from its queue write
    wrap count not cleared ERROR [entry_reuse] entries reused after two rollovers: entry 2 at the head of VC 6 reads delay 4095, expected 177 from its queue write
    VC 8 first at each flit ERROR [message_shares] VC 8 weight 48 sent 54 flits of 8000, expected 600

entry_delay fails on the wrap-count mutant as well, from its third pass, which comes after the
first rollover. Then both grades were run with the second entry::

    signoff run signoff/trevally_vcs_1100.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/tb_1100
    signoff run signoff/trevally_vcs_1000.toml --only lock,design,bench,mutants -j 3 --out build/signoff/tb_1000

Both pass. Sign-off's mutant runs fail on the lines of the hand-planted copies, except that its
wrap-count mutant first shows at entry 19, and at 1.0 ns entry_reuse is the run that catches the
timestamp bit (entry 84 reads 1556 for 1560).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - signoff-21 (both grades)
     - tb_1100 (909 ps)
     - tb_1000 (1.0 ns)
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - the same with ``design.json``'s runs alone
     - 27 and 19
     - 27 and 19
     - 27 and 19
   * - lines and branches covered
     - 99.56% and 99.64%
     - 99.56% and 99.64%
     - not run
   * - bench check, simulation time of ``design.json``'s runs
     - 12.4 s and 14.5 s
     - 12.0 s
     - 14.3 s
   * - the three new runs in the mutant check's clean runs
     -
     - 4.6 s
     - 8.2 s

The only survivor is ``mutant-all-9``. Sign-off's bench check runs only ``design.json``'s runs, and
a release run counts only those runs for coverage and mutants, so there the three mutants survive
as before, within the bars. The mutant check's clean runs of all 15 runs took 27.0 s at 909 ps and
33.3 s at 1.0 ns, against the 40 s that sign-off allows the runs together. ``make bench-1000`` now runs all 15 in the
four-state simulator at 1.0 ns, which all passed in 20 s.

Not run: coverage at 1.0 ns, and the H die's configurations, which need a copy of the bench whose
DUT is renamed.
