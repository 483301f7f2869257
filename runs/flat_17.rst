Flat 17
=======

Flat timing of release 1.8's current product, route_unit_27 with route_lane_16 at 909 ps
(``make flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack  period   logic    wire    skew  extern   check  uncert  startpoint
  inside_u_lane0        25.9   909.0   785.8    20.6    51.4     0.0   -22.7   -30.0  u_lane0/u_select.command_op[0]
  inside_top            34.5   909.0   665.0   127.9    53.2     0.0   -31.8   -30.0  u_plan.row_count_q[14]
  top_to_lane          267.8   909.0   440.1    38.5    71.9     0.0   -69.8   -30.0  u_window.beat_last[0]
  lane_to_top          179.5   909.0   605.6    32.9    36.5     0.0   -33.6   -30.0  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       260.1   909.0   493.5    51.6    54.6     0.0   -28.4   -30.0  u_lane1/u_mask.spill_inner_tx_lane[0]
  from_ports            33.2   909.0   225.8    37.5    56.6   500.0   -26.1   -30.0  rst_n
  to_ports              34.8   909.0   334.6     1.0   366.2     0.0  -142.4   -30.0  u_wakeup.wakeup_tag[5]

==============================  ==============  ==============
figure                          flat_16         flat_17
==============================  ==============  ==============
setup at SS, lanes 0 to 3       +26.5 each      +25.9 each
setup at SS inside the top      +24.2           +34.5
setup at SS, overall            +22.1           +25.9
hold at FF                      +9.4            +10.4
hold at SS                      +23.6           +15.9
skew at SS / FF                 67.3 / 54.5     79.5 / 49.8
insertion at SS / FF            417.1 / 228.8   405.2 / 211.7
lane placements                 32 of 32        32 of 32
port budgets                    32 of 32        32 of 32
==============================  ==============  ==============

The worst setup is inside each lane's select logic (+25.9 ps), from the same kind of startpoint as
in flat_16. The reset now keeps +33.2 ps into the lanes, behind the input buffer that repair leaves
alone (route_unit_27). The worst hold at FF is a scan hop inside lane 2's result buffer (+10.4 ps),
and at SS the scan hop from ``u_write.rf_wr_data[5]`` to ``u_read.data[59]`` inside lane 3
(+15.9 ps), the hop that the crosstalk bound takes below zero (xtalk_bound_5). Every figure meets
its target of +10 ps setup and +5 ps hold. The lane placements and port budgets are those of the
sign-off run's own steps (signoff_all_7).
