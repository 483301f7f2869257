Speed, wide-pitch outline 1
===========================

The wide-pitch product (``make PRODUCT=vperm_wide lane-gds lane-views unit-gds``) at 909 ps, from
its first route to the layouts of release 1.6. The lane carries the crosstalk fix of
xtalk_bound_3 from its first route on. Each run was judged on the flow's figures against the lane's
budget views, the flat timing and the crosstalk bound.

First run
---------

Lane ``84faa8f95395`` and top ``782db8de1306`` (commit ``cf39869``, rebuilt byte for byte in a
clean folder). Worst setup at SS of each class, split by ``scripts/path_shares.py``, in ps::

  group                slack   logic    wire    skew  extern   check  startpoint
  inside_u_lane0..3     32.5   754.1    39.3    51.9     0.0   -30.1  u_lane0/u_select.command_op[0]
  inside_top            21.1   751.1    58.4    58.3     0.0   -34.1  u_plan.row_count_q[27]
  top_to_lane_seq      179.7   545.0    42.6    87.1     0.0   -33.4  u_window.beat_valid[1]
  top_to_lane_win      264.4   482.9    14.1   105.2     0.0   -21.2  u_tbuf.win_data_east[246]
  lane_to_top_stat      89.2   677.1    70.8    29.1     0.0   -21.5  u_lane0/u_mask.stat_mask_valid
  lane_to_top_src      396.3   390.0    27.3    25.0     0.0   -49.2  u_lane3/u_staging.src_data[19]
  lane2_to_lane1       198.5   549.1    49.0    61.5     0.0   -29.6  u_lane2/u_mask.spill_inner_tx_lane[1]
  lane1_to_lane2       221.4   484.2    86.9    65.5     0.0   -29.6  u_lane1/u_mask.spill_inner_tx_lane[1]
  from_ports            24.4   200.1    52.3    72.0   500.0   -30.3  rst_n
  to_ports              24.2   337.0     2.4   403.0     0.0  -112.4  u_issue.uop_ready
  into_srams           129.1   592.3    18.9    97.5     0.0   -50.0  u_load.source_word[24]
  out_of_srams         345.1   488.5     6.5    -7.4     0.0   -55.2  u_tbuf.u_bank0.u_macro
  sram_gates           405.9   203.8    13.0   146.3     0.0  -118.9  u_window.read_valid

Every bus between the levels keeps over 89 ps, and the lanes' select logic 32.5 ps. Three things
missed:

- The top's flow missed the lanes' reset budget by 40.8 ps. A delay cell on the reset trunk, put
  there for the top's own synchronizer, took 44 ps at SS from every lane's reset (the reset runs
  up to 264 um, to lane 3's outer edge).
- Under the crosstalk bound the reset to lane 3's write logic fell to -14.5 ps, and a port input
  into the issue queue to -5.8 ps of hold.
- Skew across the unit was 93.4 ps at SS. The window branch, fed from the root, took eight pad
  cells to meet the lanes at FF and put its registers 34 ps after the lanes at SS
  (trial_route_wide_1 read 100.6 ps before routing).

Fixes, one run each
-------------------

=====  ===============================================  ==========  ========  =======  ==============
run    change                                           top flow    flat SS   skew SS  bound
                                                        setup (ps)  (ps)      (ps)     (ps)
=====  ===============================================  ==========  ========  =======  ==============
1      first run                                        -40.8       +21.1     93.4     -14.5 / -5.8
2      reset trunk kept from hold padding, reset nets   -13.0       +32.5     94.9     +5.3 / -3.3
       at twice the spacing, single-end hold floor
       20 ps
3      the wide lane's reset split at 675 ps (and a     -17.3       +6.0      100.1    -5.7 / +3.4
       50 ps hold window, tried and undone)
4      window branch fed from the west arm              -10.6       +10.3     82.8     -8.9 / -3.4
5      window gates on branches off both arms, hold     -28.3       +13.4     70.4     -27.1 / -0.2
       floor back at 10 ps (release 1.6)
=====  ===============================================  ==========  ========  =======  ==============

Run 3 moved the lane's reset hold window to 50 ps first, so that the top needed no delay cell in
front of lane 2's reset pin; the lane then padded its own reset registers and lost 43 ps of setup,
so only the setup split (675 ps) was kept. Run 4 kept the window branch's insertion in wire, like
the lanes' arms, and cut skew by 17 ps, but it loaded the west arm alone and spread the H-tree's
taps by 15.6 ps. Run 5 split the window branch between both arms and dropped the hold floor,
which had taken hold buffers to 6.3% of the top's cell area. Two further tries in the route trim
and the single-end padding (hold at SS as well, and stronger drivers on the top's long nets) were
judged at the flow and undone, because they left the scan hop and the output paths where they
were and cost 1,206 resized drivers.

Release 1.6 keeps run 5 (lane ``62e4bd4fda3f``, top ``2fb681854344``). Worst setup at SS::

  group                slack   logic    wire    skew  extern   check  startpoint
  inside_u_lane0..3     28.1   791.7    23.8    53.8     0.0   -17.1  u_lane0/u_select.command_row[1]
  inside_top            20.3   699.8   117.4    57.1     0.0   -32.7  u_plan.row_count_q[19]
  top_to_lane_seq      234.1   469.1    59.1    95.4     0.0   -30.0  u_window.beat_valid[0]
  lane_to_top_stat     173.8   592.9    77.1    20.3     0.0   -23.3  u_lane3/u_mask.stat_mask_valid
  lane2_to_lane1       202.0   521.6    69.1    62.4     0.0   -32.4  u_lane2/u_mask.spill_inner_tx_lane[1]
  from_ports            22.1   206.2    49.8    66.8   500.0   -34.0  rst_n
  to_ports              13.4   344.9     1.6   401.4     0.0  -117.7  u_wakeup.wakeup_tag[0]
  into_srams           168.6   549.7    14.7   104.6     0.0   -50.0  u_load.source_word[25]

What stays open
---------------

After three attempts at the top's clock and reset, the wide product signs off at 909 ps but misses
these targets (signoff/pending):

- the crosstalk bound, -27.1 ps setup and -0.2 ps hold (xtalk_bound_3);
- the top's flow against the lane's budget views, -28.3 ps setup, on register-file inputs of
  lanes 1 and 2 behind the hold padding for their 0 ps hold budget;
- port budgets in four of 32 groups: status outputs of lanes 1 and 2 up to 8.3 ps early against
  their -40 ps hold budget, register-file inputs of lane 2 4.2 ps late, and lane 3's scan inputs
  24.5 ps over their 3.4 ns shift budget;
- the H-tree's tap spread, 11.0 ps at SS and 11.1 ps at FF against 10 ps;
- the wide lane's own sign-off margins, setup +8.6 ps and hold +4.2 ps against +10 and +5
  (signoff_wide_lane_1).

The 1.0 GHz grade meets every figure on the same layout (grade_1000_wide_1), so no slower period
is needed for a grade that signs off.
