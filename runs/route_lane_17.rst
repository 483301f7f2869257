Route lane 17
=============

The lane of release 1.9, routed at 909 ps by ``make lane-gds lane-views NUM_CORES=8`` from the same
RTL as route_lane_16. Its final DEF has sha1 ``448117f87b07``; three rebuilds, after flow changes
that leave the lane's steps as they were, gave the same sha1.

Cause
-----

The crosstalk bound of release 1.8 failed hold at FF by 4.1 ps on the scan hop from
``u_write.rf_wr_data[5]`` to ``u_read.data[59]``/SI inside each lane (xtalk_bound_5). The hop's own
net (``_01338_``, three pins) spans 29 um but is routed in 90 um (110 um at global route), with no
padding, so the bound drops its couplings at FF as it does those of the two long clock nets
(``clknet_2_1__f_clk`` and ``clknet_leaf_0_clk``) through which its registers take their clock.
Global routing had estimated the hop at +24.2 ps of hold at FF, the routed wires gave +12.9 ps
(lane alone): the estimate put 28.3 ps on the hop's wire against 18.9 ps routed. route_lane_16's
padding of such hops to 20 ps therefore did not reach it.

Run
---

A scan input under 35 ps of hold at FF whose two registers differ in the clock nets over 50 um on
their clock paths and whose own net the global route takes over 50 um now gets BUFx2 cells of its
own (``SCAN_HOP_HOLD_FLOOR``, ``SCAN_HOP_CLOCK_NET_UM``, ``SCAN_HOP_NET_UM``). Four hops a lane were
padded, at their estimates of 23.6 ps (``u_read.data[59]``), 27.3 ps
(``u_staging.g_index[0].value[33]``), 27.4 ps (``u_result.g_buffer[1].data[46]``) and 32.8 ps
(``u_read.data[60]``). The bound's hold passes again (xtalk_bound_6).

Final layout
------------

====================================  ===============  ===============
figure                                route_lane_16    route_lane_17
====================================  ===============  ===============
flow's func setup at SS, placements   +10.3 ps         +11.9 ps
flow's func hold at FF, placements    +6.1 ps          +8.1 ps
cells as placed (spares apart)        21,546           21,550
hold buffers, share of cell area      4.2%             4.3%
single-end hold pads                  144 (10.5 um2)   148 (10.8 um2)
SLVT share of cells                   11.7%            11.7%
lane's mean clock arrival, SS and FF  184.6, 103.8 ps  184.9, 104.0 ps
router marks                          0                0
====================================  ===============  ===============

The global router's last pass left 2 tracks over the adjusted capacity on 2 gcell edges, which
detailed routing cleared. The lane's sign-off is signoff_lane_12.
