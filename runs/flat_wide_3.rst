Flat wide 3
===========

Flat timing of the wide-pitch product of release 1.8, route_wide_3 with route_wide_lane_3 at 909 ps
(``make PRODUCT=vperm_wide flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack  period   logic    wire    skew  extern   check  uncert  startpoint
  inside_u_lane0        24.5   909.0   771.0    29.4    56.9     0.0   -32.7   -30.0  u_lane0/u_select.early_rank[37]
  inside_top            22.1   909.0   696.8   119.2    58.0     0.0   -31.8   -30.0  u_plan.row_count_q[19]
  top_to_lane          176.0   909.0   514.2    70.9    96.9     0.0   -29.7   -30.0  u_load.stg_valid[0]
  lane_to_top          144.8   909.0   627.2    64.0    19.7     0.0   -31.9   -30.0  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       162.9   909.0   562.8    83.3    48.6     0.0   -29.7   -30.0  u_lane1/u_mask.spill_inner_tx_lane[1]
  from_ports            29.5   909.0   218.3    36.5    63.8   500.0   -30.8   -30.0  rst_n
  to_ports              25.2   909.0   329.6     1.8   407.2     0.0  -115.2   -30.0  u_wakeup.wakeup_tag[1]

==============================  ===================  ===================
figure                          flat_wide_2          flat_wide_3
==============================  ===================  ===================
setup at SS, lanes 0 to 3       +37.2 each           +24.5 each
setup at SS inside the top      +33.9                +22.1
setup at SS, overall            +13.7 (wakeup_tag)   +22.1
reset into the lanes at SS      +39.8                +29.5
hold at FF                      +8.9                 +9.4
hold at SS                      +0.2 (open)          +7.4
unit's inputs, hold at SS       not recorded         +19.5
skew at SS / FF                 98.4 / 72.6          96.8 / 59.2
insertion at SS / FF            442.9 / 258.9        440.2 / 244.8
lane placements                 32 of 32             32 of 32
port budgets                    30 of 32             29 of 32
==============================  ===================  ===================

Hold at SS is +7.4 ps, on the scan hop from ``u_tbuf.win_data_east[41]`` to ``u_load.source_word[5]``
inside the top, and meets the +5 ps asked again. The reset reaches the lanes' registers with
+29.5 ps at SS against the lane's 650 ps budget. The port budgets check (signoff_all_8) fails three
groups: eight register-file inputs of lane 2 up to 5.7 ps over 440 ps (new), three status outputs
of lane 2 up to 5.9 ps before their least delay of -40 ps (10.0 ps on flat_wide_2), and one scan
input of lane 3 5.8 ps over 3.4 ns in shift mode (40.6 ps on flat_wide_2). Listed in
signoff/pending.
