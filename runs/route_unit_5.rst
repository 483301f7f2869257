Unit route 5
============

This run rebuilds the top from its floorplan, on the views of ``route_lane_3`` (the lane with
its finer M5 over the SRAMs) and with the middle gap between transpose-buffer banks 1 and 2
widened to 12 um (``make lane-gds lane-views``, then ``make unit-gds unit``, ``NUM_CORES=8``).

Routing
-------

Global routing ended with 677 tracks over the adjusted capacity on 593 gcell edges, all with
free tracks (1,944 in ``route_unit_3``), and detailed routing with no marker. The flow's report
gives +32.2 ps of setup at SS (on ``scan_en``, which sign-off holds by case analysis) and +10.3 ps
of hold at FF.

Clock taps
----------

The balance, now read from a global route, pads the own branch to within 17 ps of the lanes'
sinks at SS, against 44 ps before:

==========================  ================  ================
sinks at SS (tap report)    route_unit_3      route_unit_5
==========================  ================  ================
lane taps                   134.6-135.5 ps    140.7-141.4 ps
lane sinks                  340.0-341.4 ps    331.3-332.4 ps
own ``clk`` sinks, mean     384.3 ps          349.1 ps
own ``clk``, min to max     371.5-421.7 ps    325.8-365.3 ps
``axi_clk`` sinks, mean     407.8 ps          365.9 ps
==========================  ================  ================

At FF the lane sinks read 188.0 to 188.8 ps, the own ``clk`` sinks 179.5 ps on average and the
``axi_clk`` sinks 181.1 ps. The lane's own insertion is 191 ps at SS on the new lane, against
205 ps on ``route_lane_2``.

Drop, fed at the bumps
----------------------

A first run of the top's drop check, fed at the bump map of the specification (Floorplan and
sizes) on ``route_unit_3``, read 12.1% on VDD and 12.8% on VSS, at the port buffers in the rows
over the lanes: those rows' rails were fed only from the columns at their ends, 78 um apart.
``flow/vperm/pdn.tcl`` now lays M5 stubs above each of the lanes' own M5 strap pairs in the
strip, where no north pin lies, and an M8 pair along the strip (``route_unit_6``).
