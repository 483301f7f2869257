Flat timing 7
=============

The method of flat_3 on route_unit_15 and route_lane_7 (top DEF sha1 ``43c7592b2c74``, lane
``126c6b92a669``), the current layouts, as ``make signoff`` ran it after signoff_unit_6. The
output delays that name a reference register are read through ``flow/port_delay_procs.tcl``,
which now holds the proc that flat_3 to flat_4 kept in the script itself.

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                                 +36.8    +229.1   +6385.0   +6680.1
hold, overall                                  +22.4      +9.0     +22.4      +9.0
setup, spill links (worst)                    +256.5    +581.0   +9256.5   +9581.3
hold, spill links (worst)                     +208.0    +100.2    +208.0    +100.2
setup, top to lanes                           +388.1    +690.7   +9388.1   +9690.7
hold, top to lanes                            +180.1     +65.0    +180.1     +65.0
setup, lanes to top                           +266.1    +594.0   +9278.3   +9600.5
hold, lanes to top                            +135.3     +69.9    +135.3     +69.9
setup, inside a lane (worst of four)           +36.8    +446.5   +9036.8   +9446.5
hold, inside a lane (worst of four)            +23.9      +9.0     +23.9      +9.0
setup, inside the top                          +46.5    +477.1   +9046.5   +9477.1
hold, inside the top                           +37.0      +9.8     +37.0      +9.8
==========================================  ========  ========  ========  ========

Every group meets setup and hold in both modes at both corners. The worst setup, +36.8 ps at SS,
lies inside each of the four lanes, on ``u_select.command_op[1]`` to ``u_select.early_prefix[157]``,
equal to the lane alone at each ``lane_index`` (32 of 32 within 0.0 ps). Lane 0 no longer differs
from the others: flat_4 had +13.9 ps there against +25.3 ps in lanes 1 to 3. The hold from the lanes
to the top at SS rose from +102.9 to +135.3 ps with the top's hold repair at SS. The worst hold is
+9.0 ps at FF on a scan path inside the lanes.

Clock arrivals
--------------

====================  ======================  ======================
sinks                 SS                      FF
====================  ======================  ======================
each lane             343.3 to 364.7 ps       195.0 to 209.0 ps
top ``clk``           353.6 to 412.3 ps       185.7 to 218.8 ps
top ``axi_clk``       380.6 to 381.9 ps       191.4 to 193.0 ps
unit                  insertion 412.3 ps,     insertion 218.8 ps,
                      skew 69.0 ps            skew 33.1 ps
====================  ======================  ======================

Insertion is under 595 ps and skew under 100 ps at both corners. The latest sinks at SS are the
clock pins of transpose banks 0 to 2 (410.5 to 412.3 ps; bank 3 at 399.5 to 400.2 ps), whose
buffers hang below a leaf of the top's tree; its latest register clocks at 381.9 ps. Against flat_4
the insertion grew from 387.5 ps and the skew from 42.2 ps, as the top's own sinks now end 12.8 ps
after the lanes' at SS (route_unit_15) instead of 2.8 ps.
