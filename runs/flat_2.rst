Flat timing 2
=============

The method is that of ``flat_1`` (``make flat-inputs flat-timing``, one session of
``flow/flat_timing.tcl`` for each mode and corner, each level's own SPEF, the lane's read once
for each instance with ``-path``). The layouts are those of ``route_unit_10`` and
``route_lane_3``; the copies in ``build/flat/inputs`` (``stamps.txt``):

=============================  ========================  ============
file                           written                   sha1 (start)
=============================  ========================  ============
``vperm/6_final.v``            2026-12-20 21:09:29.24    60d6cbc7bfd5
``vperm/6_final.spef``         2026-12-20 21:09:30.76    c51a81e519d9
``vperm/6_final.def``          2026-12-20 21:09:29.15    0b52dc252739
``vperm/6_final.sdc``          2026-12-20 21:09:26.84    649277937347
``vperm_lane/6_final.v``       2026-12-20 19:45:07.86    0e87407c2fa7
``vperm_lane/6_final.spef``    2026-12-20 19:45:08.72    328065f2caed
``vperm_lane/6_final.def``     2026-12-20 19:45:07.79    b16394cd0c78
``vperm_lane/6_final.sdc``     2026-12-20 19:45:05.43    3bd4c132b234
=============================  ========================  ============

23 drivers are left without parasitics, all ``CON`` pins of tie cells in the top, under the
limit of 50.

Results
-------

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                              +1.6      +219.9    +6400.4   +6697.8
hold, overall                               +29.0     +9.2      +29.0     +9.2
setup, spill links (worst)                  +182.9    +554.3    +9182.9   +9554.6
hold, spill links (worst)                   +192.1    +86.8     +192.1    +86.8
setup, top to lanes                         +220.1    +616.6    +9220.1   +9616.6
hold, top to lanes                          +139.6    +42.7     +139.6    +42.7
setup, lanes to top                         +149.2    +548.4    +9155.0   +9554.3
hold, lanes to top                          +78.8     +49.7     +78.8     +49.7
setup, inside a lane (worst of four)        +1.6      +451.2    +9027.0   +9451.2
hold, inside a lane (worst of four)         +29.0     +9.2      +29.0     +9.2
setup, inside the top                       +19.8     +479.7    +9019.8   +9479.7
hold, inside the top                        +35.5     +9.6      +35.5     +9.6
==========================================  ========  ========  ========  ========

Every group meets setup and hold in both modes at both corners.

Clock arrivals
--------------

====================  ======================  ======================
sinks                 SS                      FF
====================  ======================  ======================
each lane             336.1 to 368.2 ps       186.9 to 210.3 ps
top ``clk``           325.5 to 368.3 ps       166.0 to 191.0 ps
top ``axi_clk``       347.9 to 348.9 ps       173.1 to 174.4 ps
unit                  insertion 368.3 ps,     insertion 210.3 ps,
                      skew 42.8 ps            skew 44.3 ps
====================  ======================  ======================

Insertion is under 595 ps and skew under 100 ps for both clocks. The ``axi_clk`` sinks lie inside
the span of the top's ``clk`` sinks at both corners.

Worst paths
-----------

- Setup, func SS: inside ``u_lane0``, ``lane_number[1]`` to ``u_select.select_hit[0]``, +1.6 ps.
  The same path reads +27.0 ps in lanes 1 and 2 and +22.4 ps in lane 3, and +36.6 ps in the
  lane's own sign-off (signoff_lane_2). Its clock paths are the same in lanes 0 and 1 to the
  tenth of a picosecond; in lane 0 four cells of the data path (an AND4, a full adder, an AOI21
  and an OAI21) read 4 to 8 ps slower each, with the same loads and input slews. ``flat_1`` put
  this down to the ``lane_index`` pins, which the top ties to other constants in each lane: the
  timer carries the tie cells' constants into the lane and may then take other conditional arcs
  of those cells. The arcs were not traced, so that cause is likely but not shown. The lane's
  own run cannot see it, since ``lane_index`` is an input there. The margin is small; the check
  passes.
- Hold, func FF: inside each lane, ``u_write.rf_wr_data[56]`` to ``u_write.rf_wr_data[21]`` on the
  scan path, +9.2 ps (+9.0 ps in the lane's own sign-off). Inside the top, ``u_plan.plan_beat[34]``
  to ``u_plan.plan_beat[10]``, +9.6 ps.
- Hold, top to lanes, FF: ``u_load.pf_reg[6]`` to ``u_lane2/u_read.prefetch_reg[1]``, +42.7 ps.
  At FF the top's own ``clk`` sinks are 18 ps earlier than the lanes' on average (the balance
  is made at SS), which this path still covers.
