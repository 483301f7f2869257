Port budgets 4
==============

``scripts/port_budgets.py`` on route_lane_7 and route_unit_15 (lane DEF sha1 ``126c6b92a669``, top
``43c7592b2c74``), read from flat_7. Against port_budgets_3, the lane takes ``scan_in`` from 50 ps
before its mean clock arrival, and the top's flow repairs hold at SS against the lane's budgets
and reads the output delays as sign-off does (route_lane_7, route_unit_15).

Worst figure over the four sessions, in ps, with the lane of the worst pin:

==============================  ======  ===============  ======  ==================  ==========
group                           budget  setup            lanes   hold (least)        lanes
                                                         passed                      passed
==============================  ======  ===============  ======  ==================  ==========
``rf_*`` in                     400     +395.4 (lane 3)  4       -3.4 (>= -50)       4
``rf_*`` out                    400     +385.1 (lane 1)  4       +13.1 (>= -40)      4
``seq_*``, ``win_*`` in         500     +392.9 (lane 0)  4       +48.2 (>= 0)        4
``src_*``, ``stat_*`` out       700     +490.9 (lane 0)  4       -11.8 (>= -40)      4
spill receive                   500     +335.1 (lane 1)  4       +72.3 (>= 0)        4
spill transmit                  700     +508.1 (lane 2)  4       +32.7 (>= -40)      4
reset, index, test, scan in     650     +631.1 (lane 3)  4       +3.3 (>= -50)       4
reset, index, test, scan out    650     +617.6 (lane 2)  4       +19.4 (>= -40)      4
==============================  ======  ===============  ======  ==================  ==========

All 32 lane port groups are within their budgets; 27 were in port_budgets_3. The worst ``scan_in``
setup fell from +664.2 to +631.1 ps, and the worst source and status hold rose from -53.0 to
-11.8 ps. The closest figure is the ``rf_*`` input setup, 4.6 ps inside its 400 ps, as before.
The table by lane instance in the integration notes is the script's ``--rst`` output for this run.

::

  $ python3 scripts/port_budgets.py --rst build/port_budgets.rst
  flat timing in build/flat, inputs build/flat/inputs (6_final.def sha1 vperm 43c7592b2c74, vperm_lane 126c6b92a669)
  ...
  port budgets: 32 of 32 lane port groups within budget, 0 failures

The check was seen to fail on a bad input in port_budgets_1; its judging code is unchanged.
