Static drop summed over the levels
==================================

The unit's 3% per rail is shared as 1% in each lane and 2% at the top, and
the drops of the two levels add. ``scripts/drop_sum.py`` reads the ir items
of both levels' sign-off reports and adds the lane's worst drop to the
top's, per rail:

::

  FAIL  VDD: lane 0.98% + top 2.94% = 3.91% (limit 3%)
  FAIL  VSS: lane 0.94% + top 2.69% = 3.63% (limit 3%)
  drop sum: 0 passed, 2 failed

The inputs are the reports of signoff_lane_1 and signoff_unit_1. The top's
own share already misses its 2% at the transpose-buffer banks, so the sum
misses too. Note that the lane's run was fed over all of its M5 supply pins,
not only at the landings of the top's via stacks, so its figure is lower
than the specification's feed would give.

Given a report whose ir check did not run, the script fails with
``the ir check did not run to a figure``, as it must.

After the top's grid was strengthened (route_unit_2) and each lane's
measured power was given to the top's run, the top's own drop is 1.57% on
VDD and 1.86% on VSS (run vperm_drc), and the sum meets 3% (run drop_sum_2):

::

  pass  VDD: lane 0.98% + top 1.57% = 2.55% (limit 3%)
  pass  VSS: lane 0.94% + top 1.86% = 2.79% (limit 3%)
  drop sum: 2 passed, 0 failed

The lane's figure is still the one fed over all of its M5 pins.
