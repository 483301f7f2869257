Unit route 6
============

This run rebuilds the top from its floorplan with a supply for the rows over the lanes
(``make unit-gds unit``, ``NUM_CORES=8``), on the views of ``route_lane_3``.

Change
------

``flow/vperm/pdn.tcl`` lays M5 stubs in the north strip above each of the lanes' own M5 strap
pairs, where no north pin lies, and a VDD and a VSS strap on M8 along the strip, 0.3 um wide and
0.04 um apart, over the stubs. The stubs join the rows' rails below them and the M8 pair above.

Result
------

Routing ended with no marker. Sign-off ran slack, electrical, clocks and ir on the layout
(``--only ir,slack,electrical,clocks -j 4``, run vperm_u6): slack, electrical and clocks pass, with
+36.4 ps of setup at SS and +8.7 ps of hold at FF. The drop, fed at the bumps, failed::

  FAIL  ir           0 of 2 items passed, 356 s
          fail drop/VDD: 5.716 % (at most 2), 40 mV at load_slew10152 (241.434, 82.62)
          fail drop/VSS: 5.1803 % (at most 2), 36.3 mV at load_slew10186 (241.353, 82.35)

The drop jumps from 8 mV on the rails at y 81.54 um to 30 and 40 mV on those at 82.08 and 82.62,
in the row piece east of bank 3 (x 241.1 to 254.3 um), and falls off towards the lane strip east
of it. Those rails had no M1-to-M2 via at all. The rows added over the lanes abutted the row
pieces of the channels and the top region, so their rails ran on into the neighbours', and
pdngen then gave the merged rails vias only over the added rows: every row piece next to a lane
strip, at y 82.08 um and above, lost its M1-to-M2 vias. This was so from ``route_unit_3`` on.
``flow/vperm/strip_rows.tcl`` now ends each added row four sites short of its neighbours, and each
row piece has its own vias again (checked on a floorplan built interactively in the router).

Grid for the bumps
------------------

To judge the grid apart from this fault, four grids were laid afresh over the routed top of
``route_unit_5`` (the router's pdngen on its final database, with the supply wires removed first)
and ran sign-off's drop check on each (``--only ir -j 3``, runs exp_v0 to exp_v3), fed at the
bumps. The table leaves out the row pieces that lacked vias:

==================================================  ==============  ==============
grid                                                VDD             VSS
==================================================  ==============  ==============
v0: M8 0.576 um every 5.4 um, M9 1.6 um (as built)  19.4 mV, 2.8%   18.7 mV, 2.7%
v1: M8 every 2.7 um                                 13.3 mV, 1.9%   12.1 mV, 1.7%
v2: M9 3.2 um wide                                  16.4 mV, 2.3%   15.3 mV, 2.2%
v3: both                                            11.5 mV, 1.6%   10.2 mV, 1.5%
==================================================  ==============  ==============

The worst point of each is at a transpose-buffer SRAM, where each bank draws 5.5 mW in the power
run from its Liberty view; the specification's budget assumes 1.5 mW per SRAM. The next run
(``route_unit_7``) takes v3, with M8 0.48 um wide so that the strip's own pair may stand 0.04 um
from the pattern.
