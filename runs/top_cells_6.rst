Top cells 6
===========

``scripts/top_cells.py`` was run on three routed tops built from commit ``b531eb8``'s sources:
route_unit_buses_1, the base build of those sources (DEF sha1 ``0fec90d62d5a``, read here and not
rebuilt), route_unit_buses_2 with the crosstalk cures left out (``d505b0a7f112``) and
route_unit_buses_3 with the dont-use list applied in the setup repair before detailed placement
as well (``e9fea8db2790``). The lanes are those of the base build in all three::

  python3 scripts/top_cells.py build/vperm/flow/results/asap7/vperm/base/6_final.def

The placement runs started from route_unit_buses_1's floorplan in a scratch work folder, with
stock-flow variables on make's command line (``GPL_KEEP_OVERFLOW`` 0.2 and 0, and scratch
``PRE_GLOBAL_PLACE_TCL`` hooks for the layers and the cures). place_buses_1 repeats
route_unit_buses_1's placement exactly, with 5,668 repair buffers.

route_unit_buses_1 counts 18,574 cells as placed and 350 spares, 5,668 repair buffers and 2,451
hold buffers, against 18,213, 5,468 and 2,234 in route_unit_18 (top_cells_5).

Cause
-----

No limit or path asked for the buffers on the four buses. In route_unit_buses_1 every window
and sequencer pin of the lanes has at least +129 ps of setup slack and +28 ps of hold slack, and
the flow's electrical report lists no violation. A window bit to lane 0, at SS::

     1    0.5   32.9   28.5  476.9 ^ _10654_/Y (INVxp33_ASAP7_75t_R)
     1    3.4   31.5   43.0  520.0 ^ rebuffer3280/Y (BUFx2_ASAP7_75t_R)
     2   22.1   28.6   29.5  550.6 ^ rebuffer3281/Y (BUFx16f_ASAP7_75t_L)
     1    1.5   40.4   51.1  615.2 ^ rebuffer3282/Y (HB1xp67_ASAP7_75t_R)
                40.4    0.3  615.4 ^ u_lane0/win_data[5] (vperm_lane)
                             219.7   slack (MET)

The source slice of lane 0 bit 5 has the same chain the other way (HB1xp67, BUFx16f, BUFx2 into
``u_tbuf.source[5]``) at +444.1 ps setup and +348.3 ps hold. The spill link from lane 1 to lane
2 has +109.8 ps of setup slack, and lane 0's ``stat_mask_count[3]`` into ``u_plan.count_q`` has +395.9 ps.

Of the 5,628 rebuffers, 5,060 were already in ``3_3_place_gp``: the timing-driven global
placement kept the buffers of its first repair pass (+592.6 um2, +37%). The router's repairs
buffer resets, inputs of blocks and wires over hardened blocks against crosstalk unless told
otherwise (the Tools notes, Place and route), and every bus net into or over a lane is one of
these. Placed again from the same floorplan with those cures left out (place_buses_5), the
window net above has, after resizing, an INVx8 driving both lane pins at +305.3 ps, and the
top's repair buffers fall from 5,668 to 1,567. Sign-off times no coupling, so the cures are left
out at the top.

Three other changes were placed from the same floorplan and kept out, since none reached the
cause: keeping only the second repair pass of global placement (place_buses_2, 5,798), none of
its passes (place_buses_3, 4,932), and routing layers M6 to M7 for the 1,711 bus nets, so that
the estimates see the layer that the wires get over the lanes (place_buses_4, 5,819;
place_buses_6 with the cures left out, 2,130 against 1,567). The pins were not moved. The
buses to lanes 0 and 3 cross lanes 1 and 2, about 90 um, wherever the pins stand on the facing
edges.

What remains, by bus, in route_unit_buses_2:

- ``win_*``: an HB1xp67 at the far lane's pin of about half the window nets (336). The setup
  repair before detailed placement, whose session applies no dont-use list, put them in for
  area. With the list applied in that repair the window buses keep 60 (route_unit_buses_3).
  The same repair had shrunk the port buffer of ``rf_wr_data[153]`` to an HB1xp67 (+47.9 ps),
  which took lane 2's ``rf_*`` outputs 2.2 ps over their budget (``+402.2 ps against 400``,
  31 of 32 groups).
- ``src_*`` (243) and ``stat_*`` (254): inverter pairs from the pins of lanes 0 and 3, one
  inverter in the channel beside the pins and one in the north strip's rows over lanes 1 and 2,
  and gates of the count adders in the top region. The lane drives each of these outputs with
  an HB1xp67, which its own repair chose for the 5 fF load and the 40 ps output hold of the
  lane's budget, and the top's wire to its register is about 95 um long.
- ``spill_*`` (137): one buffer on each of the 134 links between lanes 1 and 2, in the channel
  at one end of the 88 um across the top region, for the same HB1xp67 drivers.

Fix
---

The top's placement hook turns the cures off before global placement, and the database keeps
the setting for the clock tree and global route stages. The top's setup repair before detailed
placement applies the dont-use list first, in a hook of the top's own around the shared
repair, so the lane is unchanged.

=======================================  ===================  ===================  ===================
figure                                   route_unit_buses_1   route_unit_buses_2   route_unit_buses_3
=======================================  ===================  ===================  ===================
repair buffers, ``win_*``                2,256                336                  60
repair buffers, ``src_*``                456                  243                  244
repair buffers, ``stat_*``               456                  254                  286
repair buffers, ``spill_*``              401                  137                  137
repair buffers, ``seq_*``                214                  32                   27
repair buffers, all                      5,668                1,582                1,346
hold buffers                             2,451                2,886                2,988
hold buffers, top to lane                58                   545                  574
cells as placed (spares apart)           18,574               14,945               14,806
hold buffers, share of cell area         8.3%                 12.0%                12.3%
setup, hold at route (flow's views)      -13.5, +6.4 ps       -24.6, -10.9 ps      -17.1, +2.0 ps
global route edges over                  1                    2                    3
router markers                           0                    0                    0
lane port budgets                                             31 of 32             32 of 32
=======================================  ===================  ===================  ===================

On route_unit_buses_3 the flat timing (flat_buses_2) gives +2.9 ps setup at SS and +8.6 ps hold
at FF, in lane 0 as in flat_8, and every session is positive. The lane in its placements is 32
of 32 within 3 ps, the clock targets pass 16 of 16 (insertion 424.5 ps, skew 78.7 ps at SS,
``axi_clk`` 9.3 ps from the top's ``clk`` sinks), and the floorplan check passes on both placed
levels. Sign-off's slack check alone passed 36 of 36 items, +26.1 ps setup and +10.5 ps hold.
The lane was not rebuilt and stays at 21,386 cells as placed (route_lane_9).

Open
----

- Hold buffers rose by 537, most at the window pins (top to lane, 58 to 574), where the cured
  chains had given the delay. The hold share of the top's cell area is 12.3%
  against the 8% allowed; route_unit_buses_1 already had 8.3%. At route the window hold at FF
  is +52.2 ps with such a buffer (``u_lane2/win_data[5]``, route_unit_buses_2), so the hold
  repair after the tree, on its own estimates, pads these pins further than routing needs.
- The flow's slack at route is -17.1 ps, on ``rf_rd_data`` into lane 1 through one input
  buffer, against the lane's budget view, as in route_unit_buses_1 (-13.5 ps into lane 3).
- Global routing ends one track over on three gcell edges (M2, M4) below banks 1 and 2, all with
  free tracks; route_unit_buses_1 had one. Moving the four banks 0.5 um apart on each side of
  the middle gap (grt_unit_buses_1) left two and took 525 more cells, 200 of them hold buffers
  at the window pins, and was not kept.
- Crosstalk is unchecked. The buses now run as single long wires over the lanes on M6.
- The lane's own setup repair still uses sub-x1 cells, and its HB1xp67 outputs account for most
  of the top's 667 repeaters on the source, status and spill buses.
- The scan shift check was not run on the routed netlists.
