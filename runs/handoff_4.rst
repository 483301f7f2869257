Hand-off views 4
================

``make handoff`` in the clone of release 1.1 (commit ``494a03e``, release_2), on route_unit_15 and
route_lane_7. It built all 32 files and read them back in 1 min 1 s::

  handoff manifest: 32 files, top 43c7592b2c74 (route_unit_15), lane 126c6b92a669 (route_lane_7), 494a03eebf3c3d46dc67e3989eeb170a24b478ab
  pass  manifest: 32 files match their size and sha1, made from the current layouts
  pass  netlist, LEF, Liberty, SPEF, func SDC: top linked with 4 lane views and 4 SRAMs; 161 drivers without parasitics, all on nets without load; func SS setup 43.7 ps, hold 33.3 ps; 963 ports match the LEF and the three Liberty cells
  pass  flat netlist, SPEF per lane, shift SDC: both netlists linked, 21402 cells a lane, 12 SRAMs; SPEF on the top and on each lane, 23 drivers without parasitics, all on nets without load; shift SS setup 6385.0 ps, hold 22.4 ps
  pass  GDS cell tree: top cell vperm, 422.696 x 83.412 um, vperm_lane placed 4 times, fakeregfile_64x64 placed 12 times (netlists: 12); fakeregfile_64x64 holds no shapes; 220 of 349 cells hold each of their shapes twice
  pass  Liberty corners: three libraries of one cell vperm with the same arcs (974 clock to output, 418 setup, 418 hold); mean clock to output in ps: slow 633.7, typical 442.5, fast 331.8
  pass  lane budgets: 10 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  readback: 6 passed, 0 failed

Every view is new against handoff_3, since both layouts changed. Against the views of route_unit_12,
the func SS slack of the read-back at the unit's pins rose from 12.3 to 43.7 ps (setup) and fell
from 34.4 to 33.3 ps (hold), the shift SS hold of the flat read-back from 30.2 to 22.4 ps, and the
lane has 21,402 cells in the netlist against 21,916. The lane budget file keeps its 10 rows, with ``scan_in`` now in the row of
``rst_n`` (a least delay of -0.05 ns) and the others of the test group in their own, as the
integration notes give them. The manifest names
route_unit_15 and route_lane_7.
