Flat timing 4
=============

The method of flat_3 on route_unit_12 and route_lane_5 (top DEF sha1 ``7e595dff19f8``, lane
``3fbf8a86e2d2``), the current layouts. 23 drivers are left without parasitics, unloaded outputs of
full adders in the top, under the limit of 50.

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                                 +13.4    +217.9   +6364.1   +6672.4
hold, overall                                  +30.2      +9.1     +30.2      +9.1
setup, spill links (worst)                    +285.3    +598.8   +9285.8   +9598.8
hold, spill links (worst)                     +206.2     +96.1    +206.2     +96.1
setup, top to lanes                           +402.5    +693.0   +9402.5   +9693.0
hold, top to lanes                            +181.3     +62.3    +181.3     +62.3
setup, lanes to top                           +255.7    +573.1   +9267.9   +9579.9
hold, lanes to top                            +102.9     +64.4    +102.9     +64.4
setup, inside a lane (worst of four)           +13.9    +444.1   +9025.3   +9444.1
hold, inside a lane (worst of four)            +30.2      +9.1     +30.2      +9.1
setup, inside the top                          +33.9    +475.2   +9033.9   +9475.2
hold, inside the top                           +35.0     +10.5     +35.0     +10.5
==========================================  ========  ========  ========  ========

Every group meets setup and hold in both modes at both corners. The worst setup, +13.4 ps at SS,
runs from the port ``uop_valid`` to ``u_issue.tag_count[4]``. Inside the lanes the worst setup is
+13.9 ps in lane 0 and +25.3 ps in lanes 1 to 3, equal to the lane alone at each ``lane_index``
(lane_placements_1), and the worst hold +9.1 ps at FF on a scan path.

Clock arrivals
--------------

====================  ======================  ======================
sinks                 SS                      FF
====================  ======================  ======================
each lane             345.2 to 367.8 ps       195.7 to 210.8 ps
top ``clk``           351.3 to 387.5 ps       176.6 to 204.0 ps
top ``axi_clk``       359.6 to 361.7 ps       176.8 to 179.6 ps
unit                  insertion 387.5 ps,     insertion 210.8 ps,
                      skew 42.2 ps            skew 34.2 ps
====================  ======================  ======================

Insertion is under 595 ps and skew under 100 ps at both corners.
