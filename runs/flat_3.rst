Flat timing 3
=============

The method of flat_1 (``make flat-inputs flat-timing``, one session a mode and corner, each level's
own SPEF, the lane's read for each instance with ``-path``), on route_unit_11 and route_lane_4 (top
DEF sha1 ``1351bbb543ef``, lane ``56f794fafa24``). Since flat_2 each output delay is set from its
reference register as sign-off's timer reads it (port_budgets_2), and the sessions also time the
lane alone at each ``lane_index`` (lane_placements_1). 23 drivers are left without parasitics,
unloaded outputs of full adders in the top, under the limit of 50.

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                              +11.8     +215.4    +6439.4   +6700.7
hold, overall                               +8.2      +9.1      +8.2      +9.1
setup, spill links (worst)                  +274.2    +582.7    +9274.2   +9583.0
hold, spill links (worst)                   +201.3    +100.1    +201.3    +100.1
setup, top to lanes                         +379.9    +693.0    +9379.9   +9693.0
hold, top to lanes                          +201.0    +71.7     +201.0    +71.7
setup, lanes to top                         +285.2    +596.9    +9299.3   +9604.0
hold, lanes to top                          +83.4     +48.4     +83.4     +48.4
setup, inside a lane (worst of four)        +23.6     +440.6    +9039.3   +9440.6
hold, inside a lane (worst of four)         +25.3     +9.1      +25.3     +9.1
setup, inside the top                       +48.6     +481.3    +9048.6   +9481.3
hold, inside the top                        +35.5     +11.4     +35.5     +11.4
==========================================  ========  ========  ========  ========

Every group meets setup and hold in both modes at both corners. The worst setup, +11.8 ps at SS,
runs from the port ``uop_valid`` to ``u_issue.tag_count[4]``, and the worst hold at SS, +8.2 ps,
from ``uop_valid`` to ``u_counters.uops[17]``, both with the unit's own port budgets. Inside the
lanes the worst setup is +23.6 ps in lane 0 and +39.3 ps in lanes 1 to 3, each within 0.8 ps of the
lane alone at its ``lane_index``.

Clock arrivals
--------------

====================  ======================  ======================
sinks                 SS                      FF
====================  ======================  ======================
each lane             345.9 to 381.2 ps       195.8 to 218.9 ps
top ``clk``           362.6 to 410.0 ps       181.8 to 214.3 ps
top ``axi_clk``       382.1 to 383.2 ps       188.3 to 189.9 ps
unit                  insertion 410.0 ps,     insertion 218.9 ps,
                      skew 64.1 ps            skew 37.1 ps
====================  ======================  ======================

Insertion stays under 595 ps and skew under 100 ps, but both grew from flat_2 (368.3 ps and 42.8 ps
at SS): the own branch was padded 20.8 ps past the lanes' mean (route_unit_11), and the latest top
sinks reach 410.0 ps.
