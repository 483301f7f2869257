Lane route 5
============

The lane of route_lane_4 with every output held 40 ps past its mean clock arrival instead of 70 ps
(port_budgets_3), rebuilt from synthesis (``make lane-gds lane-views``, ``NUM_CORES=8``). It is the
lane's current layout; its final DEF has sha1 ``3fbf8a86e2d2``, and a fresh clone rebuilt the same
settings byte for byte before the change of the outputs (route_lane_4).

.. image:: route_lane_5.png
   :alt: routed lane

==============================  ================  ================  ================
figure (flow)                   route_lane_3      route_lane_4      route_lane_5
==============================  ================  ================  ================
setup WNS at SS                 +20.0 ps          +3.2 ps           +11.8 ps
hold WNS at FF                  +3.9 ps           -8.2 ps           -5.5 ps
cells (without taps and fill)   21,095            22,690            21,914
cell area (um2)                 2,988.4           3,122.8           3,045.0
hold buffers, share of area     4.4%              9.0%              6.2%
global-route overflow           12 tracks         2 tracks          1 track
router markers                  0                 0                 0
==============================  ================  ================  ================

The flow's worst hold at FF lies on outputs, which the router's timer counts from the reference
register's late arrival (sign-off's timer takes the early one), and its worst setup on ``scan_en``
and ``test_mode``, which it keeps free. The views session measured the lane's mean register clock
arrival at 190.9 ps from its ``clk`` pin at SS and 107.0 ps at FF. Global routing ends one track
over capacity on one gcell edge, at the strap column where route_lane_3 had twelve.
