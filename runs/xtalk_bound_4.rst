Crosstalk bound 4
=================

The crosstalk bound (long nets' couplings twice at SS and none at FF) on the layouts of release
1.7, both products, by ``make xtalk-inputs xtalk-bound xtalk-all xtalk-fault`` and the same with
``PRODUCT=vperm_wide``. Nothing in the lane's crosstalk fix changed.

Current product (route_lane_15, route_unit_26)
----------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +22.1        +8.7        +22.7     +8.7  uop_data[18] -> u_issue.context_vs2[18]$_DFFE_PP_/D
  hold at FF       +9.4        +7.1        +10.9     +7.1  u_lane0/u_result.g_buffer[2].data[25]$_DFFE_PP_/QN -> u_lane0/u_mask.g_mask[1].g_slice[2].value[60]$_DFFE_PP_/SI

==========================  ===================  ===================
figure                      release 1.6          release 1.7
==========================  ===================  ===================
bound, setup at SS          +12.3 ps             +8.7 ps
bound, hold at FF           +8.5 ps              +7.1 ps
every net bounded (record)  -68.1 / +1.9 ps      -65.6 / +7.9 ps
fault target                fails by itself:     fails by itself:
                            setup -39.9 ps       setup -77.3 ps
==========================  ===================  ===================

The bound passes. ``make xtalk-fault`` (the window bus at three times its couplings, six at SS)
ends in error on these layouts because the fault alone breaks it: setup -77.3 ps at SS from
``u_tbuf.win_data_west[110]`` to ``scan_out[73]``.

Wide-pitch product (route_wide_lane_2, route_wide_2)
----------------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +13.7       -25.1        +11.9    -25.1  spare_g04_01/QN -> scan_out[71]
  hold at FF       +8.9        -9.7         +6.4     -9.7  u_tbuf.win_data_east[53]$_DFF_P_/QN -> u_plan.plan_base[1]$_DFFE_PP_/SI

The wide product still misses in its top, both times with the clock nets' couplings counted the
same way as the data's ("clock same"): a path from a spare flop to a scan output, whose launching
clock moves late at SS, and the scan hop from the window registers into ``u_plan`` that holds
+0.2 ps at SS already (flat_wide_2). Against release 1.6 (-27.1 / -0.2 ps) setup gained 2.0 ps
and hold lost 9.5 ps. With every net bounded it reads -61.7 / -11.8 ps. Its fault target ends in
error only as the bound does. Every bus between the levels keeps over 35 ps under the bound:

=======  ==========================  ==========================
bus      current, setup/hold (ps)    wide, setup/hold (ps)
=======  ==========================  ==========================
window   +47.2 / +32.6               +209.2 / +68.4
source   +350.5 / +58.9              +286.1 / +51.5
spill    +239.8 / +79.4              +158.9 / +57.9
status   +145.6 / +48.2              +136.8 / +37.5
result   +71.5 / +81.0               +72.5 / +78.8
=======  ==========================  ==========================

The wide product's bound is listed in signoff/pending. Not covered, as before: timing windows,
aggressors with faster edges than the victim, nets of 50 um or less, and the lane alone in its
placements.
