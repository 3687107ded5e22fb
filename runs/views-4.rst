views-4: release 1.0's pins kept, and reset removal in the views
================================================================

Commit ``ac43850``, in a clone with an empty build folder, on four cores::

    make place PNR_CPUS=0-3 PNR_THREADS=4 SYNTH_THREADS=4
    make check-pins check-pins-bad check-floorplan check-floorplan-bad
    make gds PNR_CPUS=0-3 PNR_THREADS=4
    signoff run signoff/trevally_vcs.toml --only parasitics,slack,sdc,constrained,exceptions,crossings \
      -j 4 --out build/signoff/trevally_vcs
    signoff run signoff/trevally_vcs.toml --early build/pd/placed.def -j 4 --out build/signoff/early
    make views views-check views-check-bad RELEASE=1.0 PNR_CPUS=0-3 PNR_THREADS=4

The netlist is release 1.0's (the synthesized netlist is byte-identical to that of the run the pin
table was read from). The run decided two things for release 1.2: the pins are taken from release
1.0, and the reset pins get a timed minimum bound.

Pins
----

The placer used to place the pins inside their side regions, so a changed netlist would move them,
while chip integration holds release 1.0's pins and pin order. The floorplan now makes every signal
pin from ``flow/pins.tsv``, read from release 1.0's routed DEF, and fixes it. The placed DEF's PINS
section equals release 1.0's routed one line for line, except that every signal pin is ``FIXED``
where release 1.0 had ``PLACED``. The LEF of these views matches the table of release 1.0's LEF::

    pins: 1226 signal pins placed from pins.tsv
    pin_table: PASS build/pd/placed.def: outline 117.288 x 187.650 um and 1226 pins (565 west,
      535 east, 108 north, 18 south) with their directions, layers, shapes and order along each edge
    pin_table: FAIL build/tests/views/bad/swapped.lef against tests/cases/release_1.0_lef_pins.tsv:
      east edge, place 3: phy_tx_flit[2], where the reference has phy_tx_flit[1]

The cells are not placed as in release 1.0, although the netlist and the pins are the same. The old
flow, rerun on four threads, gave release 1.0's placement exactly, and so did the new flow up to
scan insertion. The first global placement, which skips the pins, still depends on where they
stand: with the old flow they were the side regions' first guess, and now they are the final ones.
So this layout is a new one, with less setup slack than release 1.0's.

Reset removal
-------------

The reset pins had ``set_false_path -hold``, so sign-off timed no removal and the Liberty views had
no removal arc. A ``set_min_delay 0 -ignore_clock_latency`` from the pins replaces it, in both modes.
The views sessions record each minimum end with its late clock arrival, and the post-processing
writes the arc as ``removal_rising``, since a synchronizer's reset pin binds in every view (also in
shift mode, where the pins also reach about 2,700 data pins of registers with a synchronous reset).

Sign-off's slack check passes with the new bound, and sdc, constrained, exceptions and the early
run accept it. The worst minimum slack from a reset pin is 34.9 ps at FF (``rst_cfg_n`` to
``u_reset_ctrl.u_cfg_reset_sync.stage1``), above the block's worst hold slack, so no hold miss
comes from it. The stand-in chip reads each removal within 0.4 ps of what sign-off's slack and the
clock arrival give::

    func  FF  rst_link_n  removal  2  68.3  -65.3  0.1  against clk_link: sign-off's slack there
      - 133.8 ps of clock arrival held in the arc
    views_check: FAIL func FF rst_link_n removal: -85.3 ps at the chip against -65.4 ps expected
      from sign-off's 68.3 ps

===========================================  ================  ============
figure                                       release 1.0       this run
===========================================  ================  ============
setup slack SS, func                         +64.0 ps          +35.1 ps
hold slack FF, func                          +6.2 ps           +9.2 ps
hold buffers after the clock tree            4.12%             4.56%
worst removal slack from a reset pin, FF     not timed         +34.9 ps
reset pins with a removal arc, func / shift  0 / 0             3 / 3
items checked by neither side                20                16
===========================================  ================  ============

Not done in this run
--------------------

- No whole sign-off ran on this layout. The record check would fail on it, because the setup slack
  differs by more than 2% from ``runs/signoff.csv``; the next ``make signoff`` needs ``--record``.
- The release 1.1 views (``RELEASE=1.1``) were not rebuilt, and the ECO was not rerun.
- The placed netlist was not proved equal to the RTL, and the own checks (scan shift, four-state,
  targets, skew schedule) were not run on this layout.
- The release 1.0 DEF that the pin table was read from was rebuilt at a later commit with the same
  RTL, constraints and layout scripts. Its checksum was not compared with signoff-9's, which
  records none.
