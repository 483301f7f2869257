Lane route 7
============

The lane rebuilt from synthesis (``make lane-gds lane-views``, ``NUM_CORES=8``) with two changes
against route_lane_5. ``scan_in`` takes its data from 50 ps before the lane's mean clock arrival,
as the register-file inputs and ``rst_n`` do, in both modes. The repair after the clock tree reads
each output delay that names a reference register as sign-off reads it (``flow/port_delay_procs.tcl``):
from the reference's late arrival for setup and its early arrival for hold, where the router's
timer had taken them the other way round. It is the lane's current layout; its final DEF has sha1
``126c6b92a669``, and the run that recorded the sign-off figures rebuilt it byte for byte.

.. image:: route_lane_7.png
   :alt: routed lane

==============================  ================  ================
figure (flow)                   route_lane_5      route_lane_7
==============================  ================  ================
setup WNS at SS                 +11.8 ps          +28.8 ps
hold WNS at FF                  -5.5 ps           +2.8 ps
cells (without taps and fill)   21,914            21,400
cell area (um2)                 3,045.0           3,010.4
hold buffers, share of area     6.2%              5.9%
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The flow's hold at FF no longer reads the outputs against the reference's late arrival, so its
figure now measures what sign-off measures, and repair after global routing removed 403 buffers
where it had removed 36. The hold padding of ``scan_in`` moved into the lane and cost no more than
the outputs' padding saved: 1,870 hold buffers after the clock tree against 1,970 before. The
views session measured the lane's mean register clock arrival at 190.9 ps from its ``clk`` pin at
SS and 107.1 ps at FF. Global routing ends one track over the adjusted capacity on one M4 gcell
edge, near (23, 22) um, where the router reports free tracks (GRT-9010); detailed routing ends
with no marker.
