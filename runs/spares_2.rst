Spares 2
========

The top region gains a spare group on ``axi_clk``: INVx1, NAND2x1, AOI21x1 and four SDFHx1,
placed at the centre of the AXI4-Lite slave's registers (``flow/vperm/spare_sites.tcl``), with
its flops on the ``axi_clk`` port until the tree is built. The flow now moves each spare flop to
the nearest leaf of the clock that its net leads back to, not of ``clk`` alone, and the coverage
check of ``scripts/spares.py`` holds every flop of a named clock within 25 um of a spare flop of
the same clock. The spare tables gain a clock column.

The check was run first on the top of the fold-in build, before the group existed, and failed as
it should::

  $ python3 scripts/spares.py coverage build/vperm/flow/results/asap7/vperm/base/6_final.def --flop-clocks axi_clk
  FAIL  clock axi_clk: 64 flops and no spare flop
  flops: clock clk (not required), 2332 flops, 9 beyond 25 um of 18 spare flops, farthest 96.16 um (...)
  exit 1

On the top built with the group (DEF sha1 ``0fec90d62d5a``, lane DEF ``601746466f6b``, byte for
byte the lane before the change, which the changed spare procedure also rebuilt from placement)::

  flops: clock axi_clk, 64 flops, 0 beyond 25 um of 4 spare flops, farthest 8.08 um (u_axi.held_strobe[0]$_DFFE_PP_)
  integrity: 28 groups (1 axi, 4 channel, 14 strip, 9 top), 304 spares of which 22 flops, 54 ties,
    clock ports axi_clk clk; 0 faults
  leaf  spare_g10_01 CLK on clknet_leaf_0_axi_clk from clkbuf_leaf_0_axi_clk (BUFx12f_ASAP7_75t_SL), 4.13 um Manhattan
  vperm: 358 spare cells (304 spares, 54 ties) ... spares are 1.88% of the 19088 cells and 1.59% of their area

The ``axi_clk`` chain (75) holds 68 flops with the four spares (``scripts/scan_chains.py``), well
under 250.

=====================================  =============  =============
figure                                 before         with the group
=====================================  =============  =============
spare flops on ``axi_clk``             0              4
farthest ``axi_clk`` flop from one     none           8.08 um
top spare cells, share of cells        350            358, 1.88%
``axi_clk`` chain                      64 flops       68 flops
=====================================  =============  =============

Not met by design: nine ``clk`` registers of the top (``u_load.staged_*``, ``u_credit.written_q[0]``)
sit beside lane pins in the channel between lanes 0 and 1 and in the strip under lane 1, 45 to
96 um from the nearest spare flop of ``clk``. The channel and strip groups hold no flops because
such flops drew the top's tree across the channels (route_unit_16). The check lists them and does
not fail on ``clk`` at the top. This layout is an intermediate build of the flow, not a release.
