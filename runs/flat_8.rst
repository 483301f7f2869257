Flat timing 8
=============

The method of flat_7 on route_unit_18 and route_lane_9 (top DEF sha1 ``c7c12affb771``, lane
``601746466f6b``), the layouts with spare groups, as ``make signoff`` ran it in signoff_all_4
(``make flat-inputs flat-timing``). The limit on drivers without parasitics now counts only those
whose net has a load: each spare's open output drives nothing, has no wire and so no SPEF entry.

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                                  +2.9    +226.8   +6351.3   +6669.5
hold, overall                                  +18.0      +8.6     +18.0      +8.6
setup, spill links (worst)                    +273.1    +580.3   +9281.1   +9585.8
hold, spill links (worst)                     +194.8     +92.5    +194.8     +92.5
setup, top to lanes                           +397.3    +702.5   +9397.3   +9702.5
hold, top to lanes                            +183.9     +66.4    +183.9     +66.4
setup, lanes to top                           +257.5    +579.2   +9258.3   +9585.8
hold, lanes to top                            +127.7     +70.3    +127.7     +70.3
setup, inside a lane (worst of four)            +2.9    +443.5   +9028.5   +9443.5
hold, inside a lane (worst of four)            +25.8      +8.6     +25.8      +8.6
setup, inside the top                          +21.9    +470.9   +9021.9   +9470.9
hold, inside the top                           +36.5      +9.6     +36.5      +9.6
==========================================  ========  ========  ========  ========

Every group meets setup and hold in both modes at both corners. The worst setup, +2.9 ps at SS,
lies inside lane 0, on ``lane_number[1]`` to ``u_select.select_hit[0]``, and equals the lane alone
at ``lane_index`` 0; lanes 1 to 3 have +28.5, +28.5 and +23.8 ps, as the lane alone at indices 1
to 3 (32 of 32 within 3.0 ps). Against flat_7 (+36.8 ps in every lane) the lane lost 33.9 ps at
index 0 with its spares and the repair that followed (route_lane_8, route_lane_9); the lane's own
sign-off, with ``lane_index`` free and its own extraction, has +14.6 ps (signoff_lane_6). The worst
hold is +8.6 ps at FF on a scan path inside the lanes (flat_7: +9.0 ps).

Parasitics: each session found 1,490 drivers without parasitics, none of them with a load, where
the limit is 50. Seen to fail on a bad input: with the lane SPEF cut to its first ten nets (a copy
of the inputs of route_unit_17 and route_lane_8 in a scratch folder, ``make FLAT_INPUTS=...
FLAT_DIR=...``), the func SS session found 88,536 drivers with a load and no parasitics and
stopped.

Clock arrivals
--------------

====================  ======================  ======================
sinks                 SS                      FF
====================  ======================  ======================
each lane             342.7 to 368.2 ps       192.5 to 210.5 ps
top ``clk``           353.8 to 407.3 ps       184.2 to 215.9 ps
top ``axi_clk``       386.7 to 388.2 ps       194.1 to 195.6 ps
unit                  insertion 407.3 ps,     insertion 215.9 ps,
                      skew 64.6 ps            skew 31.7 ps
====================  ======================  ======================

Each lane has 3,468 sinks, 18 of them spare flops, and the top's ``clk`` 2,352, 18 of them spare
flops. Insertion is under 595 ps and skew under 100 ps at both corners; against flat_7 the
insertion at SS fell from 412.3 ps and the skew from 69.0 ps.
