Unit route 2
============

This run rebuilds the top ``vperm`` from its floorplan to the GDS, after the sign-off of
``route_unit_1`` failed on the supply grid (static drop and two rules of the DRC deck) and on
port buffers. The lane's results were passed to make as old files, with the same command as in
``route_unit_1``. The grid change went through and the port buffers did not, so this layout still
has none.

Supply grid
-----------

The drop was worst at the transpose-buffer SRAMs in the top region. Their M4 pins reach the grid
only where an M5 strap crosses them, and the M5 straps there stood 5.4 um apart, each joined to
M8 only where an M8 strap crossed it every 10.8 um. The same M5 to M8 stacks broke the deck,
because pdngen draws their M6 and M7 pads as tall as the M8 strap over them, and the M8 straps
were 1.6 um wide, against 0.64 um for the height of M6.

``flow/vperm/pdn.tcl`` now lays the grid as follows:

==============================  ======================  ======================
layer                           route_unit_1            route_unit_2
==============================  ======================  ======================
M5, between lanes 1 and 2       0.12 um every 5.4 um    0.12 um every 2.7 um
M5, other channels and strips   0.12 um every 5.4 um    0.12 um every 5.4 um
M8                              1.6 um every 10.8 um    0.576 um every 5.4 um
M9                              1.6 um every 21.6 um    1.6 um every 10.8 um
==============================  ======================  ======================

Each pitch holds one VDD and one VSS strap. Only the column between lanes 1 and 2, which holds
the top region and its two channels, gets the finer M5, so the other channels keep their
routing tracks.

Before the rebuild, grids were compared by laying them afresh over the routed layout of
``route_unit_1`` and running sign-off's static analysis on it, with its resistances and
instance power (the old grid gave the same 2.94% there):

==================================================  ==========  ==========
grid                                                VDD         VSS
==================================================  ==========  ==========
narrow M8 every 5.4 um, M5 and M9 as before         3.21%       3.16%
narrow M8 every 10.8 um, finer M5 and M9            2.34%       1.86%
narrow M8 every 5.4 um, finer M5 in every column    1.64%       1.67%
as above, and M9 every 10.8 um                      1.50%       1.21%
narrow M8 every 5.4 um, finer M5 and M9 (chosen)    1.50%       1.21%
==================================================  ==========  ==========

No M6 pad in these grids is taller than 0.64 um, against 1,142 on VDD alone in the old grid.

Port buffers
------------

The first build of this run also cleared ``DONT_BUFFER_PORTS``. The placer then put 405 input
and 475 output buffers on the ports, but the north strip has no rows over the lanes (only the
channels and the top region have rows there), so the 624 buffers on the ``rf_`` nets were all
placed more than 10 um from their pins, most of them in the top 12 um of the die, on the rows
of the channels and the top region. Global routing then stopped after repair::

  [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 151% near (208.6, 54.7) um.
  [WARNING GRT-1285] 1162 nets must cross the edge of the area from (193.2, 55.3) to (201.2, 83.4) um
  [ERROR GRT-0232] Routing congestion too high.

The setting was put back and the top was built again with only the grid change. Global
routing then ended with 1,136 tracks of overflow, against 1,296 in ``route_unit_1``, so the
congestion came from the buffers and not from the grid. The buffers need rows in the north strip
over the lanes (or buffers placed by script on the rows that exist), which is left to the next run.

Results
-------

Detailed routing ended clean::

  [INFO GRT-9038] Overflow: 1136 tracks on 975 gcell edges, 0 edges short of tracks.
  [INFO RSZ-0038] Inserted 5678 buffers in 5369 nets.
  [INFO RSZ-0032] Inserted 443 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

==========================  ================  ================
figure                      route_unit_1      route_unit_2
==========================  ================  ================
setup WNS at SS             +21.6 ps          +22.1 ps
setup WNS at FF             +215.0 ps         +224.1 ps
hold WNS at SS              +25.0 ps          +19.5 ps
hold WNS at FF              +11.2 ps          +11.1 ps
TNS                         0                 0
cells (without taps)        20,992            21,005
cell area (um2)             2,697.3           2,648.5
global route overflow       1,296             1,136
router markers              0                 0
==========================  ================  ================

The clock taps at the lanes' ``clk`` pins are 135.8 to 136.7 ps at SS and 79.4 to 80.2 ps at FF,
as before.

Sign-off
--------

Sign-off ran the checks that this change can move (``signoff run signoff/vperm.toml --only
electrical,ir,drc,slack,routing,lvs -j 5 --out build/signoff/vperm_fix``), with five jobs so that
a sixth thread was left for a separate DRC run on a clip of the top region (that run stopped
with an error in the deck and is not counted). Its lines are in
``signoff_unit_2.txt``. Slack, routing and LVS pass, and the drop is now under the top's share::

  drop/VDD 1.57 % (11.0 mV)
  drop/VSS 1.86 % (13.0 mV)

==============================  ================  ================
figure                          route_unit_1      route_unit_2
==============================  ================  ================
drop on VDD                     2.94%             1.57%
drop on VSS                     2.69%             1.86%
ports without a buffer          42                43
setup slack at SS               +27.3 ps          +32.9 ps
hold slack at SS                +24.0 ps          +23.2 ps
setup slack at TT               +160.9 ps         +168.0 ps
hold slack at TT                +16.1 ps          +16.5 ps
setup slack at FF               +220.7 ps         +227.2 ps
hold slack at FF                +10.8 ps          +10.4 ps
``M6.W.2``, raw deck reports    324 (78 windows)  0 (39 windows)
``V7.M7.EN.1``, same            48 (78 windows)   0 (39 windows)
==============================  ================  ================

The ``ir`` check failed only on its two rows in ``signoff/pending``, which were removed. The
``port_buffers`` row stays with the new count.

The ``drc`` check had not finished when this record was written, since the deck takes about an
hour on the 78 windows at five jobs. Sign-off draws its windows by wire density, so they are not
the same squares as in ``route_unit_1``, and the figures above are the raw deck reports, window
margins included. In the 39 windows done, the reports hold no marker of either rule at all. The
rows of ``M6.W.2`` and ``V7.M7.EN.1`` stay in ``signoff/pending`` until a whole ``drc`` run
confirms that. The other checks (``structure``, ``equiv``, ``gatesim``, ``mutants``,
``levels`` and the rest) were not run on this layout, and ``record`` still has no row for the top.
