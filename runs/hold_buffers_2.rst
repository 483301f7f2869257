Hold buffers 2
==============

The top's window registers were moved onto a clock branch of their own, padded at FF. The top
was rebuilt from the tree stage on the lanes of the base build (``make unit-gds NUM_CORES=4``,
route_unit_hold_2), then timed flat (``make flat-inputs flat-timing``, flat_hold_2) and counted
with ``scripts/top_cells.py``. The starting point, route_unit_hold_1, is the build of commit
``32a630a`` (DEF sha1 ``0462cd7497fe``), which was copied into this build folder, read and not
rebuilt. Its flat timing, flat_hold_1, was run here on the copy.

To read the hold paths before and after repair, the tree stage was run twice more in scratch
variants, from route_unit_hold_1's placement, with a hook that wrote the hold reports of the lane
pins, the source registers and the bank pins at each corner around the repair: cts_hold_1 on the
sources of ``32a630a`` (its database equals route_unit_hold_1's tree stage, sha1
``2865bf876200``) and cts_hold_2 on the fix (equal to route_unit_hold_2's, ``eceef737d9fe``).

Cause
-----

The 770 hold buffers from ``u_tbuf.win_data_east`` and ``u_tbuf.win_data_west`` to the lanes'
``win_*`` pins came from the fast corner alone. Before repair in cts_hold_1, the window pins have
at least +177.2 ps of hold slack at SS against the lane's own view and +65.0 ps against the slowhold
view, but only +1.6 ps at FF. The worst path, at FF, on the repair's global-route estimate::

                21.4    3.4  158.5 ^ u_tbuf.win_data_east[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                41.6    6.1  242.6 v u_lane2/win_data[5] (vperm_lane)
  ...
                66.9   21.4  104.7 ^ u_lane2/clk (vperm_lane)
                       10.0  114.7   clock uncertainty
                       -4.5  110.2   clock reconvergence pessimism
                      109.8  220.0   library hold time
                              22.6   slack (MET)

That pin had +22.6 ps, and the repair buffered it all the same. With a hold margin of 10 ps the
repair padded every window pin below about 30 ps at FF (819 of 1,220 pins, of which 133 were below
10 ps). In route_unit_hold_1 the same pin had its buffer and +49.2 ps at FF, about +24 ps without.

The estimate does not explain the miss. For this pin it puts the lane's clock pin 17.2 ps later
than routing does at FF and the launch 7.9 ps later, and with a data path 9.5 ps longer, the slack
comes within 2 ps of the routed one. The lane's budget asks for the lane's mean clock arrival plus
5 ps at its pins at every corner, so it does not explain why FF alone binds.

The cause is the clock arrivals at FF. The balance padded the gated branch, which carries the
window gates with the source capture gate, to the lanes' mean sink arrival at SS. The top's branch
is mostly cells (two pads, the branch buffer, the gate and three levels of tree), and the lanes'
path is mostly the wire of the H-tree arm. Cells at FF take about half their time at SS, and wire
does not. In route_unit_hold_1 (late arrivals, ps):

=======================  ======  ======
sinks                    SS      FF
=======================  ======  ======
lanes' sinks (mean)      354.9   200.5
window, east gate        352.0   176.7
window, west gate        369.4   186.9
source capture gate      367.1   186.5
fifth branch             364.3   186.9
=======================  ======  ======

The window registers are balanced at SS but come 14 to 24 ps ahead of the lanes at FF, and the
window data path (register, inverter, wire) takes only about 65 to 85 ps there. Without the
crosstalk repeaters, which used to add their delay to these nets, the pins fall just short of
what the repair keeps in hand.

Fix
---

- The tree stage hangs the clock gates whose registers mostly drive lane pins, through buffers and
  inverters alone, on a new H-tree branch, ``clk_branch_window``. These are ``u_tbuf.u_east_gate``
  and ``u_tbuf.u_west_gate``. The source capture gate stays on ``clk_branch_gated``.
- The balance pads the window branch to the lanes' mean sink arrival at FF. Per-corner arrivals
  are read from the capture clock of the hold paths into each register or lane, because pin
  properties give only the latest over all corners. The check stops the stage when it finds no
  path: seen on route_unit_hold_2 with the hold paths cut by ``set_false_path -hold``, it stopped
  with ``clock balance: 0 of 512 sinks timed at fast`` and ``clock balance: no hold path into
  u_lane0 at fast``.

The window branch took five pads and a BUFx10, to 218.7 ps at FF against a target of 219.2 ps on
the estimate. Routed, the window registers come at 207.1 ps at FF against the lanes' 201.3 ps,
and at 404.2 ps at SS. Before repair in cts_hold_2 the window pins have at least +22.0 ps at FF,
and the repair moved 30 of them. Routed, ``u_lane2/win_data[5]`` has no buffer and +58.7 ps of
hold at FF, and every window pin has at least +31.4 ps.

Results
-------

==========================================  ====================  ====================
figure                                      route_unit_hold_1     route_unit_hold_2
==========================================  ====================  ====================
hold buffers at the top                     2,091                 1,365
hold buffers, share of top cell area        8.6% (168.5 um2)      5.9% (112.3 um2)
hold buffers, top to lane                   846                   94
hold buffers, window data to lanes          770                   0
hold buffers, ``src_*`` to source register  240                   250
hold buffers, spill lane to lane            134                   134
hold buffers on the banks' write data       185                   104
cells, spares included                      14,167                13,447
cell area (um2)                             1,965.6               1,911.1
flow setup WNS, TNS at SS (ps)              -16.8, -2,198.2       -16.6, -3,915.0
flow hold WNS at FF (ps)                    +5.8                  +4.0
global route edges over, router markers     1, 0                  1, 0
flat setup at SS, hold at FF (ps)           -6.1, +8.2            -6.1, +8.2
                                            (flat_hold_1)         (flat_hold_2)
insertion, skew at SS (ps)                  388.3, 72.2           412.2, 94.5
skew at FF (ps)                             61.7                  64.4
tap spread at SS, FF (ps)                   0.8, 0.7              1.3, 1.1
``axi_clk`` from the top's sinks, SS (ps)   22.9                  10.5
==========================================  ====================  ====================

The banks' write data counts the script's hold buffers on paths that end on ``wdata_in``. Tap and
``axi_clk`` figures come from ``make build/vperm/clock_taps.txt`` on each routed top. On
route_unit_hold_2, ``scripts/clock_targets.py`` passes 15 of 16, ``scripts/lane_placements.py``
gives 32 of 32 within 3 ps of the lane alone, and ``scripts/port_budgets.py`` 32 of 32 groups
within budget. Sign-off's slack check alone (``--only slack``) passed 36 of 36 items, with
+41.3 ps setup and +8.9 ps hold.

Misses and open points
----------------------

- Flat setup at SS still misses by 6.1 ps inside lane 0 (``u_select.early_ew[0]`` to
  ``u_select.select_hit[0]``), as in flat_hold_1 and sram_gates_flow_1, and it is the one clock
  target that fails. The lane was not rebuilt.
- The unit's skew at SS rose from 72.2 to 94.5 ps against the limit of 100 ps. The window
  registers are now the latest sinks, at 404.2 ps on average and 412.2 ps at most, against the
  lanes' mean of 356.3 ps at SS.
- The hold share is 5.9%, just under 6%. The window pins clear the repair only because the
  estimate puts the lanes' sinks 17.9 ps late at FF (219.2 ps against 201.3 ps routed) and the
  window registers 11.6 ps late, so the routed window registers land 5.8 ps after the lanes there.
  Landing on the lanes' mean instead would leave 180 window pins of cts_hold_2 below the 30 ps
  that the repair pads.
- The repair pads every end below about 30 ps with a 10 ps margin. The source and spill buffers
  (250 and 134) bind at SS, where the derates act on the lanes' 205 ps of insertion with only the
  root in common. Neither is changed here.
- The flow's setup TNS at SS grew from -2,198.2 to -3,915.0 ps against the lane's budget views,
  with the same worst path on ``rf_*`` into a lane. Flat timing's ``inside_top`` setup at SS fell
  from +35.9 to +27.0 ps.
- The window gates are found by what their registers drive. A gate whose registers reach the
  lanes through logic would stay on the gated branch.
- Port budgets and lane placements were not run on route_unit_hold_1. The scan shift check was not
  run, and crosstalk is unchecked.
