eco-2: release 1.1 as a functional ECO (in run signoff-8)
=========================================================

Commit ``ba6224c``, a fresh clone with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-11 SIGNOFF_JOBS=12``, then ``make views
views-check views-check-bad``. The run rebuilt release 1.0 (its final DEF byte-identical to
signoff-7's) and signed it off, then built release 1.1 on it: ``eco/w1c_rtl.patch`` and
``eco/w1c_bench.patch`` applied to a copy, synthesis of the copy (46,607 cells, 10,615
registers), and the ECO stage on the routed release 1.0 database with the parasitics of its
sign-off.

The patch
---------

STATUS[3:1] become write-one-to-clear and ID reads 0x5456_0101. The clears of ERR_VC and
ERR_CREDIT cross to clk_fab by a four-phase handshake, and CREDIT_OVF clears at one clk_link
edge (*Trevally-VCS specification*, section Clearing the error bits). The patch adds 12 registers
(``clear_pending``, ``clear_request``, ``clear_sent``, ``clear_mask[1:0]``, ``overflow_clear``,
two synchronizer stages on each side, ``clear_acknowledge`` and ``overflow_clear_last``) and
changes 6 (``u_cfg.write_accept``, ``u_cfg.bvalid``, ``u_cfg.local_value[0]``,
``u_credit_mgr.credit_overflow`` and ``u_fab_credit.error_sticky[1:0]``). The 12 new registers are
on no scan chain, so the 8 chains of release 1.0 keep their 10,534 flops and their order.

The ECO stage
-------------

::

    eco: 191 cells added (12 registers, none on a scan chain, 4 ties, 5 from repair)
    eco: 53 cells removed
    eco: 0 start cells moved
    eco: 504 nets with changed pins, 313 of them had wires
    eco: detailed route left 0 violations
    eco: extracted setup 48.3 ps, hold 8.8 ps

Sign-off counts 191 cells added, 53 removed, 0 resized, 0 moved and 608 nets rerouted, against
goals of 204, 0 and 781 derived in ``signoff/trevally_vcs_eco.toml`` from the cone sizes. The 53
removed cells are the old cones' gates and 7 hold buffers of release 1.0 on the old data pins,
each listed as a frozen exception. The ID's changed bit brings in the whole read multiplexer of
that bit, about 60 of the added cells, because the stage copies whole cones.

Before and after
----------------

==================================  ===========================  ===========================
figure                              signoff-5 (release 1.0)      signoff-8 ECO (release 1.1)
==================================  ===========================  ===========================
setup, SS, func / shift             +64.0 / +601.7 ps            +63.8 / +601.7 ps
hold, FF, func / shift              +6.2 / +6.8 ps               +6.2 / +6.9 ps
skew SS, link / fab / cfg           24.1 / 21.2 / 2.5 ps         24.1 / 21.2 / 5.3 ps
insertion SS, link / fab / cfg      247.6 / 162.2 / 382.2 ps     247.6 / 162.2 / 385.4 ps
hold buffers, SLVT                  5.05%, 6.61%                 5.04%, 6.59%
IR drop, worst rail                 2.06% (VSS 1.94%)            2.06% (VSS not read)
DRC, router violations              0, 0                         0, 0
routing                             0 overflow, 0 / 0 held back     sign-off routing check passes
placed cells                        57,071                       57,209
==================================  ===========================  ===========================

Result
------

``SIGNOFF PASS trevally_vcs``: 28 checks, and ``SIGNOFF PASS trevally_vcs_eco``: 29 checks,
frozen, crossings (12 items, the 3 new crossings among them), equiv, rtl and goals included. The
project's own checks passed on the release 1.0 layout. On the ECO's layout the scan shift,
target and schedule checks passed and the four-state check failed::

    fourstate: ID read 54560101, response 00
    FOURSTATE FAIL

The four-state bench in the patch still expected the release 1.0 ID. Commit ``d3cd597`` corrects
it, and ``make fourstate`` on the patched RTL then gives ``FOURSTATE PASS``. No whole run was made
on that commit. ``make views`` built the release 1.1 views, ``make views-check`` passed (every
port within 6 ps, 20 items checked by neither side) and ``make views-check-bad`` failed every bad
input. The release 1.0 views were not checked again after the views session took its output
reference register from sign-off's constraints.
