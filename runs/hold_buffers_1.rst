Hold buffers 1
==============

The transpose banks' clock was moved ahead of the registers that launch their inputs, and the
lanes' SRAM clocks with it. Both levels were rebuilt from the clock tree stage on the lane and
from synthesis at the top (``make lane-gds lane-views unit-gds NUM_CORES=4``), then timed flat
(``make flat-inputs flat-timing``) and counted with ``scripts/top_cells.py`` and
``scripts/cell_shares.py --hold-max 6``.

Cause
-----

The starting point was the first build of these sources (route_unit_19, the top of route_lane_9),
with 2,451 hold buffers at the top, 8.3% of its cell area, and 1,078 of them on the banks'
write data. The tree stage hung each bank's BUFx12f on the net above its nearest leaf, 33 to 49 um
away, so the bank's clock pin came after the leaf's own registers: the buffer's input wire and its
50 fF of load added about 55 ps at FF. The write data is launched by ``u_tbuf.source``, which sits
on the gated branch and is clocked earlier still. The routed hold path at FF of route_unit_19::

         13.5    0.7  182.8 ^ u_tbuf.source[197]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  ...
  50.3   36.8   33.9  230.5 ^ sram_clkbuf_20875/Y (BUFx12f_ASAP7_75t_R)
         28.9    4.6  235.1 ^ u_tbuf.u_bank0.u_macro/wclk (fakeregfile_64x64)
                10.0  245.1   clock uncertainty
                50.0  289.0   library hold time

The bank's clock came 52 ps after the launch at FF (94 ps at SS), and with the pin's 50 ps hold
and 10 ps of uncertainty the 4:1 skew mux behind the register could not cover it. Before repair
in the tree stage, every write data pin of the four banks missed the 10 ps margin at FF (worst
-38.1 ps on bank 1, 216 pins), and the repair inserted 2,275 hold buffers. Lanes see the same
on their two SRAMs: the staging SRAM's ``wclk`` came at 120.2 ps at FF, 27 ps after ``u_read.data``
that feeds it (-17.2 ps before repair).

Fix
---

- The tree stage picks the net for each SRAM's buffer by arrival. Among the nearest leaf's
  ancestors up to the root of the tree builder's tree, the buffer takes the net on which the
  SRAM's clock lands nearest to ``SRAM_CLOCK_LEAD`` (40 ps) before the mean late arrival at SS of
  the registers in the fan-in of the SRAM's data pins. In the lane this is the net one level
  higher (``clknet_1_1__f_clk``), 4.9 and 10.5 ps from the targets.
- At the top the own tree has one level above its leaves, and its root alone left the banks 34 ps
  after the source registers at FF (route_unit_20). The banks therefore hang on a new H-tree
  branch, ``clk_branch_banks``, off the trunk at the centre of their clock pins. The balance pads
  it to that target after the other branches, to 350.8 ps at SS against 348.3 ps (six pads, the
branch sized to BUFx16f).

After the fix the bank's ``wclk`` comes at 184.6 ps at FF against 176.8 ps at the source
register, and no bank pin misses hold before repair.

Results
-------

======================================  ===============  ===============  ===============
figure                                  route_unit_19    route_unit_20    route_unit_21
======================================  ===============  ===============  ===============
hold buffers at the top                 2,451            1,889            1,164
hold buffers on the banks' write data   1,078            525              54
hold buffers, share of top cell area    8.3%             6.5%             4.2%
top cell area (um2, without spares)     2,416.6          2,349.9          2,275.7
flat setup at SS / hold at FF (ps)      not run          +19.7 / +7.8     +41.0 / +8.1
                                                         (flat_10)        (flat_11)
insertion at SS, skew at SS / FF (ps)   not run          394.8, 86.0 /    381.5, 69.4 /
                                                         39.0             46.7
======================================  ===============  ===============  ===============

The banks' write data counts the script's paths that end on ``wdata_in``. The tree stage inserted
2,275, 1,723 and 1,126 hold buffers in the three builds.
Both rebuilt tops sit on route_lane_10, whose SRAMs take the new rule.

==================================  ================  ================
lane                                route_lane_9      route_lane_10
==================================  ================  ================
hold buffers, share of cell area    6.3% (191.4 um2)  5.9% (178.1 um2)
hold buffers inserted (tree stage   2,015 and 285     1,856 and 306
and global route)
SLVT share                          4.3%              7.0%
==================================  ================  ================

Clock targets (``scripts/clock_targets.py`` after ``make build/vperm/clock_taps.txt``) pass 16 of 16
on route_unit_21: tap spread 0.8 ps at SS and 0.7 ps at FF, ``axi_clk`` 1.1 and 7.5 ps from the
top's ``clk`` sinks. The lanes' earliest sinks are now their SRAMs, at 312.1 ps at SS, and they set
the unit's skew.

Open points
-----------

- The lane is at 5.9%, 0.1 point under the 6% asked for. Its remaining hold buffers sit mostly on
  the window and read-data inputs, against the port budgets, which this change does not touch.
- The lane's SLVT share rose from 4.3% to 7.0% through repair after the tree. Its flow setup WNS is
  +16.4 ps against +12.1 ps.
- The flow's own setup WNS at the top stays at -19.5 ps against the lane's budget views, as
  before; flat timing is met.
- route_unit_19's files were replaced in the shared cache by a later build before its flat timing
  and flow figures were read, so only its counts stand here. route_unit_20's global-route overflow
  was not kept.
- Sign-off was not run on these layouts.
