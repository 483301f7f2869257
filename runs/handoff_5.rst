Hand-off views 5
================

The hand-off step of ``make signoff`` in the clone of release 1.2 (tag ``v1.2``, commit
``1a07460``, release_3), on route_unit_18 and route_lane_9. It built all 36 files, the spare
tables among them, and read them back::

  handoff manifest: 36 files, top c7c12affb771 (route_unit_18), lane 601746466f6b (route_lane_9), 1a07460dd0160bc4e41e5fea10ed1d9d4d4d98d5
  pass  manifest: 36 files match their size and sha1, made from the current layouts
  pass  netlist, LEF, Liberty, SPEF, func SDC: top linked with 4 lane views and 4 SRAMs; 440 drivers without parasitics, all on nets without load; func SS setup 21.9 ps, hold 27.2 ps; 963 ports match the LEF and the three Liberty cells
  pass  flat netlist, SPEF per lane, shift SDC: both netlists linked, 21748 cells a lane, 12 SRAMs; SPEF on the top and on each lane, 1490 drivers without parasitics, all on nets without load; shift SS setup 6351.3 ps, hold 18.0 ps
  pass  GDS cell tree: top cell vperm, 422.696 x 83.412 um, vperm_lane placed 4 times, fakeregfile_64x64 placed 12 times (netlists: 12); fakeregfile_64x64 holds no shapes; 237 of 357 cells hold each of their shapes twice
  pass  Liberty corners: three libraries of one cell vperm with the same arcs (974 clock to output, 418 setup, 418 hold); mean clock to output in ps: slow 630.4, typical 438.5, fast 327.9
  pass  lane budgets: 10 rows of budgets.csv match lane/vperm_lane_func.sdc and _shift.sdc
  pass  spare tables: every spare of the netlists listed, vperm 350, vperm_lane 360
  readback: 7 passed, 0 failed

Against handoff_4 (release 1.1) the folder holds four more files, the spare tables of both levels
as CSV and RST, and the read-back checks them against the netlists' spare instances. The func SS
slack at the unit's pins is +21.9 ps for setup and +27.2 ps for hold (43.7 and 33.3 ps in
handoff_4); the flat read-back counts 1,490 drivers without parasitics, all on nets without a
load, where handoff_4 counted 23 before the spares' open outputs. The four committed views in views/ and the two spare tables equal
the ones built here (``rebuilt`` in release_3).
