Route wide 4
============

The wide-pitch top of release 1.9 (``make PRODUCT=vperm_wide unit-gds NUM_CORES=8``) against the
views of route_wide_lane_4. Its final DEF has sha1 ``e19ebe7b41cc``, rebuilt once more to the same
sha1, and ``runs/route_wide_4.png`` shows it (``make PRODUCT=vperm_wide unit-picture``).

.. image:: route_wide_4.png
   :width: 600

Causes
------

Read on route_wide_3 (release 1.8):

- The estimates from global routes, on which the tree stage balances the clock and both the tree
  and the global-route stages repair, took the clock nets' wire capacitance at 1.2 times what
  extraction gave (median of 152 nets; the arms' 1.38 to 1.50): the clock nets keep twice the
  spacing, which the estimates do not model; lengths and layers agree within 10%. The lanes' taps
  came 40 ps (FF) and 48 ps (SS) earlier after routing than estimated, the top's own registers 9
  and 20 ps. Register-file inputs into lane 2 were padded with two HB2xp67 and kept +37.7 ps of hold
  at FF and +70.8 ps at SS after routing, with 76 ps of padding on their setup path (-43.4 ps
  against the budget views; 445.7 ps at the lane pin in flat timing). The window registers, whose
  branch hangs on the arms, were estimated 40 ps late, which raised the estimated mean of the top's
  ``clk`` sinks to which the ``axi_clk`` tree is padded (34.5 ps after them when routed).
- The window branches' buffers sat at the root, so each arm's net ran on past its inner lane's pin
  to them: the inner lanes' taps came 9 to 11 ps after the outer ones.
- The input hold step lowered the least input delays of ``uop_*`` and ``s_axi_*`` with
  ``-add_delay`` and set them back the same way, which keeps the lower value: the lowered delays
  stood to the end of the flow (5_1_grt.sdc held 130 of them at -15 ps).
- Of the top's hold buffers (143.5 um2), 59 um2 were on the window registers (407 on their scan
  inputs, up to five on one hop from an own-branch register, keeping +106.5 ps at FF after
  routing), 17 um2 on the lanes' source data into the top, 11 um2 on the register-file outputs.

Runs
----

Figures: the flow's own against the lane's budget views; the hold-buffer share of
``scripts/cell_shares.py``; the port budgets of ``scripts/port_budgets.py`` and the clock targets of
``scripts/clock_targets.py`` on the run's flat timing and tap report; the crosstalk bound of
``make PRODUCT=vperm_wide xtalk-inputs xtalk-bound``.

=================================================  =======  ======  ============  ============  =============  ============
run                                                flow     hold    port          tap spread,   bound, setup   final DEF
                                                   setup    buffers budgets       axi offset    and hold
                                                   at SS            (of 32)       at SS
=================================================  =======  ======  ============  ============  =============  ============
route_wide_3 (release 1.8)                         -43.4    6.9%    29            10.6, 34.5    -22.2, +0.3    ee2b54ff85c7
clock wire capacitance scaled in the estimates,    -9.1     5.3%    31 (lane 3    not taken     not taken      29e13a1deabe
least input delays set back without -add_delay,                     scan_in
reset's input buffer and net kept from the tree                     +25.7)
stage, new lane
the top's own reset loads counted as those that    not      5.4%    not taken     11.1, 3.9     -4.9, +1.5     505a2506ed61
reach no lane                                      taken
window branch buffers beside their arm's buffer,   -16.2    4.8%    31 (lane 3    2.8, 6.6      -12.0, +3.2    c1df50aee350
cells to lane scan inputs at a drive of 4                           scan_out[1]
                                                                    +3.7)
the same on the scan outputs' and the reset's      -17.3    4.8%    32            2.9, 5.6      -9.3, +2.8     e19ebe7b41cc
paths (final)
=================================================  =======  ======  ============  ============  =============  ============

The first run already took the hold buffers from 6.9% to 5.3% of the top's cell area and the
``axi_clk`` offset within the target, but lane 3's scan inputs, whose path crosses the top on
INVx1 and INVx2 cells, went 25.7 ps over their shift budget, and in the second run the taps spread
11.1 ps with the inner lanes late. The third run gave the taps equal arms and the lane 3 scan path
a drive of 4; a lane 3 scan output, behind two BUFx2 on 14 and 28 fF, then missed by 3.7 ps, and
the final run takes the scan outputs' paths and the reset's to a drive of 4 too.

The flow's setup against the budget views misses by 17.3 ps on the reset into lane 0, behind a
BUFx4 and a BUFx4f on its way from the input buffer, and then by up to 6.9 ps on lane 0's
register-file inputs behind an HB2xp67 input buffer and a hold BUFx2. The flow counts the unit's
port delays from the mean arrival of the top's own registers (381.3 ps at SS), the flat timing from
every register of the unit; the flat timing gives the reset into the lanes +23.8 ps and every port
group its budget (flat_wide_4). The best of the four runs was -9.1 ps; release 1.7 had -25.4 ps.
Listed in signoff/pending.

Final layout
------------

=====================================  ===============  ===============
figure                                 route_wide_3     route_wide_4
=====================================  ===============  ===============
flow's func setup at SS, budget views  -43.4 ps         -17.3 ps
flow's func hold at FF, budget views   +9.3 ps          +9.7 ps
flow's func hold at SS, budget views   +7.5 ps          +28.0 ps
cells as placed (spares apart)         15,536           14,622
hold buffers, share of cell area       6.9%             4.8%
single-end hold pads (hold_end)        44 (3.2 um2)     5 (0.4 um2)
SLVT share of cells                    9.7%             10.0%
router marks                           0                0
=====================================  ===============  ===============

The global router's last pass left 27 tracks over the adjusted capacity on 25 gcell edges, which
detailed routing cleared. Sign-off is signoff_wide_4.
