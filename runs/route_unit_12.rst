Unit route 12
=============

The top of route_unit_11 rebuilt from synthesis on the views of route_lane_5 (``make unit-gds``,
``NUM_CORES=8``). It is the top's current layout; its final DEF has sha1 ``7e595dff19f8``.

.. image:: route_unit_12.png
   :alt: routed unit

.. image:: unit_gds_12.png
   :alt: merged GDS of the unit, M2 to M4, lanes 0 to 3 and the transpose banks

The second picture is the merged GDS (``scripts/gds_picture.py``, ``make unit-picture``, which rebuilt it byte for byte) with M2, M3 and M4 alone, so that
the four lanes' wiring shows, with their SRAMs in black on their north edge and the four
transpose banks in the top region.

==============================  ================  ================  ================
figure                          route_unit_10     route_unit_11     route_unit_12
==============================  ================  ================  ================
cells (without taps and fill)   22,701            17,383            16,959
cell area (um2)                 2,716.4           2,276.7           2,328.5
hold buffers                    2,177             1,554             1,578
hold buffers, share of area     6.5%              5.6%              5.4%
repair buffers                  10,130            5,344             4,863
global-route overflow           1,281 tracks      1 track           1 track
router markers                  0                 0                 0
==============================  ================  ================  ================

The causes of the overflow and of the added cells are in route_unit_11 and top_cells_2. Of the
1,578 hold buffers, 925 sit inside the top (mostly at the transpose banks' write pins), 243 on scan
paths, 192 between the unit's ports and the top's registers, 143 between the top and the lanes and
54 between the lanes and the top. Of the 4,834 repeaters that timing repair placed, 1,723 sit on
the window buses and 800 on the source and status buses.

Clock taps
----------

==========================  ================  ================
point                       SS                FF
==========================  ================  ================
lane taps (spread)          139.4-141.2 ps    81.8-83.3 ps
lane sinks (mean)           353.2-357.1 ps    201.4-204.0 ps
own ``clk`` sinks, mean     357.6 ps          184.0 ps
own ``clk``, min to max     351.3-367.7 ps    176.6-192.4 ps
``axi_clk`` sinks, mean     360.4 ps          177.9 ps
==========================  ================  ================

The lane taps spread 1.8 ps at SS and 1.5 ps at FF. The own sinks land 2.8 ps after the lanes'
mean at SS, where the balance is made, and 18.5 ps before it at FF. ``axi_clk`` lands 2.8 ps after
the own ``clk`` sinks at SS and 6.1 ps before them at FF.
