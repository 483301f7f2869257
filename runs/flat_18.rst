Flat 18
=======

Flat timing of release 1.9's current product, route_unit_28 with route_lane_17 at 909 ps
(``make flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack  period   logic    wire    skew  extern   check  uncert  startpoint
  inside_u_lane0        26.1   909.0   742.9    66.5    56.3     0.0   -22.6   -30.0  u_lane0/u_select.command_op[0]
  inside_top            24.8   909.0   568.8   243.4    58.1     0.0   -30.7   -30.0  u_plan.row_count_q[8]
  top_to_lane          240.6   909.0   500.8    22.7    88.9     0.0   -34.9   -30.0  u_window.beat_valid[1]
  lane_to_top          142.2   909.0   661.2    40.4    24.4     0.0   -19.9   -30.0  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       250.1   909.0   503.3    53.0    60.5     0.0   -21.2   -30.0  u_lane1/u_mask.spill_inner_tx_lane[1]
  from_ports            40.3   909.0   215.5    34.5    62.4   500.0   -26.1   -30.0  rst_n
  to_ports             117.5   909.0   241.0    30.7   352.2     0.0  -137.6   -30.0  u_lane0/u_select.command_base[6]

==============================  ==============  ==============
figure                          flat_17         flat_18
==============================  ==============  ==============
setup at SS, lanes 0 to 3       +25.9 each      +26.1 each
setup at SS inside the top      +34.5           +24.8
setup at SS, overall            +25.9           +24.8
reset into the lanes at SS      +33.2           +40.3
hold at FF                      +10.4           +10.7
hold at SS                      +15.9           +19.0
skew at SS / FF                 79.5 / 49.8     82.5 / 58.4
insertion at SS / FF            405.2 / 211.7   396.5 / 212.5
lane placements                 32 of 32        32 of 32
port budgets                    32 of 32        32 of 32
==============================  ==============  ==============

The worst setup is now inside the top's planner, from ``u_plan.row_count_q[8]`` to
``u_plan.plan_beat[47]`` (+24.8 ps, 243 ps of it wire), then inside each lane's select logic
(+26.1 ps). The reset keeps +40.3 ps into the lanes. The worst hold at FF is the AXI write data
into the slave's holding register (+10.7 ps), at SS an input of the issue queue (+19.0 ps); the
scan hop that the crosstalk bound had taken below zero is padded (route_lane_17). Every figure
meets its target of +10 ps setup and +5 ps hold.
