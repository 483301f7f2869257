Drop sum 4
==========

``scripts/drop_sum.py`` adds each level's worst static drop per rail, against the 3% that the
levels share. The lane's figure is that of its whole run on route_lane_5, fed at the top's 780
landings a rail (signoff_lane_3); the top's is that of its whole run on route_unit_12, fed at the
bumps (signoff_unit_5)::

  $ python3 scripts/drop_sum.py
  pass  VDD: lane 0.46% + top 1.69% = 2.14% (limit 3%)
  pass  VSS: lane 0.44% + top 1.69% = 2.14% (limit 3%)
  drop sum: 2 passed, 0 failed

The top's run carries 109.85 mW at TT: 8.54 mW in its own cells, 28.15 mW in the four
transpose-buffer SRAMs (5.53 to 5.55 mW each from Liberty, plus the 1.5 mW that the limits add to
each), and 73.16 mW in the four lanes at the lane's measured 18.29 mW each. Each SRAM draws about
7.0 mW in these runs, against the 1.5 mW per SRAM that the specification's budget assumes, so both
runs are pessimistic at the SRAMs, where each level has its worst point: the lane at its queue SRAM
(VDD) and staging SRAM (VSS), the top at transpose banks 2 (VDD) and 1 (VSS).
