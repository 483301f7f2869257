Flat 15
=======

Flat timing of release 1.6's current product, route_unit_25 with route_lane_14 at 909 ps
(``make flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack   logic    wire    skew  extern   check  startpoint
  inside_u_lane0..3     46.0   766.0    26.5    58.6     0.0   -18.4  u_lane0/u_select.command_op[1]
  inside_top            48.8   615.6   175.0    52.4     0.0   -30.2  u_plan.row_count_q[19]
  top_to_lane          283.1   450.1    24.5    71.2     0.0   -59.2  u_window.beat_addr[14]
  lane_to_top          153.3   653.7    24.9    35.8     0.0   -20.6  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       254.9   507.3    46.8    62.7     0.0   -16.4  u_lane1/u_mask.spill_inner_tx_lane[1]
  from_ports            44.5   255.3     2.7    46.8   500.0   -29.6  uop_valid
  to_ports             110.4   242.1    20.8   362.1     0.0  -143.6  u_lane3/u_xbar.window[217]
  into_srams            71.1   650.1    20.3    96.5     0.0   -50.0  u_load.source_word[24]
  out_of_srams         376.6   443.0    16.5   -11.2     0.0   -63.3  u_tbuf.u_bank0.u_macro
  sram_gates           399.0   197.6    10.6   149.2     0.0  -131.8  u_window.read_valid

==============================  ==============  ==============
figure                          flat_14         flat_15
==============================  ==============  ==============
setup at SS, lanes 0 to 3       +25.8 each      +46.0 each
setup at SS inside the top      +35.6           +48.8
setup at SS, overall            +25.8           +44.5
hold at FF                      +9.6            +10.6
hold at SS                      +6.3            +17.4
skew at SS / FF                 89.6 / 57.8     83.6 / 63.5
insertion at SS                 402.2           397.5
lane placements                 32 of 32        32 of 32
port budgets                    32 of 32        32 of 32
==============================  ==============  ==============

The lanes' select logic gained 20 ps from the crosstalk fix's stronger drivers (xtalk_bound_3).
The worst hold at FF is a scan hop inside the lanes' mask unit (+10.6 ps).
