Unit route 3
============

This run rebuilds the top ``vperm`` from its floorplan to the GDS with a buffer at every port, on
the lane views of ``route_lane_2`` (``make unit-grt`` and then ``make unit-gds unit``, with the
lane's results passed to make as old files, ``NUM_CORES=8``).

Rows over the lanes
-------------------

The row cutting around the lanes removed every row piece over a lane's width, also the three rows
above the lane's 0.54 um halo, so the north ports had no row within 70 um. A floorplan hook
(``flow/vperm/strip_rows.tcl``) now adds back, over each lane, every row that lies wholly between
the halo and the core's top edge, from the row piece west of the lane to the one east of it, with
taps every 20 um and at both ends::

  [INFO FLW-0853] Added 12 rows and 64 taps in the north strip over the lanes.

``DONT_BUFFER_PORTS`` is now 0, and the flow buffered every port::

  [INFO RSZ-0027] Inserted 405 BUFx3_ASAP7_75t_SL input buffers.
  [INFO RSZ-0028] Inserted 475 BUFx3_ASAP7_75t_SL output buffers.

After repair at global route, each of the 904 signal ports that has a load drives, or is driven
by, one buffer of its own (a script of ours that read ``5_1_grt.odb``; not committed).

Results
-------

Global routing ended with 1,944 tracks over the adjusted capacity on 1,571 gcell edges, all with
free tracks, and detailed routing with no marker. The flow's own report (``routed.txt``) gives a
worst setup of +10.5 ps at SS on ``scan_en`` into a lane, which the flow times at the functional
period and sign-off holds by case analysis, and a worst hold of +9.3 ps at FF.

Sign-off ran the checks that this change can move (``signoff run signoff/vperm.toml --only
slack,electrical,clocks,placement -j 4``, run vperm_timing3). Every item passed but one, the pending
row for port buffers, which now has nothing under it and was removed::

  PASS  placement    4 of 4 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/port_buffers: nothing fails under the pending row vperm:electrical:port_buffers: remove the row
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  figures: setup_slack_ns=0.050164 hold_slack_ns=0.008704

==============================  ================  ================
figure                          route_unit_2      route_unit_3
==============================  ================  ================
setup slack at SS               +32.9 ps          +50.2 ps
hold slack at FF                +10.4 ps          +8.7 ps
ports without a buffer          43                0
router markers                  0                 0
cells (without taps and fill)   21,005            24,283
cell area (um2)                 2,648.5           2,833.3
==============================  ================  ================

The worst hold at FF is inside the transpose buffer (``u_tbuf.win_data_west[63]`` to
``u_tbuf.win_data_west[246]`` on the scan path).

Clock taps
----------

The tap report at SS reads the lanes' taps at 134.6 to 135.5 ps and their sinks at 340.0 to
341.4 ps, while the top's own ``clk`` sinks average 384.3 ps: the own branch is still 44 ps late,
as in ``route_unit_1``. At FF the lanes' sinks are at 192 ps and the own sinks at 197 ps. The
balance padded the own branch to the lanes' sinks on placement estimates, which put the lane taps
at 184 ps, 49 ps later than routing did, and the own sinks 18 ps later.

The scan shift check passed on this layout's routed netlists: 16 of 16 lane chains and 76 of 76
unit chains.
