Route lane 15
=============

The lane of release 1.7, routed at 909 ps by ``make lane-gds lane-views NUM_CORES=8`` from the RTL
with the read engine's deferred retry (every 64th refusal of a lane returns its word to the
pending words). The settings are those of route_lane_14. Its final DEF has sha1
``d71e1654d68a``.

====================================  ===============  ===============
figure                                route_lane_14    route_lane_15
====================================  ===============  ===============
flow's func setup at SS, placements   +17.0 ps         +17.7 ps
flow's func hold at FF, placements    +4.0 ps          +6.6 ps
cells as placed (spares apart)        21,383           21,560
hold buffers, share of cell area      4.0%             4.0%
single-end hold pads                  none             none
SLVT share of cells                   10.8%            11.0%
lane's mean clock arrival, SS and FF  167.6, 97.7 ps   213.0, 118.9 ps
router marks                          0                0
====================================  ===============  ===============

The change adds a 6-bit refusal count, a decode of the deferred word into the pending bits and
one gate on the retry's select. The lane as placed holds 177 more cells than route_lane_14. The
global router's last pass left 2 tracks over the adjusted capacity on 2 gcell edges (GRT-9010),
which detailed routing cleared. The lane's registers now reach their mean clock arrival 45 ps
later at SS than in route_lane_14; the budget views and the top's clock balance take it from
the views of this layout. The lane's sign-off is signoff_lane_10.
