Drop sum 5
==========

``scripts/drop_sum.py`` adds each level's worst static drop per rail, against the 3% that the
levels share. The lane's figure is that of its whole run on route_lane_7, fed at the top's 780
landings a rail (signoff_lane_4); the top's is that of its whole run on route_unit_15, fed at the
bumps (signoff_unit_6)::

  $ python3 scripts/drop_sum.py
  pass  VDD: lane 0.46% + top 1.69% = 2.14% (limit 3%)
  pass  VSS: lane 0.44% + top 1.70% = 2.14% (limit 3%)
  drop sum: 2 passed, 0 failed

The top's run carries 109.95 mW at TT: 8.63 mW in its own cells, 28.15 mW in the four
transpose-buffer SRAMs, and 73.16 mW in the four lanes at 18.29 mW each, the figure that the top's
configuration takes from signoff_lane_3; the lane of route_lane_7 measures 18.30 mW
(signoff_lane_4), 0.01 mW more. The worst points lie at the SRAMs as in drop_sum_4: the lane's at
its queue SRAM (VDD) and staging SRAM (VSS), the top's at transpose banks 2 (VDD) and 1 (VSS).
