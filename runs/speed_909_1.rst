Speed 909 1
===========

Release 1.4's synthesized netlists of both levels, unchanged, placed and routed at 909 ps: only
the ``create_clock`` lines of both func constraints moved (``clk`` 909 ps, ``axi_clk`` 1818 ps),
and every port delay kept its absolute value. Both levels reached GDS in about 12 minutes on 8
threads. The flat timing of the routed pair (``flow/flat_timing.tcl``), the sign-off command's
``--only slack,clocks`` at both levels, the port budgets and the placements check were read.
The groups from ports and into and out of the SRAMs were added to the flat timing for this run,
and ``scripts/path_shares.py`` splits each group's worst path into its parts.

Worst setup path of each class in the flat timing at SS, in ps. Logic is the cells' delay, wire
the nets' delay, skew the launch clock's arrival less the capture clock's (a port path counts its
reference register), and check the setup time or output delay::

  group                slack   logic    wire    skew  extern   check  startpoint
  overall              -16.0   299.3    23.3    56.2   500.0   -16.0  scan_in[56]
  top_to_lane          223.6   526.4    20.2    79.3     0.0   -38.5  u_window.beat_addr[5]
  lane_to_top          142.2   664.8    24.6    35.1     0.0   -21.5  u_lane0/u_mask.stat_mask_valid
  lane1_to_lane2       234.9   558.2    28.4    49.2     0.0   -17.3  u_lane1/u_mask.spill_inner_tx_valid
  inside_u_lane0        24.5   795.0    15.7    55.8     0.0   -31.5  u_lane0/lane_number[0]
  inside_u_lane1        25.0   805.9    16.7    59.2     0.0   -16.5  u_lane1/u_select.command_op[0]
  inside_top            23.6   825.3     4.0    58.7     0.0   -17.6  u_plan.row_count_q[7]
  from_ports           -16.0   299.3    23.3    56.2   500.0   -16.0  scan_in[56]
  to_ports               4.5   358.5     3.9   405.8     0.0  -106.3  u_wakeup.wakeup_tag[2]
  into_srams            94.5   629.4    11.8   102.5     0.0   -50.0  u_load.source_word[25]
  out_of_srams         382.2   423.3    20.8    -2.1     0.0   -64.0  u_tbuf.u_bank0.u_macro
  sram_gates           399.1   206.5    10.8   154.6     0.0  -117.0  u_window.read_valid

Inside the levels the paths are logic: wires take 4 to 17 ps of paths of 800 ps, and the
launching clock arrives 56 to 59 ps after the capturing one on the worst path of each level.
``u_plan.row_count_q`` to ``u_plan.plan_cross``, +9.6 ps at 1.0 GHz (flat_13), reads +23.6 ps at
909 ps, since the repairs now work to the shorter period. Every path inside the levels already
keeps the +10 ps asked. The misses are at the ports:

- ``scan_in`` to the first SI pin of each chain, in func mode. Each chain's first flop sits behind
  about 240 ps of hold padding at SS, which shift mode needs against the least input delay, and
  the func-mode input delay of 650 ps then leaves too little of the cycle. Lane sign-off reads
  -70.2 ps (31 of 7,068 endpoints), the top -28.8 ps at the lane's ``scan_in`` budget, flat
  timing -16.0 ps.
- ``rst_n``, which clears several lane registers from the pin itself. Lane sign-off reads -39.5 ps
  setup (``u_write.commit_count``) and -2.7 ps hold at FF (``u_staging.src_valid``), and the top
  reaches the lanes' ``rst_n`` pins with +3.2 to +12.4 ps against their 650 ps budget.
- The lane's ``src_*`` outputs, -23.4 ps against their 700 ps budget (7 of 365 endpoints), while the
  top has +390.9 ps on its side of the source slices.
- The lane's flow report reads -83.3 ps, on ``test_mode`` paths to the SRAM clock gates; the flow
  times the test ports free, sign-off holds them at 0.

Shortest period met at SS, read as 909 ps less the worst sign-off slack (every path here is one
cycle of ``clk`` or a cycle of ``axi_clk`` timed on common edges)::

  level        all paths     without scan_in    limited by
  lane         979.2 ps      948.5 ps           rst_n to u_write.commit_count
  top          937.8 ps      905.8 ps           rst_n to the lanes' rst_n pins
  flat unit    925.0 ps      904.5 ps           u_wakeup.wakeup_tag to wakeup_tag

runs/runs.csv lists this run's stock final-report figures (speed_909_1_lane, speed_909_1_unit),
with the test ports free; the func figures that hold them came later. Other figures: lane cells
22,206 with its 360 spares (21,846 without), top 13,573; flat hold at
FF +10.3 ps; flat skew 86.3 ps at SS, insertion 443.6 ps; port budgets 32 of 32 on the flat
timing; placements 32 of 32 within 3 ps.

Fixes that follow (speed_909_2): synthesis at 909 ps; ``scan_in``'s func-mode setup timed in
shift mode alone (its SI-only fan-out checked by the flat timing); the lane's source and status
outputs given 650 ps of the cycle in place of 700; the route trim's setup step keeps the hold of
every register that a faster cell feeds, not only its own path's; the lane's hold trim floor 8 ps
in place of 6.
