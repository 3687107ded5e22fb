Trevally-VCS releases
=====================

Trevally-VCS has had seven releases. Releases 1.0 to 1.3 run clk_link at
1.0 GHz (SS), with 59,799 placed cells in releases 1.2 and 1.3 (taps, scan, repair and 1,354 spare
cells included; 57,071 in release 1.0). Release 2.0 is the 1.1 GHz speed grade on a new base-layer
die: release 1.3's function, STATUS[6] included, with ID 0x5456_0200, in release 1.0's outline and
pins. The same die, with one GDS, LEF, netlist, parasitics and Liberty, serves the 1.0 GHz grade,
and both grades are signed off on it. Release 2.1 is the release 2.0 die with its power and cells
recovered: the same function, register map, ID, outline, pins and macro places, with most
registers behind clock gates, a Vt recovery stage and fewer hold buffers. Release 3.0 has two
dies of one netlist: the E/W die in release 2.1's outline, pins and floorplan, and the H die, a
second layout under the cell name ``trevally_vcs_h`` with its long edges north and south. Its RTL
mends three faults of the resets and fabric credits: each reset reaches the logic at a clock edge,
``phy_tx_flit`` and ``phy_tx_vc`` hold through a link reset, and a fabric credit is held from the
edge that ends its pulse. The register map and ID stay release 2.1's.

Releases
--------

==========  ============  ==========  ===============================================================
release     commit        run         content
==========  ============  ==========  ===============================================================
1.0         ``02fde7f``   signoff-5   the block as specified, signed off from a clean build
1.1         ``4e0c029``   signoff-9   STATUS[3:1] write-one-to-clear and ID 0x5456_0101, built as a
                                      functional ECO on the routed layout of release 1.0
1.2         ``cbea347``   signoff-12  a new base layer in release 1.0's outline and pins: the 1.1
                                      function in the RTL, its clear registers on the scan chains,
                                      ID 0x5456_0102 with a metal-programmable revision byte, and
                                      spare cells for metal-only ECOs
1.3         ``f37d8e8``   signoff-13  STATUS[6] for refused RESERVE writes and ID 0x5456_0103, built
                                      as a metal-only ECO on the routed layout of release 1.2: six
                                      spare cells, 18 rerouted nets, masks M1 to M6 and V1 to V5
2.0         ``0976266``   signoff-20  the 1.1 GHz speed grade on a new die: release 1.3's function in
                                      the RTL, ID 0x5456_0200, clk_link at 909 ps; the same die
                                      signed off at the 1.0 GHz grade too
2.1         ``a59afff``   signoff-21  release 2.0 recovered: 8,084 of 10,616 registers behind 430 clock
                                      gates, Vt recovery after the timing ECO, hold repair of misses
                                      only; ID 0x5456_0200 as 2.0, signed off at both grades
3.0         ``ff5c65d``   signoff-30  two dies, E/W and H, each signed off at both grades; resets that
                                      reach the logic at a clock edge, and the fabric credit held
                                      from the edge that ends its pulse; ID 0x5456_0200 as 2.1
==========  ============  ==========  ===============================================================

Rebuilding a release
--------------------

Releases 1.0 and 1.1 build from commit ``4e0c029``: ``git checkout 4e0c029``, then ``make
signoff`` rebuilds release 1.0, builds release 1.1 as its ECO from the patches in ``eco/`` and
signs off both, and ``make views`` (release 1.1) or ``make views RELEASE=1.0`` gives their views.
Run signoff-10 did this on a replaced machine with commit ``c951120``, whose build inputs equal
``4e0c029``'s, and both signed off with the figures of signoff-9.

Releases 1.2 and 1.3 build from commit ``f37d8e8``, the release commit of release 1.3: ``git
checkout f37d8e8``, then ``make signoff`` rebuilds release 1.2 from its sources, signs it off,
checks its base layers against the spare map's digest, builds release 1.3 on its routed database
as a metal-only ECO from the patches in ``eco/``, and signs off both; ``make views`` gives the
release 1.3 views and ``make views RELEASE=1.2`` those of release 1.2. Release 1.2 also builds from
its own commit ``cbea347``. Run signoff-13 made both at ``f37d8e8``, and its rebuild of release 1.2
gave a routed DEF byte-identical to signoff-12's (made at ``7034728``, whose synthesis, layout and
sign-off inputs equal ``cbea347``'s). The commits after ``f37d8e8`` and up to ``2547bec`` add the
ECO checks' bad inputs, the DRC window listing, records and documents, and a stop in the ECO stage
on a timing miss through the change; that stage rerun on signoff-13's layout gives a byte-identical
DEF and netlist.

Release 2.0 builds from commit ``0976266``, its release commit and the one that run signoff-20 was
made from: ``make signoff`` builds the die once and signs it off at both grades, ``make views``
gives both grades' views, and ``make -j 2 drc-seeds`` followed by ``make drc-coverage`` repeats the
further DRC draws. From ``85042ea`` on, the RTL, bench and four-state test take release 1.3's
patches, so the STATUS[6] register is an ordinary register on the clk_cfg chain, and the metal-only
ECO targets are defined only for a revision that gives ``eco/revision.mk`` (see *Trevally-VCS build
and test*, section Metal-only revisions). The commits after ``0976266`` add the run's records, the
README and document updates, and mend a count printed by the DRC window listing. They change no
source, constraint, layout script or setting that the build reads.

Release 2.1 builds from commit ``a59afff``, its release commit and the one that run signoff-21 was
made from: ``make signoff`` builds the die once and signs it off at both grades, and ``make views``
gives both grades' views. The commits after ``a59afff`` change no source, constraint, layout script
or setting that the build reads, except ``scripts/liberty_grades.py``, which the views check runs
(run views-6), and add the run's records and documents.

Release 3.0 builds from commit ``ff5c65d``, its release commit and the one that run signoff-30 was
made from: ``make signoff`` builds both dies from one synthesis and signs off all four
configurations, and ``make views`` and ``make DIE=h views`` give the views of each die at both
grades. The commits after ``ff5c65d`` add the run's records and rows, the spare maps and pictures
of its layouts, documents, ``BASE_RELEASE``, which names the views' folder, the views check, the
reset arrival test's forcing blocks made one macro (the same result), a comment of the RTL that
leaves the netlist byte-identical, and the reason of the reset pins' crossing entry; they change no
constraint, layout script or setting that the build reads. The E/W layout rebuilds exactly. The H
layout that run signoff-31 and two more builds gave, at ``ff5c65d`` as at the head, differs from
run signoff-30's in Vt choices, and the cause was not found (run signoff-31, and the known issues).

Targets and results
-------------------

Each column comes from one clean ``make signoff`` and the project's own checks in the same run:
release 1.0 from run signoff-5 (commit ``02fde7f``), release 1.1 from signoff-9 (``4e0c029``),
release 1.2 from signoff-12 (``7034728``), release 1.3 from signoff-13 (``f37d8e8``) and release
2.0 at both grades from signoff-20 (``0976266``), unless the row names another run. Release 2.0's
cell, Vt and hold-buffer figures come from the project's one cell census, which counts tie cells as
standard cells; the release 1.x figures were counted without them and would read slightly lower
(run trial-3's layout read 6.04% and 10.40% by the old rule, 6.00% and 10.16% by the census).
Timing and power figures that involve the register-file macros rest on their typical-only views and
are estimates.

==============================  ==============  ==============  ==============  ==============  ==============  ===============  ===============
target                          limit           release 1.0     release 1.1     release 1.2     release 1.3     2.0, 1.1 GHz     2.0, 1.0 GHz
==============================  ==============  ==============  ==============  ==============  ==============  ===============  ===============
throughput, workload run        1000            1000            1000            1000            1000            1000             1000
                                flits/kcycle
credit return to first flit     at most 6       6               6               6               6               6                6
                                cycles
setup slack at SS, func /       0 or more       +64.0 / +601.7  +63.8 / +601.7  +52.4 / +587.2  +52.4 / +587.2  +35.1 / +584.8   +39.1 / +584.8
shift (ps)
hold slack at FF, func / shift  0 or more       +6.2 / +6.8     +6.2 / +6.9     +12.1 / +12.1   +12.1 / +12.1   +9.7 / +9.8      +9.7 / +9.8
(ps)
skew per domain at SS, link /   80 ps           24.1 / 21.2 /   24.1 / 21.2 /   27.1 / 23.3 /   27.1 / 23.3 /   27.3 / 22.0 /    27.3 / 22.0 /
fab / cfg (ps)                                  2.5             5.3             2.8             2.9             4.1              4.1
insertion delay clk_link /      350 ps          247.6 / 162.2   247.6 / 162.2   257.4 / 169.6   257.4 / 169.5   254.3 / 158.7    254.3 / 158.7
clk_fab (ps)
insertion delay clk_cfg         420 ps          382.2 ps        385.4 ps        381.8 ps        381.8 ps        357.6 ps         357.6 ps
intentional offsets             within 120 ps   none kept       none            none            none            none kept        none kept
hold buffers, of standard-cell  under 10%       5.05%           5.04%           6.49%           6.49%           6.00%            6.00%
area
SLVT cells                      at most 25%     6.61%           6.59%           8.50%           8.50%           10.16%           10.16%
starting utilization, fixed     54%             54.2%           not started     54.2%, 55.0%    not started     54.6%, 60.4%     54.6%, 60.4%
core                                                            again           with spares     again           at placement     at placement
die area, fixed outline         at most 22,010  22,009 um2      22,009 um2      22,009 um2      22,009 um2      22,009 um2       22,009 um2
                                um2
static IR drop, VDD / VSS       3% per rail     2.06% / 1.94%   2.06% / 1.94%   2.06% / 1.94%   2.06% / 1.94%   2.14% / 2.02%    2.06% / 1.94%
workload power (TT)             none set        146.8 mW        146.8 mW        148.1 mW        148.1 mW        156.9 mW         147.4 mW
placed cells                    about 50,000    57,071          57,209          59,799          59,799          60,419           60,419
DRC and router violations       none            0, 0            0, 0            0, 0            0, 0            0, 0             0, 0
routing overflow, 5% / 10%      none set        0 / 0 tracks    not routed      0 / 0 tracks    not routed      0 / 0 tracks     0 / 0 tracks
held back                                                       again                           again
lines / branches covered        90%             99.5% / 99.6%   99.6% / 99.7%   99.6% / 99.7%   99.6% / 99.7%   99.6% / 99.7%    99.6% / 99.7%
mutants caught, all / control   85% / 70%       93.3% / 100%    93.3% / 100%    93.3% / 100%    93.3% / 100%    93.3% / 100%     93.3% / 100%
spare cells, of standard-cell   1.5% to 2.5%    none            none            2.08% (172.7    2.08%, 6 of     2.16% (179.3     2.16% (179.3
area                                                                            um2)            1,354 used      um2), none used  um2), none used
register to spare flop / cell   15 / 25 um      none            none            13.8 / 19.8 um  13.9 / 19.8 um  13.7 / 19.8 um   13.7 / 19.8 um
to spare buffer, worst                                                                          to free spares
cells added / removed /         none set        own base        191 / 53 / 0 /  own base        0 / 0 / 0 / 0   own base         own base
resized / moved                                                 0
nets rerouted                   none set        own base        608             own base        18              own base         own base
LEF outline, pins and pin       release 1.0's   own             unchanged       equal to 1.0's  equal to 1.0's  equal to 1.0's   equal to 1.0's
order                                                                                                           but edge wires   but edge wires
hand-off views against sign-    none set        6 ps            6 ps            6 ps            6 ps            5.4 ps           5.4 ps
off
==============================  ==============  ==============  ==============  ==============  ==============  ===============  ===============

The starting utilization of 54% is the figure from which the outline was derived at RTL freeze.
The outline is fixed since then, so the row now reads as a result against that fixed outline and
not as a target that sizes the block. Release 1.2's netlist has 6,591.2 um2 of standard cells
against 6,588.0 um2 in release 1.0, which gives 54.2% of the fixed core in both, and the 172.7 um2
of spares bring release 1.2 to 55.0%. At the start of placement, with the scan flops and taps in,
the figures are 59.1% without spares and 60.0% with them. The hold-buffer share rose from 5.05% to
6.49% mostly because the timing ECO stage now repairs hold to its 10 ps margin on the extracted
wires (run hold-1), which added 1,053 of signoff-12's 6,476 hold buffers. Release 2.0's netlist
gives 54.6% at the floorplan (6,681.2 um2 of standard cells), and 60.4% at the start of placement
with the scan flops, taps and 179.3 um2 of spares.

Release 3.0's figures at both grades and on both dies stand in the README's targets table, and the
record of run signoff-30 sets them beside release 2.1's. Release 2.1's netlist gives 51.7% at the
floorplan and 57.6% at the start of placement; its figures at 909 ps were setup +23.9 and +624.3 ps
(func and shift), hold +10.0 ps in both modes, 17.97 mW of standard-cell power, 51,231 placed
cells, 4.98% hold buffers and 1.84% SLVT, and its before-and-after table against run signoff-20 is
in the record of run signoff-21.

Release 3.0 sign-off
--------------------

Run signoff-30 (commit ``ff5c65d``, a fresh clone and an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``, 2 hours 16 minutes on 14 cores) built both dies from one synthesis and
gave **SIGNOFF PASS** for ``trevally_vcs_1100``, ``trevally_vcs_1000``, ``trevally_vcs_h_1100`` and
``trevally_vcs_h_1000``, 29 checks each with every goal. Each die's own checks passed at both
grades, and the GDS merge check found the 220 cells that the two GDS share equal. The record of
run signoff-30 gives the figures, and the records of runs tb-2 and mend-1 give the tests of the
reset mend and the layouts that led to the run.

Release 2.1 sign-off
--------------------

Run signoff-21 (commit ``a59afff``, a fresh clone and an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``) gave **SIGNOFF PASS** for ``trevally_vcs_1100`` and
``trevally_vcs_1000``, 29 checks each with the power goals, and every own check passed. The
routed DEF, netlist and GDS are byte-identical to those of the development build from which the
spare map, the picture, the skew schedule's baseline, the views (run views-6) and the DRC seeds
were made.

Release 2.0 sign-off
--------------------

Release 2.0 is signed off at both speed grades. Run signoff-20 (commit ``0976266``, a fresh
clone and an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``, 80 minutes) built the
die once and gave **SIGNOFF PASS** for ``trevally_vcs_1100`` and **SIGNOFF PASS** for
``trevally_vcs_1000``, each with 29 checks in both modes at the slow, typical and fast corners, and
wrote both grades' rows into ``runs/signoff.csv``. The project's own checks passed in the same run
(``signoff-own: PASS``): scan shift through all eight chains (10,543 of 10,543 scan flops), the
four-state test at 909 ps and at 1.0 ns, the revision field (0x5456_0200 as built, 0x5456_0201
with bit 0 moved), the targets at SS and FF under each grade's constraints, the skew schedule at
each grade, and the spare cells against the release 2.0 map. The routed DEF, netlist and GDS are
byte-identical to those of the development build and to run trial-3's DEF.

``make views views-check views-check-bad`` then passed on the release views at both grades. One
Liberty serves both, every port is within 6 ps of each grade's sign-off (5.4 ps at most), and the
LEF's pins, supply pins and obstructions are release 1.0's.

The DRC deck ran with 24 further seeds on a GDS with the same bytes, each run clean, and with the
whole run's draw they drew 216 of the die's 228 windows. The other 12, ten of them almost wholly
over a register-file macro, came up in none of 101 screened draws, so ``make drc-coverage`` fails
on them (see *Trevally-VCS known issues*, section Open for release 2.0). The pending list
(``signoff/pending``) holds the two mutants that are equivalent at the ports, and, with their
figures, the 12 undrawn DRC windows and the 10 ps hold margin that sign-off's view misses by
0.3 ps. The record of run signoff-20 gives the run's commands, reports and figures.

At release 2.0 the following work is closed:

- the RTL of every unit, frozen at commit ``69dd353`` and changed after freeze for the runt phase
  of clk_cfg at block-reset entry (commit ``a4d45f5``), for the write-one-to-clear of release 1.1
  and for the revision field of release 1.2, patched for STATUS[6] in release 1.3, and with that
  patch folded in and ID 0x5456_0200 for release 2.0;
- the specification, interface and the reviews (design review rows 1 to 67, rows 54 to 67 on the
  release 2.0 plan);
- the metal-only ECO of release 1.3 with its spare map, mask list and picture;
- the Murphi models, and the testbench with coverage and mutants;
- constraints for the functional and shift modes;
- synthesis, the fixed floorplan with release 1.0's pins, power grid, scan, spare cells,
  placement, clock trees, routing, the timing ECO stage and GDS;
- the whole sign-off at both speed grades (run signoff-20);
- the skew schedule at 909 ps (*Trevally-VCS skew schedule*, no offset kept);
- the hand-off views of both grades with the forwarded clock, shift-mode models and removal arcs
  on the reset pins (``make views``, checked by ``make views-check`` for every port at both grades
  and for the LEF's pins, supply pins and obstructions against release 1.0's);
- the spare map and base-layer digest of the release 2.0 layout;
- the one cell census of the trial report and the target check.

Release 1.2 and 1.3 sign-off
----------------------------

Run signoff-13 (commit ``f37d8e8``, a fresh clone and an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record``) gives **SIGNOFF PASS** for release 1.2 with 28 checks and **SIGNOFF
PASS** for release 1.3 with 30 checks, in both modes at the slow, typical and fast corners, and
renewed ``runs/signoff.csv``. Release 1.3's run includes the frozen table (the base layers, pins,
pin order, outline and the layers M7 to M9 and V6 to V8 unchanged), the goals of no cell added,
removed, resized or moved and 18 nets rerouted against 22 allowed, equivalence with the
synthesized patched RTL, and three faults planted in the new logic, each caught by the bench. The
project's own checks passed on both layouts in the same run: scan shift through all eight chains,
four-state power-up, the revision field (ID 0x5456_0102 as built in release 1.2 and 0x5456_0103
in release 1.3, each with bit 0 moved the other way), the targets that sign-off does not measure,
the skew schedule and the spare cells. The rebuilt release 1.2 layout's base layers equal the
spare map's digest, and both final DEFs are byte-identical to those of the development build.

``make views`` and ``make views-check`` pass on the release 1.3 views and on the release 1.2 views
of the same run. Every port is within 6 ps of sign-off in both modes, the reset pins' removal arcs
included, and the LEF, byte-identical in both releases, has the outline and the 1,226 signal pins
of release 1.0, with their layers, shapes and order. ``make views-check-bad`` fails each of its 11
bad inputs on the release 1.3 views. The pending list (``signoff/pending``) holds only the two
mutants that are equivalent at the ports, each with its argument, and both survive in every
release.

On the release 1.3 layout sign-off's DRC ran with its default draw and with seeds 2, 3, 4 and 5,
each clean, and the five draws covered 135 windows, 10 of the 11 that hold the change's wiring
(see the record of run signoff-13).
