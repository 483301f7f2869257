Port budgets 5
==============

``scripts/port_budgets.py`` on route_lane_9 and route_unit_18 (lane DEF sha1 ``601746466f6b``, top
``c7c12affb771``), read from flat_8, as ``make signoff`` ran it in signoff_all_4. Both levels now
hold spare groups, and the spare flops lie on the lanes' and the top's chains and clock trees.

Worst figure over the four sessions, in ps, with the lane of the worst pin:

==============================  ======  ===============  ======  ==================  ==========
group                           budget  setup            lanes   hold (least)        lanes
                                                         passed                      passed
==============================  ======  ===============  ======  ==================  ==========
``rf_*`` in                     400     +390.6 (lane 3)  4       -3.2 (>= -50)       4
``rf_*`` out                    400     +383.4 (lane 2)  4       +12.9 (>= -40)      4
``seq_*``, ``win_*`` in         500     +377.1 (lane 0)  4       +46.2 (>= 0)        4
``src_*``, ``stat_*`` out       700     +520.1 (lane 0)  4       -6.2 (>= -40)       4
spill receive                   500     +323.2 (lane 2)  4       +69.6 (>= 0)        4
spill transmit                  700     +496.7 (lane 2)  4       +34.1 (>= -40)      4
reset, index, test, scan in     650     +644.8 (lane 3)  4       +3.6 (>= -50)       4
reset, index, test, scan out    650     +622.4 (lane 0)  4       +21.4 (>= -40)      4
==============================  ======  ===============  ======  ==================  ==========

All 32 lane port groups are within their budgets, as in port_budgets_4. The closest figure is now
the input setup of the reset, index, test and scan group, 5.2 ps inside its 650 ps (``scan_in`` of
lane 3; port_budgets_4: +631.1 ps), and then the ``rf_*`` input setup, 9.4 ps inside its 400 ps
(port_budgets_4: 4.6 ps). The table by lane instance in the integration notes is the script's
``--rst`` output for this run.

::

  $ python3 scripts/port_budgets.py --rst build/port_budgets.rst
  flat timing in build/flat, inputs build/flat/inputs (6_final.def sha1 vperm c7c12affb771, vperm_lane 601746466f6b)
  ...
  port budgets: 32 of 32 lane port groups within budget, 0 failures

The check was seen to fail on a bad input in port_budgets_1; its judging code is unchanged.
