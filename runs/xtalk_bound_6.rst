Crosstalk bound 6
=================

The crosstalk bound (couplings of nets longer than 50 um twice at SS and none at FF, clock nets both
ways) on the layouts of release 1.9, both products, by ``make xtalk-inputs xtalk-bound xtalk-all
xtalk-fault`` and the same with ``PRODUCT=vperm_wide``. The bound's step of ``make signoff`` gave the
same figures (signoff_all_9, signoff_all_10).

Current product (route_lane_17, route_unit_28)
----------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +24.8       +12.0        +19.4    +12.0  rst_n -> u_lane3/u_write.commit_count[4]$_DFFE_PP_/D
  hold at FF      +10.7        +5.2         +7.3     +5.2  uop_data[6] -> u_issue.context_vd[16]$_DFFE_PP_/D

==========================  ===================  ===================
figure                      release 1.8          release 1.9
==========================  ===================  ===================
bound, setup at SS          +5.0 ps              +12.0 ps
bound, hold at FF           -4.1 ps              +5.2 ps
every net bounded (record)  not run              -115.8 / +2.2 ps
fault target                not run              fails by itself:
                                                 setup -7.5 ps
==========================  ===================  ===================

The bound passes again. The scan hop from ``u_write.rf_wr_data[5]`` to ``u_read.data[59]`` that
failed it is padded inside each lane (route_lane_17), and the reset's paths to the top's own
registers, which the bound took to -0.0 ps of hold on a run between (route_unit_28), are padded for
15 ps more hold. ``make xtalk-fault`` (the window bus at three times its couplings, six at SS) ends in
error on these layouts because the fault alone breaks the bound: setup -7.5 ps at SS from
``u_tbuf.win_data_east[186]`` into lane 3's ``u_xbar.window[186]``. With every net bounded, a record
that never fails, setup reads -115.8 ps inside lane 1's select logic and hold +2.2 ps.

Wide-pitch product (route_wide_lane_4, route_wide_4)
----------------------------------------------------

::

  check         nominal  clock same  clock other    bound  worst path under the bound
  setup at SS     +23.8        -9.3         -4.9     -9.3  u_lane3/u_staging.src_data[41]$_DFFE_PP_/QN -> scan_out[62]
  hold at FF       +9.3        +2.8        +10.4     +2.8  u_tbuf.win_data_east[72]$_DFF_P_/QN -> u_issue.tag_queue[6][5]$_DFFE_PP_/SI

==========================  ===================  ===================
figure                      release 1.8          release 1.9
==========================  ===================  ===================
bound, setup at SS          -22.2 ps             -9.3 ps
bound, hold at FF           +0.3 ps              +2.8 ps
every net bounded (record)  not run              -111.6 / -1.1 ps
fault target                not run              ends in error as the
                                                 bound does (-9.3 ps)
==========================  ===================  ===================

Setup still misses, by 9.3 ps (22.2 ps on release 1.8), on a path from lane 3's source data to the
unit's ``scan_out[62]`` when the clock nets' couplings count as the data's. Hold passes at +2.8 ps.
The fault target ends in error here only as the bound itself does, so on this product it shows
nothing of its own. Listed in signoff/pending.

Buses between the levels under the bound (the bound step's own tables)::

  current   window +316.4 > +270.7 / +75.2 > +63.3   source +413.6 > +331.4 / +89.5 > +79.5
            spill  +229.7 > +180.9 / +82.0 > +76.2   status +142.2 > +100.7 / +64.8 > +53.5
            result +117.2 > +113.0 / +73.9 > +73.9
  wide      window +300.1 > +248.9 / +78.9 > +58.4   source +398.3 > +247.0 / +74.8 > +58.1
            spill  +227.6 > +155.8 / +87.8 > +82.8   status +135.7 > +37.6  / +71.7 > +69.3
            result +125.6 > +125.6 / +58.4 > +58.4
