views-3: reset and scan ports in the hand-off views
===================================================

The views of release 1.0 (``make views`` on the layout of signoff-7) were compared with the
sign-off for the reset and scan ports as well, which views-2 had left out. The stand-in chip
gained the reset and scan ports, a register for chain 7 and the shift-mode budgets.

What failed
-----------

Chain 7 is the clk_cfg chain, but the functional Liberty timed its ports against clk_link, like
``rst_cfg_n``. Only the ``cfg_*`` ports had been moved onto the divided clock::

    scan_in[7]   func SS setup  sign-off 1232.2 ps  chip 229.2 ps
    scan_in[7]   func SS hold   sign-off  178.8 ps  chip 146.3 ps
    scan_out[7]  func SS setup  sign-off 1100.4 ps  chip 131.5 ps

Setup was one clk_link period short. The hold shortfall (32.5 ps at SS, 14.4 ps at FF) equals the
spread between early and late arrival at the divider, which is the common-path credit that
sign-off gives down to clk_cfg and that a view on clk_link cannot give. There was no shift-mode
Liberty at all, so nothing could be compared in shift mode.

Fix
---

The views session now finds every port whose registers are all on clk_cfg (the 84 AXI ports,
``scan_in[7]``, ``scan_out[7]`` and ``rst_cfg_n``) and moves them onto clk_cfg. Two more sessions
write shift-mode Liberty for SS and FF. Each session records the slack and clock arrival of every
reset end, because the Liberty carries a reset as a recovery arc against the clock pin with the
register's arrival inside it, while sign-off bounds the pin without clock latency. The check
converts one into the other and prints the conversion for each row. The output reference of
``scan_out[7]`` is the register that sign-off named for the port, read from its timed constraints,
since a pick by mean arrival in the views session chose a different register once the ECO had
added registers on clk_cfg (13.7 ps of credit against 3.8 ps).

After the fix, ``make views-check`` passes on the release 1.0 views in both modes at both corners,
every port within 6 ps, and on the release 1.1 views of the ECO (signoff-8 gives the figures). Reset
removal is printed as checked by neither side: sign-off sets no hold check on the reset pins and
the Liberty has no removal arc. ``make views-check-bad`` feeds a LEF pin on the wrong layer and six
broken Liberty models, and each fails on its own line.
