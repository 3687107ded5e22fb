eco-3: trials of the release 1.3 metal-only ECO
================================================

Trials of ``make eco-layout`` on the release 1.2 layout of run signoff-12's build folder, whose
final DEF is byte-identical to the rebuilt one and passes ``make base-layers-check`` against the
committed spare map (digest ``adb22ad4...``, 289,731 components). Each trial ran the same mapped
change (spare group spare_c40, 6 cells, 26 pin connections) and differed only in how the router
was held. The layer counts are the routing elements added or removed on each layer, from
``scripts/eco_layers.py``.

===========  ===================================  ==============  ======================================
trial        routing                              result          layers changed
===========  ===================================  ==============  ======================================
1            every touched net rerouted, global   0 violations    M1-M7, V1-V6: ``_011958_`` (data bit
             and detailed route to M7                             6) took an M7 wire
2            as 1, global and detailed route      2 violations    the router reworked nets with M7 pins,
             held to M6                           left            145 violations at first, 2 outside the
                                                                  die at ``scan_in[4]``; stopped
3            as 1, global route held to M6,       0 violations    M1-M6, V1-V5 (M6: 9 elements, V5: 6)
             detailed route to M7
4            nets that gain pins keep their       0 violations    M1-M7, V1-V6: branches on M5 and M6,
             wires, global route held to M4,                      and the 40-pin reset net ``net3301``
             signals taken from any net                           reworked on M7
5            as 4, global route held to M6,       0 violations    M1-M6, V1-V5 (M6: 3 elements, V5: 2)
             signals from nets within M6
===========  ===================================  ==============  ======================================

Trial 5 is the stage as committed. In all trials no cell moved, none was added or removed, and the
paths through the change kept the same slack (trial 5: setup at SS +293.0 ps, hold at FF +49.9 ps
on the new register's own loop, and setup at FF +629.7 ps). Sign-off's frozen check counted 18 nets
rerouted on trial 3, the 19 nets with changed pins less the revision bit's open net, which has
no wire. On trial 3 sign-off's whole run passed every check but the bench, which still was release
1.2's and expected ID 0x5456_0102, the checks that run the bench (coverage, mutants, gate-level
simulation), the frozen check, whose table then froze M5 and M6 (design review, finding 46), and
the record, which had no row yet. Equivalence proved all 10,616 registers and 577 outputs against
the synthesized patched RTL. On trial 5 the frozen check passed 10 of 10 items and LVS 7 of 7.

The change
----------

``scripts/eco_map.py`` found each signal by its function on 2,048 weighted random states:

::

    eco_map: signal write_execute_n (not write_execute): 1 nets, _010249_
    eco_map: signal accepted (not reserve_refused): 2 nets, _030053_ net3162
    eco_map: signal write_status (is write_status): 1 nets, _036152_
    eco_map: signal data_6 (is wdata_q6): 1 nets, _011958_
    eco_map: signal reset_n (is cfg_reset_n): 28 nets, _013622_ _025921_ ...
    eco_map: signal read_accept (is read_accept): 5 nets, net2775 net5663 net708 net709 net711
    eco_map: signal status_read (is status_read): 1 nets, _013748_
    eco_map: group spare_c40, 103.9 um to the nets it joins; next spare_c34 107.8 um, ...
    ECO_MAP PASS 6 spare cells of spare_c40, 26 pin connections

The edited netlist's new register and the new D of ``link_value[6]`` equal the patched RTL's
functions on the same states, and only the revision bit's nets and the ID read multiplexer
behind them change value.

Wire lengths of trial 5 are in run signoff-13's record, which rebuilt the same change from a
clean checkout.
