Hand-off views 3
================

``make handoff`` at commit ``2126db2`` (clean work tree) on the build of route_unit_12 and
route_lane_5, after the manifest script started to name the layouts' route runs. Only the notes
and the manifest were written again; every view kept its sha1 of handoff_2. The read-back passed
6 of 6, with the same figures as handoff_2 and release_1::

  handoff manifest: 32 files, top 7e595dff19f8 (route_unit_12), lane 3fbf8a86e2d2 (route_lane_5), 2126db28aed3031f21b4b4a3d20fcc642c8b5383
  pass  manifest: 32 files match their size and sha1, made from the current layouts
  readback: 6 passed, 0 failed

Each row of ``manifest.csv`` now carries ``layout_runs``: ``route_unit_12`` for the top's files,
``route_lane_5`` for the lane's, both for files made from both levels, and nothing for files
copied from the repository. The script finds a run by the sentence "its final DEF has sha1" with
the DEF's first twelve digits in ``runs/route_*.rst``; for a layout that no record names it writes
``unrecorded``, as it did for a made-up sha1 when tried.

The manifest of release 1.0 (release_1) was written before this change and has no run column.
