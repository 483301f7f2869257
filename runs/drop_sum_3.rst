Drop sum 3
==========

``scripts/drop_sum.py`` adds each level's worst static drop per rail, against the 3% that the
levels share. The lane's figure is that of its run fed at the top's 780 landings a rail of
``route_unit_10`` (``signoff run signoff/vperm_lane.toml --only ir``, run lane_ir_3); the top's is
that of its whole run fed at the bumps (signoff_unit_4)::

  $ python3 scripts/drop_sum.py --lane build/signoff/vperm_lane_ir3/report.json --top build/signoff/vperm/report.json
  pass  VDD: lane 0.46% + top 1.70% = 2.15% (limit 3%)
  pass  VSS: lane 0.44% + top 1.71% = 2.15% (limit 3%)
  drop sum: 2 passed, 0 failed

With the lane's whole run (signoff_lane_2), fed at the 580 VDD and 560 VSS landings of
``route_unit_8``, the sum is 2.17% and 2.18%.

The top's run carries 110.9 mW: 101.3 mW in macros and 9.6 mW in the top's own cells. The
macros are the four transpose-buffer SRAMs at 5.53 to 5.55 mW each (22.2 mW), and the four
lanes, each with its measured 18.28 mW (signoff_lane_2, given in the top's configuration) added
to what its timing view states (6.0 mW for the four together, by difference), so the lanes are
counted a little above their measured power. Each SRAM draws its Liberty view's 5.5 mW, against the 1.5 mW per SRAM
that the specification's budget assumes, so both runs are pessimistic at the SRAMs, where each
level has its worst point.
