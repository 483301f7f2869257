Flat wide 2
===========

Flat timing of the wide-pitch product of release 1.7, route_wide_2 with route_wide_lane_2 at
909 ps (``make PRODUCT=vperm_wide flat-inputs flat-timing``), each group's worst setup path at SS
split by ``scripts/path_shares.py``, in ps::

  group                slack   logic    wire    skew  extern   check  startpoint
  overall               13.7   337.4     1.7   413.1     0.0  -113.2  u_wakeup.wakeup_tag[2]
  inside_u_lane0..3     37.2   782.3    14.4    51.5     0.0   -27.6  u_lane0/u_select.early_ew[0]
  inside_top            33.9   678.5   117.4    59.3     0.0   -30.3  u_plan.row_count_q[37]
  top_to_lane          228.8   476.6    60.5    91.0     0.0   -30.8  u_window.beat_addr[6]
  from_ports            39.8   250.6    37.9    38.5   500.0   -12.3  rst_n

==============================  ===================  ===================
figure                          flat_wide_1          flat_wide_2
==============================  ===================  ===================
setup at SS, lanes 0 to 3       +28.1 each           +37.2 each
setup at SS inside the top      +20.3                +33.9
setup at SS, overall            +13.4 (wakeup_tag)   +13.7 (wakeup_tag)
reset into the lanes at SS      not recorded         +39.8
hold at FF                      +8.9                 +8.9
hold at SS                      +7.5                 +0.2 (open)
skew at SS / FF                 70.4 / 64.2          98.4 / 72.6
insertion at SS / FF            408.5 / 238.5        442.9 / 258.9
lane placements                 32 of 32             32 of 32
port budgets                    28 of 32             30 of 32
==============================  ===================  ===================

Hold at SS is +0.2 ps on the scan hop from ``u_tbuf.win_data_east[53]`` to
``u_plan.plan_base[1]``/SI inside the top, under the +5 ps asked and listed open. The skew across
the unit rose from 70.4 to 98.4 ps at SS, within the 100 ps allowed. The port budgets check the
reset against the wide lane's own 660 ps. The two groups that miss are lane 2's status outputs,
up to 10.0 ps before their least delay of -40 ps (``stat_mask_count[46]``), and three scan inputs
of lane 3, up to 40.6 ps over the 3.4 ns shift budget (``scan_in[6]``).
