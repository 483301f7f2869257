Flat wide 4
===========

Flat timing of the wide-pitch product of release 1.9, route_wide_4 with route_wide_lane_4 at 909 ps
(``make PRODUCT=vperm_wide flat-inputs flat-timing``), each group's worst setup path at SS split by
``scripts/path_shares.py``, in ps::

  group                slack  period   logic    wire    skew  extern   check  uncert  startpoint
  inside_u_lane0        24.9   909.0   788.1    12.4    57.0     0.0   -32.2   -30.0  u_lane0/lane_number[0]
  inside_top            24.5   909.0   692.6    23.5    97.0     0.0   -50.0   -30.0  u_load.source_word[24]
  top_to_lane          248.3   909.0   489.8    35.1    78.0     0.0   -36.4   -30.0  u_window.beat_addr[12]
  lane_to_top          135.7   909.0   626.8    62.9    41.4     0.0   -20.6   -30.0  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       238.9   909.0   510.9    61.2    46.9     0.0   -29.6   -30.0  u_lane1/u_mask.spill_inner_tx_lane[0]
  from_ports            23.8   909.0   208.9    47.9    67.4   500.0   -30.8   -30.0  rst_n
  to_ports              65.9   909.0   300.1     3.9   380.3     0.0  -128.8   -30.0  u_wakeup.wakeup_valid

==============================  ===================  ===================
figure                          flat_wide_3          flat_wide_4
==============================  ===================  ===================
setup at SS, lanes 0 to 3       +24.5 each           +24.9 to +25.1
setup at SS inside the top      +22.1                +24.5
setup at SS, overall            +22.1                +23.8
reset into the lanes at SS      +29.5                +23.8
hold at FF                      +9.4                 +9.3
hold at SS                      +7.4                 +27.8
unit's inputs, hold at SS       +19.5                +41.6
skew at SS / FF                 96.8 / 59.2          60.7 / 70.6
insertion at SS / FF            440.2 / 244.8        394.7 / 235.0
lane placements                 32 of 32             32 of 32
port budgets                    29 of 32             32 of 32
==============================  ===================  ===================

The worst setup at SS is the reset into lane 0's commit counter (+23.8 ps), then the top's source
words into transpose bank 0 (+24.5 ps). Skew across the unit at SS falls from 96.8 to 60.7 ps and
insertion by 45 ps, since the balance now reads clock arrivals close to the routed ones
(route_wide_4). Hold at SS is +27.8 ps, on a scan hop from the window registers into the issue
queue, and at FF +9.3 ps on a scan hop inside lane 3. Every lane port group meets its budget in all
four placements: lane 2's register-file inputs, lane 2's status outputs and lane 3's scan inputs
and outputs included.
