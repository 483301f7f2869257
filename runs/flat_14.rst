Flat 14
=======

Flat timing of route_unit_24 with route_lane_13 at 909 ps (``make flat-inputs flat-timing``), with
the groups from the unit's ports and into and out of the SRAMs, and each group's worst path split
by ``scripts/path_shares.py`` (logic is the cells' delay, wire the nets', skew the launching clock's
arrival less the capturing one's). Worst setup at SS, in ps::

  group                slack   logic    wire    skew  extern   check  startpoint
  inside_u_lane0        25.8   768.1    34.9    56.9     0.0   -29.7  u_lane0/u_select.command_op[0]
  inside_u_lane1..3     25.8   768.1    34.9    56.9     0.0   -29.7  (the same path)
  inside_top            35.6   745.0    56.4    54.7     0.0   -21.8  u_plan.row_count_q[19]
  top_to_lane          259.2   481.3    16.1   103.9     0.0   -27.5  u_tbuf.win_data_east[195]
  lane_to_top          232.3   574.3    23.0    37.2     0.0   -21.1  u_lane3/u_mask.stat_mask_valid
  lane2_to_lane1       199.5   543.0    51.4    62.2     0.0   -32.0  u_lane2/u_mask.spill_inner_tx_lane[1]
  from_ports            47.3   209.2    28.0    64.9   500.0   -29.8  rst_n
  to_ports              87.4   278.6     7.7   359.3     0.0  -145.8  u_load.staged[53]
  into_srams           177.0   548.4    19.9    92.9     0.0   -50.0  u_load.source_word[24]
  out_of_srams         381.2   457.3    12.0   -23.3     0.0   -60.9  u_tbuf.u_bank0.u_macro
  sram_gates           426.9   182.0    12.6   143.4     0.0  -123.2  u_window.read_valid

==============================  ==============  ==============
figure                          flat_13         flat_14
                                (1000 ps)       (909 ps)
==============================  ==============  ==============
setup at SS, lanes 0 to 3       +37.9, +44.6,   +25.8 each
                                +44.6, +37.9
setup at SS inside the top      +9.6            +35.6
hold at FF                      +10.9           +9.6
hold at SS                      not listed      +6.3
insertion at SS                 406.1           402.2
skew at SS, at FF               89.9, 61.4      89.6, 57.8
scan inputs to SI alone         not checked     76 of 76
==============================  ==============  ==============

The worst setup path is in each lane, from ``u_select.command_op`` to ``u_select.early_prefix``,
the same in all four placements; the lane alone with each ``lane_index`` held reads +26.0 ps.
``u_plan.row_count_q`` to ``u_plan.plan_*``, the top's worst at 1.0 GHz (+9.6 ps), reads +35.6 ps.
The worst hold at FF is inside lane 2 (``u_result.g_buffer[0].data[22]`` into a scan input) and at
SS ``uop_valid`` into the issue queue. In shift mode setup keeps 6.4 ns and hold 6.3 ps.

Shortest period met at SS, read as 909 ps less the worst slack, as in speed_909_1: the lane
892.8 ps and the top 864.7 ps at sign-off (signoff_lane_8, signoff_unit_10), the flat unit
883.2 ps.

The top's registers span 312.6 to 402.2 ps at SS and the lanes' 335.6 to 362.5 ps; the window
registers, padded to the lanes at FF, arrive last. Own checks on these figures: clock targets 16 of
16, lane port budgets 32 of 32, the lane in its placements 32 of 32, and every path from a
``scan_in`` port ends at an SI pin (``make flat-scan-fault`` fails on ``rst_n``, which reaches 79
D pins). The 1.0 GHz grade on the same layout is grade_1000_1; the crosstalk bound xtalk_bound_2.
