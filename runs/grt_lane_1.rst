Lane global route 1
===================

A trial on the clock-tree database of route_lane_7, against the one track over capacity that global
routing leaves at each level. Only the lane's global-route stage ran again (``make lane-grt``,
``NUM_CORES=8``, 23 s), with the reserve on M4 cut from 0.15 to 0.12 of the tracks, about one
track and a half of a 2.3 um gcell edge. The change is not in the repository.

================================  ====================  ====================
figure                            route_lane_7          trial, M4 at 0.12
================================  ====================  ====================
first routes over capacity        2,536 tracks          2,427 tracks
extra iterations run              6 of 30               6 of 30
edges over adjusted capacity      1, by 1 track         1, by 1 track
tightest area                     (22.8, 21.7) um       (23.9, 21.7) um
================================  ====================  ====================

The edge moved one gcell east and stayed one track over. The router ends its extra iterations as
soon as every edge that exceeds its adjusted capacity still has free tracks, and says so::

  [INFO GRT-0102] Start extra iteration 6/30
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The figure that the final congestion report gives is therefore a track of the reserve in use, not
a shortage of tracks, and detailed routing ends with 0 violations at both levels (release_2). The
top's edge, on M4 at (164, 65) um in route_unit_15, ends the same way. A smaller reserve moves the
edge instead of clearing it, so the settings stay as they are.
