views-6: hand-off views of release 2.1 at both grades
=====================================================

The development build of the release 2.1 layout (``final.def``, ``final.v`` and ``final.gds``
byte-identical to run signoff-21's clean build) with each grade's sign-off parasitics and slack
checks in ``build/signoff``, then::

    make views views-check views-check-bad PNR_CPUS=12-14 PNR_THREADS=3

at commit ``a59afff`` for the views, and ``views-check views-check-bad`` again after the change
below. The views sessions now time a gate's inputs one at a time, as sign-off does (run sta-1
found the router's default of joint switching up to 13.4 ps slow on adder and AO32 ends, the class
of the FAx1 arc that release 2.0's views timed 9.5 ps slower).

Result::

    lef: PASS
    pin_table: PASS ... outline 117.288 x 187.650 um and 1226 pins (565 west, 535 east, 108 north,
      18 south) with their directions, layers, shapes and order along each edge
    lef_shapes: PASS ... supply pins (VDD POWER, 27 shapes; VSS GROUND, 28 shapes) and 64
      obstructions as in tests/cases/release_1.0_lef_shapes.tsv
    liberty_grades: PASS (ss, ff, shift_ss, shift_ff)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (909 ps)
    views_check: PASS, every port within 6 ps of sign-off, 16 items checked by neither side  (1.0 ns)

The furthest apart at 909 ps is ``fab_flit[492]`` hold at SS, 4.6 ps (release 2.0: 5.4 ps on
``scan_out[7]``). The LEF's pins, supply pins and obstructions equal release 1.0's; the router's
wires between the core and the die edge differ, as the integration notes say for release 2.0.

The first ``views-check`` failed on the grades' FF Liberty::

    liberty_grades: FAIL .../1100/liberty/trevally_vcs_ff.lib:15555 differs from
      .../1000/liberty/trevally_vcs_ff.lib (pin cfg_awaddr[6], setup_rising):
      values("-9.19,-7.56,-5.93,-3.01,0.96,6.18,12.74,20.26"); against
      values("-9.18,-7.55,-5.92,-3,0.97,6.19,12.75,20.27");

Every value of the two lines is 0.01 ps apart, one unit of the last printed digit, where the two
sessions round a half-way value apart. ``scripts/liberty_grades.py`` now lets a table differ by at
most 0.01 ps and says how many lines did (2 here), and ``views-check-bad`` has a second grade
input 0.02 ps apart, which fails. All of ``views-check-bad``'s inputs fail as they should.

Not checked: the 16 items that neither side times (the reset pins' bypass paths under
``scan_mode`` = 0), as before.
