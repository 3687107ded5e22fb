cts-7: the release 2.1 clock trees, built through the gates by the tree builder
===============================================================================

The gated RTL (430 gates, 8,084 of 10,616 registers) was taken through the whole flow with the
clock tree stage of release 2.0, which leaves the gates to the tree builder: it builds a subtree
under each gate and balances the gated and free branches itself. Each build below ran ``make gds``
in the development build on seven cores; the timing is sign-off's (``--only`` runs in their own
folders) and the targets are ``make check-targets`` on sign-off's parasitics, or on the flow's
where noted.

Gates as synthesis leaves them (ICGx2, RVT)
-------------------------------------------

Run int-2 (commit ``1cc979f``, with the ECO changes of run sta-1), sign-off's parasitics, slack,
clocks and electrical checks pass, and its power check gives 146.69 mW (standard cells 17.99 mW).
Two things miss::

    targets: insertion clk_cfg SS         440.4 ps               <= 420.0       FAIL
    sign-off setup at SS, func: +5.4 ps on phy_credit[3] to u_credit_mgr.credit_in[3]

The builder pads every free branch by the gate's delay at SS, and the RVT gate slows by a larger
factor from FF to SS than the LVT tree buffers do. The mean clock arrival, from which the port
budgets count, moved 25 ps later at SS than the PHY credit input register, so its input paths lost
that much setup, while at FF the register sat 6 ps after the mean, so their hold buffers stayed.
Hold at FF was +10.055 ps in both modes.

Two trials on that tree did not help (each in a build of its own):

- The credit input cluster one BUFx2 later (run off-1, commit ``eae68ef`` with the offset ``credit_input BUFx2_ASAP7_75t_R 1``):
  sign-off setup +5.4 ps (``phy_credit[4]``), hold +9.999 ps at FF; the flow's hold repair put
  back on the port paths what the later clock gave. Sign-off's slack and clocks checks both ran and
  passed. Dropped.
- The ECO stage's setup margin at 25 ps instead of 5: the stage reported 16 setup ends inside the
  margin before and after its repair, all on the PHY credit inputs, which hold binds. Dropped
  without a sign-off run.

Gates in the tree buffers' flavour, divider in SLVT (kept)
----------------------------------------------------------

The clock tree stage now gives every gate on a clock net the tree buffers' flavour and a size up
(``cts(gate_cell)``, ICGx3_ASAP7_75t_L), and the clk_cfg divider's register, inverter and select
cell the SLVT flavour, which they keep (no later stage resizes them). In the flow's own figures at
the clock tree stage::

                               RVT gates      LVT gates     LVT gates, SLVT divider
    clk_link slow insertion    334.5 ps       306.1 ps      306.3 ps
    clk_cfg slow insertion     429.7 ps       412.9 ps      330.5 ps
    hold repair at the tree    4.88%          4.97%         4.51%

On the ECO's database of the kept version, ``make check-targets`` on the flow's parasitics gives
skew 51.4 / 22.9 / 23.0 ps and insertion 306.1 / 168.2 / 341.4 ps at SS (clk_link, clk_fab,
clk_cfg), hold buffers 4.95%, and TARGETS PASS at SS and FF. After the Vt recovery, sign-off's
parasitics and slack checks on the development build give setup +23.9 ps at SS in functional mode
and hold +10.023 ps at FF in both modes at 909 ps, and +25.1 ps and +10.023 ps at 1.0 ns. The
whole release run is signoff-21.

Not done
--------

- The offset trial ran on the RVT-gate tree, not on the release's; no offset was tried on the
  release's tree.
- The gates' cell was chosen by its flavour and one size; other sizes were not compared.
