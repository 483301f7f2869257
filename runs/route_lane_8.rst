Lane route 8
============

The lane rebuilt from placement (``make lane-gds lane-views``, ``NUM_CORES=8``) with the spare
groups in: nine groups of 35 spares and 5 tie cells on a three by three grid over the core, placed
after global placement (``flow/spares.tcl``). The north middle site falls between the two SRAMs
and moves to the nearest row piece beside them, so group g08 stands 10.5 um east of g07. Its 18
spare flops join the 16 chains, which now hold at most 217 flops. Its final DEF had sha1
``3c790f52d1d1``; route_lane_9 replaces it.

.. image:: route_lane_8.png
   :alt: routed lane with its nine spare groups

==============================  ================  ================
figure (flow)                   route_lane_7      route_lane_8
==============================  ================  ================
setup WNS at SS                 +28.8 ps          +12.9 ps
hold WNS at FF                  +2.8 ps           +6.8 ps
cells (without taps and fill)   21,400            22,199 and 360 spares
cell area (um2)                 3,010.4           3,059.4 and 39.9 of spares
hold buffers                    2,196             2,318
repair buffers                  824               1,503
hold buffers, share of area     5.9%              6.2%
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The groups take 1.3% of the core's cell area in blocks of about 4.4 by 1.1 um, fixed before
detailed placement. Repair after the clock tree added 679 more buffers than in route_lane_7 and
ended 15.9 ps lower at SS; the placement itself ended at +46.1 ps (place_lane_4: +59.8). Every
placed cell lies within 16.1 um of a group and every spare passes the integrity check
(``scripts/spares.py``). The views session measured the lane's mean register clock arrival at
189.1 ps at SS and 106.7 ps at FF.
