Port budgets 3
==============

``scripts/port_budgets.py`` on the current layouts, route_lane_5 and route_unit_12 (lane DEF sha1
``3fbf8a86e2d2``, top ``7e595dff19f8``), read from flat_4. Since port_budgets_2 every lane output
holds its value 40 ps past the lane's mean clock arrival instead of 70 ps: at 70 ps the lane's hold
buffers had taken 9.0% of its cell area, over the 8% allowed (route_lane_4), and at 40 ps they take
6.2%.

Worst figure over the four sessions, in ps, with the lane of the worst pin:

==============================  ======  ===============  ======  ==================  ==========
group                           budget  setup            lanes   hold (least)        lanes
                                                         passed                      passed
==============================  ======  ===============  ======  ==================  ==========
``rf_*`` in                     400     +395.8 (lane 0)  4       -4.7 (>= -50)       4
``rf_*`` out                    400     +387.3 (lane 2)  4       +11.8 (>= -40)      4
``seq_*``, ``win_*`` in         500     +386.8 (lane 0)  4       +42.5 (>= 0)        4
``src_*``, ``stat_*`` out       700     +515.9 (lane 0)  4       -53.0 (>= -40)      2
spill receive                   500     +299.2 (lane 1)  4       +70.2 (>= 0)        4
spill transmit                  700     +507.2 (lane 2)  4       +22.4 (>= -40)      4
reset, index, test, scan in     650     +664.2 (lane 1)  1       +33.4 (>= 0)        4
reset, index, test, scan out    650     +613.1 (lane 2)  4       +20.1 (>= -40)      4
==============================  ======  ===============  ======  ==================  ==========

27 of the 32 lane port groups are within their budgets; 21 failed on route_unit_10
(port_budgets_1). Five fail, by up to 14.2 ps on setup and 13.0 ps on hold:

- ``scan_in`` of lanes 0, 1 and 2 at SS, up to +664.2 ps against 650 ps (``scan_in[12]`` of lane
  1, 20 pins in all). The top pads these inputs for hold at FF, since the unit's port delays count
  from its own registers, which clock 18.5 ps before the lanes' at FF (route_unit_12), and the
  padding costs more than the top's 150 ps share at SS.
- ``src_*`` and ``stat_*`` hold of lanes 1 and 2 at SS, down to -53.0 ps against -40 ps
  (``src_data[43]`` of lane 1, 9 pins in all). The top captures the source slices and the staging
  status behind the transpose-buffer gate. Its flow repairs hold at FF against the fast budget view,
  where these paths pass; at SS its slow budget view gives each output its latest time, so the flow
  never sees this figure. Flat hold on these paths is met by +102.9 ps at SS (flat_4).

Every flat path meets timing (flat_4), and ``scripts/lane_placements.py`` passes 32 of 32.
