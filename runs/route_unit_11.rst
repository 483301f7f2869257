Unit route 11
=============

The top rebuilt from synthesis on the views of route_lane_4 (``make unit-gds``, ``NUM_CORES=8``).
Against route_unit_10 it reads the lane's budget views (port_budgets_2), repairs setup and hold
after the tree on a global route (``REPAIR_ON_GLOBAL_ROUTE``), leaves out the stock design repair
on the global routes, and keeps no reserve on M6, a tenth on M7 and a fifth on M4 at global
routing (``flow/vperm/global_route.tcl``). Its final DEF has sha1 ``1351bbb543ef``.

.. image:: route_unit_11.png
   :alt: routed unit

==============================  ================  ================
figure                          route_unit_10     route_unit_11
==============================  ================  ================
cells (without taps and fill)   22,701            17,383
cell area (um2)                 2,716.4           2,276.7
hold buffers                    2,177             1,554
repair buffers                  10,130            5,344
global-route overflow           1,281 tracks      1 track
router markers                  0                 0
==============================  ================  ================

The flow's own slack now reads the lane's budget views at the lane pins, so its setup WNS at SS
(-37.3 ps, on ``rf_wr_data`` outputs) and hold WNS at FF (-4.8 ps) measure the budgets, with the
router's reading of output delays, and not the layout's timing. Sign-off and the flat timing read
the lanes' own views and netlists (flat_3).

Overflow
--------

In route_unit_10, global routing ended 1,281 tracks over capacity on 1,061 gcell edges, all on
horizontal layers and almost all on M6. The edges lay over banks 1 and 2, which the wires of banks
0 and 3 and the buses to the lanes cross on M6 alone, in the north strip where the port buffers'
rows meet the banks, and over lanes 1 and 2 at the columns of via stacks where the window buses
come down to the lanes' pins. About 7,000 buffers of the design repair on the global routes sat on
those nets. Leaving that repair out took the overflow to 187 tracks, all over banks 1 and 2. With
no reserve on M6, which at the top carries only long wires above macros and channels, one track on
one edge remained, in the north strip above bank 1, and a fifth on M4 cleared it in a standalone
global route of the same clock-tree database, but not in the flow's, whose repairs end one track
over on one edge.

Clock taps
----------

==========================  ================  ================
point                       SS                FF
==========================  ================  ================
lane taps (spread)          147.4-148.0 ps    88.4-88.8 ps
lane sinks (mean)           351.8-352.9 ps    201.9-202.5 ps
own ``clk`` sinks, mean     373.6 ps          191.4 ps
own ``clk``, min to max     362.6-392.9 ps    181.8-207.0 ps
``axi_clk`` sinks, mean     382.8 ps          189.3 ps
==========================  ================  ================

The lane sinks now count from the lanes' measured mean arrival. The balance padded the own branch
to 20.8 ps after the lanes' mean at SS, one buffer past its target (11.1 ps before it at FF).
``axi_clk`` lands 9.2 ps after the own ``clk`` sinks at SS and 2.1 ps before them at FF.
