Unit route 10
=============

This run rebuilds the top from its floorplan with M8 every 2.0 um for each net, 0.48 um wide
(``make unit-gds unit``, ``NUM_CORES=8``), on the views of ``route_lane_3``. It is the top's
current layout. A build of commit ``c761ccc`` in a fresh clone, with an empty build folder, gave
the same final DEF of both levels, byte for byte (sha1 ``0b52dc252739`` for the top and
``b16394cd0c78`` for the lane), in 6 minutes from synthesis. The same clone, brought to commit ``ab72d48`` (comments changed in
the top's grid script), rebuilt the top from its floorplan in 4 min 21 s to the same DEF again.

.. image:: route_unit_10.png
   :alt: routed unit

Global routing ended with 1,281 tracks over the adjusted capacity on 1,061 gcell edges, all with
free tracks, and detailed routing with no marker; the whole rebuild took 3 min 28 s. The tree
stage inserted 2,033 hold buffers and global routing 148 more.

==============================  ================  ================
figure (flow)                   route_unit_8      route_unit_10
==============================  ================  ================
setup WNS at SS                 +18.3 ps          +19.8 ps
hold WNS at FF                  +11.6 ps          +9.6 ps
cells (without taps and fill)   25,084            22,701
cell area (um2)                 2,871.8           2,716.4
router markers                  0                 0
==============================  ================  ================

The flow's worst setup is on ``scan_en``, which sign-off holds by case analysis.

Clock taps
----------

The balance padded the own branch with 4 buffers, the gated branch with 2 and ``axi_clk`` with 11.
The tap report, read on the extracted final layout one corner at a time:

==========================  ================  ================
point                       SS                FF
==========================  ================  ================
lane taps (spread)          142.8-143.4 ps    83.7-84.3 ps
lane sinks                  333.4-334.1 ps    188.8-189.4 ps
own ``clk`` sinks, mean     335.8 ps          171.4 ps
own ``clk``, min to max     325.5-351.1 ps    166.0-180.1 ps
``axi_clk`` sinks, mean     348.5 ps          173.8 ps
==========================  ================  ================

The own sinks land 1.8 ps after the lanes' at SS, where the balance is made, and 17.9 ps before
them at FF. The ``axi_clk`` sinks are 12.7 ps after the own ``clk`` sinks at SS and 2.4 ps at FF.
