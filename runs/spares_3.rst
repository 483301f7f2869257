Spares 3
========

At 909 ps the lane's tree builder drove the upper levels of the lane's clock through a pair of
inverters (``clkbuf_0_clk``, an INVx8, and ``clkbuf_1_0__f_clk``, a CKINVDCx10) for the first
time. Two things broke on that layout (speed_909_2, run 11):

- ``scripts/spares.py`` traced clocks through buffers and clock gates alone, so every lane flop
  led back to an inverter, the lane had no clock port, and the integrity check failed 18 spare
  flops and the coverage check found no flop traced to a clock port.
- The flow's own list of clock leaves (``clock_leaf_nets`` in ``flow/clock_procs.tcl``) took
  INV cells as inverters but not the CKINVDC cells, so the leaves below ``clkbuf_1_0__f_clk``
  were missing from it and two spare flops of group 5 were hung on a leaf 18.8 and 24.8 um away
  where one 14.2 um away was nearer.

Both now pass inverters (INV and CKINVDC): the flow's leaf and ancestor lists and the tap
procedures count them, and the spare checks trace through them and require an even number of
inversions between a flop's clock pin and the clock port. On route_lane_13 the integrity check
gives 0 faults and the coverage check finds every lane flop on ``clk``.

The new rule was seen to fail on a copy of a routed lane DEF in which ``clkbuf_1_0__f_clk`` was
made a BUFx10, so that the leaves below it carry ``clk`` inverted::

  $ python3 scripts/spares.py integrity lane_odd_parity.def
  FAIL  spare_g01_01 (SDFHx1_ASAP7_75t_R at 11.448, 14.040 um): CLK on clknet_leaf_12_clk, which
        carries clk inverted, through clkbuf_leaf_12_clk clkbuf_2_0__f_clk clkbuf_1_0__f_clk clkbuf_0_clk
  ...
  (exit 1)

A spare flop hung straight on the inverted net ``clknet_0_clk`` fails the older rule that a
spare's clock comes from a clock buffer. The copies were made by hand from the routed DEF and are
not kept.
