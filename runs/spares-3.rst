spares-3: control groups on a 14 um lattice
===========================================

The netlist and settings of signoff-12a with ``spares(control_radius)`` at 14 um, built with
``make gds`` and ``make spare-check`` (8 layout threads, as in sign-off runs, on 3 cores). The
preliminary and timing-driven placements are then measured at 14 um, and the 1 um to the 15 um
bar covers the registers' movement to the routed layout, which was 0.3 um at the worst point in
spares-2.

=============================================  ===================  ===================
figure                                         13 um (signoff-12a)  14 um (spares-3)
=============================================  ===================  ===================
control groups, on the lattice / added         55 / 14              50 / 7
datapath groups                                12                   10
spare area with the ties                       209.0 um2            172.7 um2
share of the routed standard cells             about 2.6%           2.08%
worst register to a spare flop, routed         not routed           13.77 um
worst cell to a spare buffer, routed           not routed           19.76 um
overflow, 5% / 10% of tracks held back         not routed           0 / 0
=============================================  ===================  ===================

Every item of ``make spare-check`` passed. The same settings went into commit ``008f5a3`` and
run signoff-12, which gave the same spare figures.
