Unit route 15
=============

The top rebuilt from synthesis on the views of route_lane_7 (``make unit-gds``, ``NUM_CORES=8``),
with three changes against route_unit_12:

- The flow repairs at a third corner, slowhold: the slow cells with a budget view of the lane
  that holds each input from its least delay and gives each output its least time at SS
  (``scripts/budget_views.py``), so that hold repair keeps to the lane's budgets at SS as well.
- The repair after the clock tree reads each output delay that names a reference register as
  sign-off reads it (``flow/port_delay_procs.tcl``), so that the unit's outputs are not padded at
  SS as in budget_trials_1.
- The clock balance sizes each padded branch buffer to the master that brings its sinks closest to
  the target.

It is the top's current layout; its final DEF has sha1 ``43c7592b2c74``, and the run that recorded
the sign-off figures rebuilt it byte for byte.

.. image:: route_unit_15.png
   :alt: routed unit

.. image:: unit_gds_15.png
   :alt: merged GDS of the unit, M2 to M4, lanes 0 to 3 and the transpose banks

==============================  ================  ================
figure                          route_unit_12     route_unit_15
==============================  ================  ================
cells (without taps and fill)   16,959            17,704
cell area (um2)                 2,328.5           2,388.5
hold buffers                    1,578             2,145
hold buffers, share of area     5.4%              7.4%
repair buffers                  4,863             5,026
global-route overflow           1 track           1 track
router markers                  0                 0
==============================  ================  ================

The flow's own figures read the lane's budget views: setup WNS at SS -20.6 ps (-66.3 in
route_unit_12), hold WNS at FF +6.7 ps and at slowhold +18.0 ps. The hold repair at SS put 280
buffers on the source slices into ``u_tbuf.source``, 30 on the staging status into
``u_load.staged_word_q`` and 127 on the spill links between lanes, 437 in all against 54 on
paths from the lanes in route_unit_12; the scan inputs of the lanes lost their 66 (top_cells_4).
Global routing ends one track over the adjusted capacity on one M4 gcell edge, near (164, 65) um,
where the router reports free tracks (GRT-9010).

Clock taps
----------

==========================  ================  ================
point                       SS                FF
==========================  ================  ================
lane taps (spread)          139.3-140.9 ps    81.3-82.6 ps
lane sinks (mean)           352.0-354.6 ps    200.6-202.4 ps
own ``clk`` sinks, mean     366.2 ps          192.6 ps
own ``clk``, min to max     353.6-381.9 ps    185.7-203.1 ps
``axi_clk`` sinks, mean     381.3 ps          192.2 ps
==========================  ================  ================

The balance left the own branch 2.4 ps and the gated branch 1.1 ps from their target at the
global-route estimates (7.9 and 7.5 ps before sizing). Routing then took the lanes' sinks 17.8 ps
earlier and the own sinks 5 to 9 ps earlier, so the own sinks land 12.8 ps after the lanes' mean
at SS and 9.0 ps before it at FF, where route_unit_12 had +2.8 and -18.5 ps. ``axi_clk``, padded
without sizing, lands 15.1 ps after the own ``clk`` sinks at SS and 0.4 ps before them at FF.
