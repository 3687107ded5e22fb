run,commit,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
synth-1,925ab59,synthesis,,,,,,11085,"46,640 cells and 10,601 registers at NUM_VC 16; slack by ideal clocks and fan-out wires before repair is not judged"
place-1,925ab59,placement,50.7,0,,0,,12272,"SS, ideal clocks; clk_link +50.7, clk_fab +110.9, clk_cfg +161.7 ps; 59.3% utilization; 10.2% SLVT"
cts-1a,925ab59,clock tree,,,,,,,"trees on listed nets: gated TX trees not balanced, clk_link registers 390.5 ps apart; stopped"
cts-1,925ab59,clock tree,22.3,0,10.0,,,8062,"trees from sources, divider ahead of the tree; insertion clk_link 246.3, clk_fab 175.3, clk_cfg 368.8 ps; skew 19.8/19.6/1.4 ps; hold buffers 4.66%"
route-1a,925ab59,global route,,,,228,,,"25% of tracks held back; overflow over and beside column FB; stopped"
route-1b,925ab59,global route,,,,76,,,"15% held back; stopped"
route-1c,925ab59,global route,,,,3,,,"10% held back; stopped"
route-1d,925ab59,global route,,,,2,,,"5% held back; stopped"
route-1,925ab59,routed,48.8,0,9.4,0,0,8151,"all tracks; extracted SS setup, FF hold; ECO found nothing to fix; hold buffers 5.66%"
signoff-1,925ab59,sign-off,43.3,0,9.7,0,0,8151,"SIGNOFF FAIL: electrical (6 pins on the !scan_mode net, 367 ps over 320), gatesim and power/ir (bench: scan_out not tied low on the final netlist), mutants 73.3%, record; timing, routing, drc, lvs pass"
route-2,925ab59,routed,70.1,0,9.5,0,0,8154,"case-analysis nets repaired at the clock tree (11 buffers); extracted SS setup, FF hold; hold buffers 5.62%"
signoff-1b,925ab59,sign-off (electrical slack clocks),69.3,0,9.8,0,,8154,"--only electrical,slack,clocks on route-2: all pass"
cts-2,925ab59,clock tree (scratch),,,,,,8116,"offset check on a copy: TX register one level up -46.7 ps, credit input +2 BUFx2 +53.0 ps, queue 3 +1 BUFx2 +45.8 ps; not kept"
signoff-2,925ab59,sign-off,69.3,0,9.8,0,0,8154,"SIGNOFF FAIL: bench (shares on the RTL), mutants (bench fails), gatesim and power/ir (scan_out check on the final netlist), record; all layout, timing, drc and lvs checks pass"
eco-1,925ab59,ECO (scratch),3.6,0,20.9,,0,,"ECO branch on a routed copy with +100 ps clk_link setup uncertainty: 356 misses (WNS -29.9, TNS -2611) closed, 0 router violations; not kept"
signoff-3,829794b,sign-off,69.3,0,9.8,0,0,8154,"SIGNOFF FAIL: ir only (VDD 3.24% against 3%, east queue column); gatesim, power, mutants 26/30 and 18/20, coverage 99.5/99.6% pass; record written"
ir-1,3a093a6,sign-off (power ir),26.9,0,9.7,0,0,8148,"M8/M9 pitch 21.6 -> 10.8 um: VDD drop 3.24% -> 2.06% (--only power,ir, own folder); routed setup at SS +26.9 ps, hold at FF +9.7 ps"
signoff-4,3a093a6,sign-off,28.4,0,9.1,0,0,8148,"SIGNOFF PASS, 28 checks; IR 2.06%; own checks pass; record written"
grid-2,3ca4785,sign-off (timing power ir),95.6,0,9.3,0,0,,"signoff-4 placement with the global-route repair run in every build and no logic rebuild: func SS +33.5 -> +95.6 ps, shift +28.4 -> +71.1 ps; IR 2.06/1.94%"
route-3,9f2023c,sign-off (timing),64.0,0,6.2,0,0,8194,"rebuilt from synthesis with the synchronous divider stop and the fixed route stage; shift reset pins on the tester budget: shift SS +601.7 ps; headroom 0 overflow with 5% and 10% held back"
cts-3,95a36c7,clock tree (trials),28.4,0,9.1,0,0,8148,"four offset trials on the signoff-4 layout, each timed by sign-off: TX register one level up 138.4 -> 133.4 ps at its port, credit input +1 and +2 BUFx2 102.4 -> 91.9 and 64.7 ps, queue clusters up 11 routing violations; none kept"
cts-4,907de7c,clock tree (trials),64.0,0,6.2,0,0,,"the four trials again on the rebuilt layout: every one lowers block setup at SS (64.0 -> 45.2 to 62.6 ps) and the port offsets lower their own paths; none kept"
signoff-5,02fde7f,sign-off,64.0,0,6.2,0,0,8188,"make signoff from a fresh clone with an empty build folder: SIGNOFF PASS, 28 checks; shift setup +601.7 ps; IR 2.06/1.94%; own checks pass; record written"
views-1,3a093a6,hand-off views,,,,,,,"forwarded clock added to both Liberty views, abstract obstructing the core; stand-in chip within 4.5 ps of sign-off at every port"
views-2,02fde7f,hand-off views,,,,,,,"make views, views-check and views-check-bad after signoff-5 in the same clone: every port within 6 ps (at most 4.5), LEF check passes, both bad inputs fail"
signoff-6,ca1b1de,sign-off,64.0,0,6.2,0,0,8188,"make signoff from a fresh clone of the last commit, without --record: SIGNOFF PASS, 29 checks with the record check; the same layout as signoff-5; own checks and views-check pass"
signoff-7,83254d2,sign-off,64.0,0,6.2,0,0,8188,"make signoff of release 1.0 after the two refactors, fresh clone: SIGNOFF PASS, 29 checks with the record; figures equal signoff-5's; own checks pass"
views-3,83254d2,hand-off views,,,,,,,"reset and scan ports compared: chain 7 was on clk_link in the Liberty (setup one period short, hold 32.5 ps short); moved onto clk_cfg, shift-mode views added, check passes"
eco-2,ba6224c,functional ECO,63.8,0,6.2,0,0,,"release 1.1 on the routed 1.0 layout: 191 cells added, 53 removed, 0 moved, 608 nets rerouted; equiv, frozen, goals pass"
signoff-8,ba6224c,sign-off,63.8,0,6.2,0,0,,"fresh clone, make signoff --record: SIGNOFF PASS for 1.0 (28 checks) and 1.1 (29 checks); own checks pass except the ECO's four-state ID expectation (fixed in d3cd597); views-check passes on 1.1"
signoff-9,4e0c029,sign-off,63.8,0,6.2,0,0,,"fresh clone, make signoff --record then views of both releases: SIGNOFF PASS for 1.0 (28 checks) and 1.1 (29 checks), own checks pass on both layouts, views-check passes on the 1.1 and 1.0 views; DEFs byte-identical to signoff-8"
spares-1,f289b78,sign-off (placement size electrical slack equiv rtl),44.5,0,0.7,0,0,8335,"50 control and 20 datapath spare groups, 1,350 cells, 158.9 um2 (1.94% of the standard cells); at most 11.58 um to a spare flop and 23.19 um to a spare buffer; 0 overflow with 5% and 10% held back; the six checks pass"
views-4,ac43850,hand-off views,35.1,0,9.2,0,0,,"release 1.0 netlist with pins from release 1.0's table and a minimum bound on the reset pins: placed PINS equal 1.0's (FIXED), LEF pins equal 1.0's, removal arcs within 0.4 ps of sign-off, every bad case fails; partial sign-off (slack, sdc, constrained, exceptions, crossings) passes"
signoff-10,c951120,sign-off,64.0,0,6.2,0,0,,"replaced machine, fresh clone, make signoff (no --record) and the 1.0 views: SIGNOFF PASS for 1.0 (29 checks) and 1.1 (30 checks), own checks pass on both; figures equal signoff-9's"
signoff-11,30fb2be,sign-off,43.9,0,0.6,0,0,,"release 1.2 RTL before spares and fixed pins: SIGNOFF FAIL on the record check alone (figures differ from 1.0's), 28 checks pass; FF hold +0.6 ps on scan_in[4]"
hold-1,30fb2be,timing ECO,43.9,0,12.1,0,0,,"ECO stage counts misses within its margins, hold margin 10 ps: 4 hold ends fixed, 170 nets rerouted; sign-off slack check hold +12.1 ps at FF"
spares-2,a28ce10,sign-off (placement size electrical slack),53.9,0,2.2,0,0,8371,"release 1.2 netlist; enqueue free list and linked lists among the control units, 13 um lattice, HB4xp67 delay cells: 65 control and 12 datapath groups, 1,550 cells, 197.4 um2 (2.42% of the standard cells); at most 13.28 um to a spare flop and 19.44 um to a spare buffer; incremental placement after the spares, 0 overflow with 5% and 10% held back; the four checks pass"
signoff-12a,ad7e7e8,sign-off (stopped),,,,0,,,"fixed pins, review's spares on a 13 um lattice, ECO margins: 69 control and 12 datapath groups, 209.0 um2, about 2.6% of the standard cells, over the 2.5% ceiling; stopped after the first sign-off checks passed"
spares-3,008f5a3,timing ECO,,,,0,0,,"14 um lattice: 50 + 7 control and 10 datapath groups, 172.7 um2 (2.08%), at most 13.77 um to a spare flop and 19.76 um to a spare buffer; 0/0 headroom overflow; spare-check passes"
signoff-12,7034728,sign-off,52.4,0,12.1,0,0,8489,"release 1.2, fresh clone, make signoff --record then views: SIGNOFF PASS (28 checks), own checks pass (scan, four-state, revision, targets, schedule, spares), views-check passes, 11 bad views fail; 59,799 placed cells, 1,354 spares"
eco-3,67e9407,metal-only ECO (trials),,,,0,0,,"release 1.3 on the release 1.2 layout: 6 spares of spare_c40, 19 nets with changed pins, 0 cells changed; five routing trials, held to M1-M6 and V1-V5 (a smaller plan did not hold); frozen 10/10 and LVS 7/7 on the committed stage"
signoff-13,f37d8e8,sign-off,52.4,0,12.1,0,0,8489,"release 1.2 rebuilt and release 1.3 as its metal-only ECO, fresh clone, make signoff --record: SIGNOFF PASS on both (28 and 30 checks), own checks pass on both; 18 nets rerouted, no cell added, removed, resized or moved; masks M1-M6 and V1-V5; views of both releases pass views-check, 11 bad views fail; DRC with seeds 2 to 5 clean"
trial-1,e651435,global route,25.3,0,7.1,0,,8412,"909 ps on the global routes, sign-off's modes one corner a session (make trial-report): no failing end in any class; tightest fab_logic +25.3, enqueue +28.9, grant loop +31.1, credit input +35.8, TX output +39.7 ps; FF hold +7.7 func, +7.1 shift; hold repair to 10 ps would add 142 and 146 cells; hold buffers 5.13%, SLVT 10.32% of cells; 1.0 GHz grade +25.3 (clk_fab), link side +117.2; database byte-identical to the build of 85042ea"
trial-1r,b74026d,routed (check of the split),35.4,0,8.7,0,0,8412,"route stage from the trial-1 database, no ECO stage; signoff --only slack at c6f20f3: PASS 48 of 48, setup SS +35.4 (phy_credit[13]), output setup +61.5, hold FF +8.7 in both modes, shift setup +584.7; flow extracted +29.0 / +8.8; 0 router violations, 0 overflow with 5% and 10% held back"
trial-2,85042ea,sign-off timing (partial),33.5,0,9.4,0,0,,"folded RTL through the timing ECO stage and GDS at 909 ps, signoff --only slack,clocks,electrical (constraints of ae61b3a): PASS 48, 19 and 13 items; setup SS +33.5 (phy_credit[15]), hold FF +9.5 func, +9.4 shift; shift setup +591.4; partial run"
trial-3,1e88abf,sign-off (whole run),35.1,0,9.7,0,0,8491,"fresh clone, make signoff at 909 ps without --record: 29 checks pass, record fails (no trevally_vcs_1100 row yet); own checks pass but spare-check (committed map is release 1.3s); hold FF +9.7 func, +9.8 shift; IR 2.14%; 156.9 mW; 60,419 placed cells; hold buffers 6.04%, SLVT 10.40%"
views-5,dad3e47,hand-off views,39.1,0,9.7,0,,,"release 2.0 views at both grades from the trial-3 layout; 1.0 GHz sign-off --only parasitics,slack passes (setup +39.1 on clk_fab, hold +9.7); the two grades' Liberty equal but for clk_link's minimum period, one Liberty handed off; every port within 6 ps of each grade's sign-off; LEF supply pins and 64 obstructions equal release 1.0's, router wires in the edge band differ; 16 bad inputs fail"
cts-5,10323f6,clock tree (trials),35.1,0,9.7,0,0,,"five offset trials at 909 ps on the trial-3 layout, each timed by sign-off's slack check: TX register -5.8 ps (gate ICGx1 LVT) outputs 61.8 -> 69.4 but block 35.1 -> 32.7; -10.9 ps (ICGx2 LVT) outputs -> 48.6 after output hold buffers; credit input +4.5 ps (BUFx3 RVT) 35.1 -> 34.5; queue and FIFO read clusters one level up fail setup at phy_credit (-9.4, -2.1); none kept; clocks check not run (errored on a full disk)"
signoff-20,0976266,sign-off (whole run),35.1,0,9.7,0,0,8491,"release 2.0: fresh clone, make signoff SIGNOFF_FLAGS=--record; SIGNOFF PASS trevally_vcs_1100 (setup +35.1 SS, hold +9.7 FF) and trevally_vcs_1000 (setup +39.1) on one layout, own checks pass at both grades; views pass at both grades (5.4 ps); 24 DRC seeds clean, 216 of 228 windows drawn"
recover-1,053088d,"Vt recovery (sign-off slack, electrical, power)",27.5,0,9.7,0,,8491,"release 2.0 layout, make gds with the new stage: 9,830 cells to a higher Vt (registers and clock cells kept), SLVT 10.16% -> 2.09%; sign-off at 909 ps setup SS func +35.1 -> +27.5, hold FF +9.661 / +9.782 unchanged, power 156.861 -> 156.756 mW, standard-cell leakage TT 0.0888 -> 0.0383 mW, SS (flow) 0.513 -> 0.270 mW; 1.0 GHz 147.342 mW, setup +29.1; first version with registers swapped lost 0.16 ps of shift hold at phy_credit ends (so_recover1)"
sta-1,f781057,ECO (timing comparison),35.1,0,9.7,0,,8491,"release 2.0 layout rebuilt from f781057 (final DEF equal to signoff-20's): the ECO's own extraction read 9.5% more C than sign-off's, flow hold at FF up to +1.77 ps optimistic on sign-off's worst 100 ends; router's timer with joint input switching up to 13.4 ps slow on adder and AO32 ends in shift at SS; hold buffers by class: macro pins 2.42%, port inputs 1.72%, scan hops 1.39%, port outputs 0.36%"
so_eco1,bae04e8,ECO (sign-off parasitics and slack),35.2,0,10.1,0,,,"ECO sessions on the open extractor's SPEF (equal to sign-off's), inputs one at a time, hold repair of misses only: sign-off hold +10.079 ps at FF in both modes, setup +35.2 func and +584.7 shift at SS; flow hold buffers 5.14% (6.00%); flow less sign-off on the worst 100 hold ends -0.06 to +0.20 ps"
so_scan1,6d3640b,ECO (sign-off parasitics and slack),41.3,0,10.2,0,,8416,"scan chains in three columns a half strip: 3,617 of 10,517 hops cross leaf clusters (5,211 of 10,481), 616 hold buffers on scan hops (1,561); sign-off hold +10.224 ps at FF in both modes, setup +41.3 func and +604.8 shift at SS; flow hold buffers 4.95%"
so_scan2,6d3640b+,ECO (sign-off parasitics and slack),30.0,0,10.2,0,,,"trial, not kept: five columns a half strip; 3,550 hops cross, 582 buffers on scan hops; sign-off hold +10.245 ps, setup +30.0 func at SS; flow hold buffers 4.85%"
cts-6b,823f777,route (sign-off slack and clocks),24.4,0,11.7,0,0,,"trees through the 272 per-entry clock gates of RTL 566394d, each gate in place of a leaf buffer, overloaded tree buffers split; sign-off clk_link skew 51.4/36.4 ps SS/FF, fab 19.1, cfg 2.6, insertion 251.2 and 354.8 ps; worst gate enable +219.6 ps at SS; hold buffers 8.34% after the ECO stage; gates beside the nearest leaf of a tree over the free registers gave 428 ps at the tree stage"
cts-6c,a0598d9,route (sign-off slack and clocks),-6.1,-6.1,8.8,0,0,,"trees through all release 2.1 gates of RTL 5778228 (430 gates, 8,084 of 10,616 registers); sign-off clk_link skew 82.3/63.6 ps SS/FF over the 80 ps target, fab 17.7, cfg 26.8, insertion 305.1 and 377.1 ps; setup -6.1 ps at phy_credit[10], shift hold +8.8 ps; clocks check fails on slew at TT (1,065 pins over 60 ps, 87.0); hold buffers 11.12%; misses listed in cts-6"
int-2,1cc979f,sign-off timing and power (partial),5.4,0,10.1,0,,7985,"gated RTL through the release 2.0 clock tree stage (builder-native gates, ICGx2 RVT), ECO of run sta-1, Vt recovery: sign-off parasitics, slack, clocks, electrical pass; setup +5.4 ps SS on phy_credit[3], hold +10.055 ps FF both modes; power 146.69 mW, standard cells 17.99 mW; targets fail clk_cfg insertion 440.4 ps; hold buffers 6.00%; 52,091 cells"
off-1,eae68ef,sign-off timing (offset trial),5.4,0,10.0,0,,,"int-2's tree with the credit input cluster one BUFx2_ASAP7_75t_R later and hold repair of misses only in the tree and global route stages: sign-off setup +5.4 ps (phy_credit[4]), hold +9.999 ps FF, slack and clocks pass; hold buffers 5.14%; dropped"
eco-25,eae68ef,ECO (flow only),7.6,0,10.1,0,,,"ECO setup margin 25 ps instead of 5: 16 setup ends inside the margin before and after repair, all PHY credit inputs bound by hold; dropped without sign-off"
cts-7,255662c,sign-off timing (partial),23.9,0,10.0,0,,,"gates ICGx3 LVT and the clk_cfg divider SLVT in the clock tree stage: targets pass on the ECO database (clk_cfg insertion 341.4 ps, skew 51.4/22.9/23.0 ps SS), hold buffers 4.98%; after Vt recovery sign-off setup +23.9 ps (909) and +25.1 ps (1.0 ns) SS func, hold +10.023 ps FF both modes"
views-6,a59afff,hand-off views,23.9,0,10.0,0,,,"release 2.1 views at both grades from the development build (layout equal to signoff-21's): LEF pins, supply pins and 64 obstructions equal release 1.0's; every port within 6 ps of each grade's sign-off (4.6 ps max, fab_flit[492] hold at SS); FF Liberty of the grades 0.01 ps apart on two lines, allowed as rounding, and a 0.02 ps bad input fails"
signoff-21,a59afff,sign-off (whole run),23.9,0,10.0,0,0,7905,"release 2.1: fresh clone, make signoff SIGNOFF_FLAGS=--record, 83 min; SIGNOFF PASS trevally_vcs_1100 (setup +23.9 SS, hold +10.023 FF both modes, 146.67 mW, standard cells 17.97 mW) and trevally_vcs_1000 (setup +25.1, 138.16 mW, standard cells 16.80 mW), power goals pass; own checks pass; 51,231 placed cells, hold buffers 4.98%, SLVT 1.84%, 76.2% of registers gated; DEF/netlist/GDS equal to the development build"
drc-21,a59afff,sign-off drc (24 seeds),,,,,0,,"the other 20 seeds of DRC_SEEDS on the release 2.1 GDS (kept by the E/W die of release 3.0): all 24 seeds and the whole run clean, 0 violations; 208 of 228 tiles drawn, 20 never drawn (drc-coverage still fails)"
tb-1,6c21873,sign-off (lock design bench coverage mutants),,,,,,,"--only at both grades with the bench's second entry (entry_delay, entry_reuse, message_shares): mutants 29/30 and 20/20 at both grades, 27/30 and 19/20 with design.json's runs alone; coverage 99.56/99.64% at 909 ps; bench passes"
h-fp-1,8e22b63,global route,44.1,0,10.0,0,,,"first H floorplan, slices 0 to 8 west to east with slice 8 at the east end: after repair on the global routes; clk_link skew 52.2 ps at the tree, hold buffers 4.65%; no trial report (runs/h-floorplan-1.rst)"
h-fp-2,4de15f6,detailed route (stopped),25.5,0,10.0,0,989,,"slice 8 in the middle channel: trial at SS 909 grant loop +49.3 ps, worst class +24.6 ps; 989 router violations at the pin edges of queue macros 4, 7 and 8, extraction stopped"
h-fp-5,5e42cc0,sign-off (whole run),23.1,0,10.0,0,0,7950,"M5 via keep-out at the macro pin edges: router 0; signoff run trevally_vcs_h_1100 --out build/signoff/h1100_try, 29 passed, record failed (no row yet); standard cells 18.42 mW, 51,692 placed cells, IR 2.09%; hold buffers 5.64% (goal 5.0% missed), SLVT 2.06%"
views-7,480dca6,hand-off views,23.1,0,10.0,0,,,"H die views at both grades (layout of h-fp-5, sign-off parasitics and slack at 909 ps and 1.0 ns): LEF with SYMMETRY X, pins equal flow/pins_h.tsv, supply straps and 61 obstructions equal the settings' table, M1 edge rails in 10 pieces; every port within 6 ps of each grade's sign-off (3.8 ps max, fab_flit[264] hold at SS); E/W views of the same commit byte-identical to views-6's"
h-hold-a1,5e42cc0+,clock tree,21.3,0,10.0,,,,"fabric input registers' 32 leaves one tree level up (not committed): hold buffers 5.77% at the tree against P5's 5.44%; inputs 1,247 to 764 buffers, their FIFO writes 860 to 1,591; dropped (runs/h-hold-1.rst)"
h-hold-a2,5e42cc0+,clock tree,,,10.0,,,,"clk_link trunk from the north pin to its registers' centroid (not committed alone): skew 42.8 ps SS against 64.9, insertion 289 against 317 ps, hold buffers 5.12%"
h-hold-a3,5e42cc0+,clock tree,,,10.0,,,,"A2 and scan chains in 5.4 um tiles (not committed alone): hold buffers 4.70%"
h-hold-a4,0a845f7,recovery and GDS,15.8,0,10.0,0,0,,"A3 and each tile's registers clock gate by clock gate: hold buffers 4.56% at the tree, 4.74% after the ECO; setup +11.2 ps after the ECO (PHY credit inputs, three hold buffers each behind the trunk's cluster); dropped for the +20 ps goal"
h-hold-a5,30033ad,clock tree,23.3,0,10.0,,,,"A4 without the trunk, same placement: hold buffers 4.38% at the tree, skew 49.3 ps SS"
h-hold-a6,30033ad,sign-off (whole run),23.7,0,10.0,0,0,7835,"A5 from the floorplan to GDS: signoff run trevally_vcs_h_1100 --out build/signoff/h1100_a6, 29 passed, record failed (no row yet); standard cells 17.81 mW, 50,373 placed cells, IR 2.09%; hold buffers 4.57% (goal 5.0% met), SLVT 1.65%"
h-hold-a6-1000,30033ad,sign-off (whole run),25.2,0,10.0,0,0,7835,"A6 at 1.0 ns: signoff run trevally_vcs_h_1000 --out build/signoff/h1000_a6b, 29 passed, record failed (no row yet); standard cells 16.64 mW (goal 17.640), IR 2.01%; a first run stopped on a full disk"
h-sign-1,24e0142,own checks views DRC seeds,23.7,0,10.0,0,0,7835,"head rebuilds E/W (signoff-21 bytes) and H (h-hold-1 bytes); H via cells renamed after gds-merge-check failed on VIA_VIA56_3_2_66_58, then PASS with 229 shared cells; lvs and drc PASS on the renamed GDS; H signoff-own PASS at both grades (skew 54.9/24.4/23.4 ps SS, hold buffers 4.57%, SLVT 1.65%, spares 2.06%); H views and views-check PASS, views-check-bad fails every input; 11 of 24 DRC seeds clean, 160 of 228 tiles; CI 27 min on 3 cores"
tb-2,20f3df0,bench coverage mutants,,,,,,,"reset_tx_hold, fab_credit_edge and make reset-arrival fail on 60e3643 and pass on the mended RTL; signoff run trevally_vcs_1100 --only lock,design,bench,coverage,mutants: bench 16 of 16, lines 99.58%, mutants 29 of 30 and 20 of 20 (mutant-all-9 survives)"
mend-1a,af4de1d,GDS both dies,10.5,0,9.6,,,,"first layout of the reset mend; H die crossings FAIL: the first stage of the link and fabric reset synchronizers fed two flops; E/W setup +10.5 ps in the flow's timer on the phy_credit inputs; H +22.5/+10.1 ps"
mend-1b,f21028b,GDS both dies,24.0,0,9.2,,,,"logic copy with a first stage of its own; crossings PASS (E/W 1100); sign-off slack E/W setup +24.0, hold FF func +10.0, shift +9.2 ps at scan_in[5]; H +23.8/+10.0 ps in the flow's timer"
mend-1c,ff5c65d,GDS both dies,23.9,0,10.7,,,,"ECO hold repair aims 1 ps above the margin; sign-off slack E/W +23.9 setup, hold +10.8 func and +10.7 shift, hold buffers 4.98%; H +23.5 setup, +10.9 hold both modes, hold buffers 4.29%"
signoff-30,ff5c65d,sign-off (release),23.9,0,10.7,0,0,7946,"make signoff SIGNOFF_FLAGS=--record from a fresh clone: SIGNOFF PASS for trevally_vcs_1100, trevally_vcs_1000, trevally_vcs_h_1100 and trevally_vcs_h_1000; own checks of both dies and the GDS merge check pass; H die +23.5 setup, +10.9 hold, 18.33 mW standard cells, 50,661 placed cells"
signoff-31,a068cf5,sign-off,23.9,0,10.7,0,0,7946,"make signoff SIGNOFF_FLAGS=--record from a fresh clone after the reset pins' crossing reason was restated: SIGNOFF PASS for all four configurations, own checks of both dies and the GDS merge check pass; E/W layout byte-identical to signoff-30's; H layout differs in Vt choices (SLVT 3.38% against 3.25%, +25.2 against +24.5 ps setup at 1.0 ns), and two more H builds at a068cf5 and ff5c65d repeat signoff-31's byte for byte"
