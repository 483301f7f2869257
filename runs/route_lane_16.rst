Route lane 16
=============

The lane of release 1.8, routed at 909 ps by ``make lane-gds lane-views NUM_CORES=8`` from the RTL
whose read engine asks again for a refused word in flight (read_turns_2). Its final DEF has sha1
``2e9fdcc7fcdf``; two rebuilds, after flow changes that leave the lane's steps as they were, gave
the same sha1.

Runs
----

Each run rebuilt the lane from the changed stage. Figures are the flow's own, with each
placement's ``lane_index`` held; cells are counted as placed, spares apart.

=====================================================  ==========  ========  =======  ============
run                                                    func setup  func      cells    final DEF
                                                       at SS       hold at
                                                                   FF
=====================================================  ==========  ========  =======  ============
new RTL, route_lane_15's settings                      +11.4 ps    +4.3 ps   21,388   c488849ab1fd
outputs padded for 10 ps more hold                     +10.8 ps    +9.1 ps   21,410   not kept
(``OUTPUT_HOLD_EXTRA``)
and single-end pads under 15 ps (``HOLD_PAD_FLOOR``)   +10.3 ps    +6.1 ps   21,546   2e9fdcc7fcdf
and scan hops across long clock nets padded to 20 ps   +12.1 ps    +4.2 ps   21,699   0685b6105b33
(not kept)
=====================================================  ==========  ========  =======  ============

On the first run sign-off read +14.0 ps of setup and +6.6 ps of hold at FF, the worst hold on
``spill_outer_tx_mask[16]`` against its least output delay of -40 ps, and 52 of the lane's outputs
kept under 15 ps of hold at FF. The wide lane's outputs of the same netlist kept 4.0 ps, and in
release 1.7 lane 2's status outputs of the wide-pitch product missed their least delay by 10 ps in
flat timing. The outputs' least delays are therefore lowered by 10 ps for one more hold repair at
the global-route stage and set back after it. The single-end pads at 15 ps then took 144 register
inputs, most of them scan inputs of the lane's own chains; the same step now also looks at SS.

The fourth run padded 153 more scan inputs whose two registers take their clock through
different clock nets longer than 50 um (pin spans), for the crosstalk bound's hop of
``u_write.rf_wr_data[5]`` to ``u_read.data[59]``/SI (+10.4 ps of hold in flat timing, -4.1 ps
under the bound; xtalk_bound_5). Global routing had estimated that hop over 20 ps, so it was not
among them and the bound's hold stayed at -4.6 ps. The step was dropped from the lane.

Final layout
------------

====================================  ===============  ===============
figure                                route_lane_15    route_lane_16
====================================  ===============  ===============
flow's func setup at SS, placements   +17.7 ps         +10.3 ps
flow's func hold at FF, placements    +6.6 ps          +6.1 ps
cells as placed (spares apart)        21,560           21,546
hold buffers, share of cell area      4.0%             4.2%
single-end hold pads                  none             144 (10.5 um2)
SLVT share of cells                   11.0%            11.7%
lane's mean clock arrival, SS and FF  213.0, 118.9 ps  184.6, 103.8 ps
router marks                          0                0
====================================  ===============  ===============

The worst setup paths are the reset into the commit counter and the read engine's request
register, as before. The refusal count and its decode are gone and the repeat adds four flops,
two 6-bit compares and a four-way select, so the lane holds 14 fewer cells than route_lane_15 with
the 144 pads counted. The global router's last pass left 3 tracks over the adjusted capacity on
3 gcell edges, which detailed routing cleared. The lane's sign-off is signoff_lane_11.
