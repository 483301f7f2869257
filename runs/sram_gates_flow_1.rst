SRAM gates in the flow 1
========================

The tree stage was changed for the SRAM clock gates of the wrapper, and both levels were rebuilt
from synthesis on the merged sources (``make lane-gds lane-views unit-gds NUM_CORES=4``,
route_lane_11 and route_unit_22), then timed flat (``make flat-inputs flat-timing``, flat_12).

Change
------

- Before the tree, each macro clock pin that a clock gate drives stays on the gate's output, and
  the gate's CLK pin is taken off the clock instead. A pin with no gate (the lanes' ``clk`` at the
  top) is taken off as before.
- After the tree, each gate is placed beside its macro pin and its CLK pin takes a net by the rule
  of hold_buffers_1: in the lane, the ancestor of the nearest leaf on which the SRAM pin lands
  nearest to 40 ps before the registers that launch the SRAM's inputs at SS, and at the top the
  banks' branch, ``clk_branch_banks``, which the balance pads to that target through the gates.
  The gates stay ICGx8DC as synthesized, one pin each. The BUFx12f of the SRAM is made only for a
  macro whose pins no gate drives.
- The top's gated branch and the tree builder's list of gated nets leave the SRAM gates out, so no
  tree is built under them.
- The flow's routed report (``build/LEVEL/routed.txt``) gains the worst clock-gating setup and
  hold at the gates' ENA pins at each corner, with the paths in ``6_final_sram_gates.rpt``. Flat
  timing gains the group ``sram_gates`` in func mode, which ``scripts/clock_targets.py`` judges
  with the other groups. In shift mode ``test_mode`` holds both enables low, so no path reaches
  them there.

The lane's four gates took ``clknet_2_0__f_clk``, 6.6 to 14.6 ps from their targets. At the top
the banks' branch was padded with five buffers and sized to BUFx16f, to 333.6 ps at SS against a
target of 331.0 ps.

Results
-------

==========================================  ===============  ===============
figure                                      route_lane_11    route_unit_22
==========================================  ===============  ===============
gate setup WNS, flow, SS / FF (ps)          -2.8 / +144.2    +20.9 / +237.6
gate hold WNS, flow, SS / FF (ps)           +155.6 / +85.4   +197.0 / +111.1
hold buffers, share of cell area            6.0% (179.6      4.6% (107.7
                                            um2)             um2)
hold buffers on the banks' write data                        66
flow setup WNS at SS (ps)                   -2.8             -17.0
flow hold WNS at FF (ps)                    +2.4             +5.0
router markers                              0                0
==========================================  ===============  ===============

Flat timing, flat_12, func mode: the gates' worst setup is +485.0 ps at SS and their worst hold
+102.1 ps at FF, both inside lane 2. Insertion is 385.3 ps at SS, skew 72.9 ps at SS and 62.7 ps
at FF, and the tap and ``axi_clk`` figures pass.

The flat check was seen to fail on a bad input: on a copy of a build without the gates it stopped
with ``flat timing: 0 SRAM clock gates for 12 SRAMs``.

Misses and open points
----------------------

- Flat setup at SS misses by 6.1 ps inside lane 0, ``u_select.early_ew[0]`` to
  ``u_select.select_hit[0]`` with ``lane_index`` held at 0; the lane alone at index 0 gives the
  same, and indices 1 to 3 give +19.8 ps. The path has no SRAM on it. Its launch flop sits under
  ``clknet_leaf_1_clk``, a leaf net of the tree builder that feeds further leaf buffers, and is
  clocked 48 ps after the capture flop. route_lane_10 of hold_buffers_1 gave +41.0 ps on that
  group before the merge. ``scripts/clock_targets.py`` fails 1 of 16 on it. Not fixed.
- The lane's flow misses setup by 2.8 ps from the ``test_mode`` port into the queue SRAM's gates:
  the port's 650 ps input delay, ICGx8DC's 114 ps setup at SS, and a gate clocked about 110 ps ahead
  of the mean. Sign-off holds ``test_mode`` by case analysis in both modes, so the path is not
  timed there, and flat timing does not see it; the flow's figure still misses.
- In shift mode the timer passes no edge through a gate whose SE is held at 1, so the flow's own
  reports leave the SRAM pins out there, as the specification notes.
- The specification's SRAM clock gates section still says that each gate's CLK takes the net above
  the nearest leaf; the flow now places it by the arrival rule above.
- The routed report's gate section was not seen to fail on a bad input. Sign-off was not run.
