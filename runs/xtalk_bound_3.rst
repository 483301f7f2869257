Crosstalk bound 3
=================

The crosstalk bound of xtalk_bound_2 (long nets' couplings twice at SS and none at FF) on the
layouts of release 1.6, both products, by ``make xtalk-inputs xtalk-bound xtalk-all xtalk-fault``
and the same with ``PRODUCT=vperm_wide``.

Cause and fix
-------------

Release 1.5 missed by 15.3 ps inside the lanes' select logic, ``command_op`` to ``early_prefix``,
on nets of 50 to 135 um hung on x2 and x4 drivers (an AND4x2 on 25 fF took 81 ps at SS under the
bound). Run 17 of xtalk_bound_2 had shown that twice the spacing on the lane's long nets closes
the bound; it was dropped because a scan hop then lost hold. The third attempt keeps that spacing
and adds stronger drivers, both in the lane's global-route stage:

- signal nets whose pins span more than 35 um keep twice the layers' spacing (434 nets);
- their drivers take the next drive of their family where one exists (248 cells, no new cell).

The scan hop did not lose hold this time (lane hold at FF +10.6 ps flat, +8.5 ps under the bound
on a top path), so no delay cell was added. Both products take the fix.

Current product (route_lane_14, route_unit_25)
----------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +44.5       +12.3        +24.5    +12.3  u_load.source_word[24]$_DFF_P_/QN -> u_tbuf.u_bank0.u_macro/wdata_in[18]
  hold at FF      +10.6        +8.5         +9.0     +8.5  uop_data[1] -> u_issue.context_op[4]$_DFFE_PP_/D
  xtalk bound: PASS, setup +12.3 ps at SS, hold +8.5 ps at FF

==========================  ===================  ===================
figure                      release 1.5          release 1.6
==========================  ===================  ===================
bound, setup at SS          -15.3 ps             +12.3 ps
bound, hold at FF           +3.0 ps              +8.5 ps
every net bounded (record)  -69.9 / +0.4 ps      -68.1 / +1.9 ps
fault target                fails only with the  fails by itself:
                            bound                setup -39.9 ps
==========================  ===================  ===================

``make xtalk-fault`` (the window bus at three times its couplings, six at SS) now ends in error on
these layouts because the fault alone breaks it: setup -39.9 ps at SS from
``u_tbuf.win_data_west[19]`` to ``scan_out[73]``, where the bound itself passes at +12.3 ps.

Wide-pitch product (route_wide_lane_1, route_wide_1)
----------------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +13.4       -27.1         -3.9    -27.1  u_load.pf_valid[0]$_SDFF_PP0_/QN -> scan_out[65]
  hold at FF       +8.9        -0.2         +8.8     -0.2  u_tbuf.win_data_east[75]$_DFF_P_/QN -> u_tbuf.source[130]$_DFF_P_/SI
  xtalk bound: FAIL, setup -27.1 ps at SS, hold -0.2 ps at FF

The lanes' select logic now keeps its margin under the bound in both outlines. The wide product
misses in its top: a func-mode path from the loader to a scan output, whose launching clock moves
up to 33 ps late at SS when the clock nets' couplings count twice ("clock same" against "clock
other"), and a scan hop from the window registers into the transpose buffer, whose launching
clock comes from an H-tree arm in this outline (speed_wide_1). Every bus between the levels keeps
over 40 ps under the bound in both products:

=======  ==========================  ==========================
bus      current, setup/hold (ps)    wide, setup/hold (ps)
=======  ==========================  ==========================
window   +79.2 / +58.1               +256.8 / +57.8
source   +316.2 / +60.6              +268.9 / +43.3
spill    +216.6 / +64.1              +111.6 / +72.6
status   +129.2 / +53.1              +100.0 / +44.3
result   +91.6 / +61.4               +116.5 / +70.7
=======  ==========================  ==========================

With every net bounded the wide product reads -67.9 ps and -7.8 ps. The wide product's fault
target ends in error, but only as the bound does; it does not show the check failing by itself
there. The wide product's bound is listed in signoff/pending.

Not covered, as before: timing windows, aggressors with faster edges than the victim, nets of
50 um or less, and the lane alone in its placements.
