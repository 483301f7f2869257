Flat 16
=======

Flat timing of release 1.7's current product, route_unit_26 with route_lane_15 at 909 ps
(``make flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack   logic    wire    skew  extern   check  startpoint
  inside_u_lane0..3     26.5   787.3    19.4    48.3     0.0   -23.1  u_lane0/u_select.command_op[1]
  inside_top            24.2   640.0   173.4    54.7     0.0   -32.5  u_plan.row_count_q[8]
  top_to_lane          310.5   420.9    25.9    63.1     0.0   -67.9  u_window.beat_addr[1]
  lane_to_top          174.0   627.0    21.0    44.6     0.0   -21.6  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       291.7   441.9    65.6    59.6     0.0   -29.5  u_lane1/u_mask.spill_inner_tx_lane[1]
  from_ports            22.1   282.2     1.1    51.9   500.0   -21.7  uop_data[18]

==============================  ==============  ==============
figure                          flat_15         flat_16
==============================  ==============  ==============
setup at SS, lanes 0 to 3       +46.0 each      +26.5 each
setup at SS inside the top      +48.8           +24.2
setup at SS, overall            +44.5           +22.1
hold at FF                      +10.6           +9.4
hold at SS                      +17.4           +23.6
skew at SS / FF                 83.6 / 63.5     67.3 / 54.5
insertion at SS / FF            397.5 / 217.3   417.1 / 228.8
lane placements                 32 of 32        32 of 32
port budgets                    32 of 32        32 of 32
==============================  ==============  ==============

The worst setup is now a port path, ``uop_data[18]`` into the issue context, at +22.1 ps. Inside
the lanes the select logic kept +26.5 ps from the same startpoint as in flat_15, 19.5 ps less,
with 21 ps more logic delay on the new lane's layout. The worst hold at FF is a scan hop inside lane 0's mask unit
(+9.4 ps). Every figure meets its target of +10 ps setup and +5 ps hold.
