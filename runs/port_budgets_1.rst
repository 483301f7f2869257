Port budgets 1
==============

The lane ``vperm_lane`` is signed off alone, with port delays that stand for the budgets of the
integration notes (Integration notes, Lane port budgets). The unit places it four times. This run
checks, on the flat timing of both routed levels, that each placement leaves the lane what its
sign-off assumed, at SS and FF in func and shift mode. ``scripts/port_budgets.py`` does the
judging and runs in ``make signoff`` after the flat timing (log
``build/signoff_all/port-budgets.log``). On the current layouts it fails: 19 of the 32 port groups
of the four lanes are over budget or below 0 for hold.

Inputs
------

The inputs are the copies in ``build/flat/inputs`` that ``flat_2`` read, the layouts of
``route_unit_10`` and ``route_lane_3``:

==========================  ========================  ========================================
file                        written                   sha1
==========================  ========================  ========================================
``vperm/6_final.def``       2026-12-20 21:09:29.15    0b52dc2527391e0acb7f9ab95b44fe48f3cfd182
``vperm_lane/6_final.def``  2026-12-20 19:45:07.79    b16394cd0c7851ab2527f5f2ab1b9a384d5f56c5
==========================  ========================  ========================================

The four sessions ran one after another into a folder of their own, in 58 s::

  make flat-timing FLAT_DIR=build/budgetdev FLAT_INPUTS=build/flat/inputs

Their ``summary.txt``, ``paths.txt`` and ``annotation.txt`` are byte for byte those of
``flat_2``, so the new part of ``flow/flat_timing.tcl`` changes none of the earlier outputs.

Method
------

Each session now also writes ``lane_ports.txt``. It has one line for every pin of every lane
instance (3,692 in all, ``clk`` aside) and a clock reference for each lane. A pin is timed at the
leaf pins of its net, an input at the lane's own cells and an output at the lane's own driver.
The whole wire of the top is then counted as outside the lane, and so is the lane's short stub
from its pin to its port buffer. An input gives its earliest and latest data arrival, an output
its hold and setup required time, each with the launching clock. A pin that the simulation of
constants holds gives its value and whether a tie cell or the case analysis holds it, and an
output that nothing in the top loads is written as open. The reference of a lane is the early
and late arrival at its clock pin (``clkbuf_0_clk/A``), and the mean early and late arrival over
its 3,446 rising-edge registers, clock gates left out, as the lane's SDC takes them.

The lane's SDC gives every port delay with ``-reference_pin`` on the register nearest the lane's
mean clock arrival, and sign-off's timer counts a ``-max`` delay from that pin's late arrival and
a ``-min`` delay from its early arrival, at inputs and outputs alike, with the setup and hold
uncertainty (30 and 10 ps) on the output checks and no CRPR against the reference (as the lane's
sign-off reports show). Flat, the lane's registers also carry the top's part of the tree, which
reaches the registers that capture an input on the early arrival at the lane's clock pin for setup
and on the late one for hold, and the registers that launch an output the other way round. The
lane's sign-off assumptions therefore hold in a placement when these figures keep to their limits:

==============  ================================  ==========
figure          formula                           limit
==============  ================================  ==========
input setup     ``A_max - (M_late - S)``          budget
input hold      ``A_min - (M_early + S)``         >= 0
output setup    ``P + M_late - 30 - R_setup``     budget
output hold     ``M_early + 10 - R_hold``         >= 0
==============  ================================  ==========

Here ``A`` is the data arrival and ``R`` the required time at the leaf pin, ``M_early`` and
``M_late`` the lane's mean early and late register arrival, ``S`` the early-to-late spread at the
lane's clock pin (18.5 ps at SS, 10.9 ps at FF) and ``P`` the lane's period (1000 ps in func,
10000 ps in shift). The spread ``S`` is the derate of the top's part of the tree, which the lane
alone never sees. It cancels at an output, because the launch and the reference move together. The
period and the uncertainties are read from the lane's SDC of each mode.

Three small terms are left out:

- The driving cell of the lane's SDC adds its load-dependent delay (a few ps) after each input
  delay. Leaving it out is safe for the setup figures and costs the hold figures the same few
  ps the other way.
- The required times at the lane's drivers carry the timer's CRPR credit (the hold required of
  ``u_lane1/src_data[5]`` at SS, 347.5 ps, is that of its full path report less 0.7 ps of wire).
  The arrivals at the inputs carry none. That is safe and costs at most the spread of the shared
  tree (16 ps at SS at ``clk_branch_west``) on paths from the top's registers, and nothing on
  paths from the unit's ports.
- The lane's stub from its pin to its port buffer counts outside. On ``u_lane0/rf_rd_gnt`` the
  whole net, the top's wire and the stub, takes 0.7 ps.

The budgets are a small table in the script, after the integration notes, and every port in
shift mode has 3,200 ps. The port list is that of the lane netlist the sessions read. Every
port must fall into exactly one group, must be found on every instance in every session, and
must be timed from ``clk``, unless it is listed in the script as a pin without a path:

==========================  ==========================  ======================================
pins                        lanes, modes                status and reason
==========================  ==========================  ======================================
``lane_index``              all, both                   constant, tied to the lane's number
``scan_en``, ``test_mode``  all, both                   constant, case analysis (0 in func, 1
                                                        in shift)
``rst_n``                   all, shift                  constant, case analysis (1)
``spill_outer_rx_*``        ``u_lane0``, ``u_lane3``    constant, tied idle at the row ends
``spill_outer_tx_*``        ``u_lane0``, ``u_lane3``    open at the row ends
``src_valid``               all, both                   open, the top reads it only in an
                                                        assertion
==========================  ==========================  ======================================

A listed pin must show the listed status, value and source. Any other constant, open, untimed
or unconnected pin fails, and so does a listed pin that turns out timed.

Results
-------

Worst figure over the four sessions, in ps. The setup worst is the pin with the least margin to
its budget in any session, and every one of them is a func figure:

=======  =====================  ===  =====================================  ======  ======  =====================================  =====  =======
lane     ports                  dir  setup, worst pin                       ps      budget  hold, worst pin                        ps     verdict
=======  =====================  ===  =====================================  ======  ======  =====================================  =====  =======
u_lane0  ``rf_*``               in   ``rf_rd_data[4]`` (func SS)            +578.4  400     ``rf_rd_data[35]`` (func FF)           +43.6  FAIL
u_lane0  ``rf_*``               out  ``rf_wr_addr[4]`` (func SS)            +489.5  400     ``rf_wr_en`` (func FF)                 +4.7   FAIL
u_lane0  ``seq_*``, ``win_*``   in   ``win_data[104]`` (func SS)            +565.7  500     ``win_data[201]`` (func FF)            +66.7  FAIL
u_lane0  ``src_*``, ``stat_*``  out  ``src_data[28]`` (func SS)             +592.0  700     ``stat_staged_word[0]`` (func FF)      +46.6  pass
u_lane0  ``spill_*_rx_*``       in   ``spill_inner_rx_valid`` (func SS)     +260.8  500     ``spill_inner_rx_mask[24]`` (func FF)  +58.3  pass
u_lane0  ``spill_*_tx_*``       out  ``spill_inner_tx_valid`` (func SS)     +415.4  700     ``spill_inner_tx_mask[6]`` (func FF)   +24.8  pass
u_lane0  reset, index, test     in   ``scan_in[15]`` (func SS)              +782.3  650     ``scan_in[2]`` (func FF)               +56.3  FAIL
u_lane0  reset, index, test     out  ``scan_out[0]`` (func SS)              +741.1  650     ``scan_out[12]`` (func FF)             +46.9  FAIL
u_lane1  ``rf_*``               in   ``rf_rd_data[47]`` (func SS)           +708.3  400     ``rf_rd_data[55]`` (func FF)           +42.9  FAIL
u_lane1  ``rf_*``               out  ``rf_wr_data[7]`` (func SS)            +734.8  400     ``rf_wr_data[31]`` (func SS)           +6.2   FAIL
u_lane1  ``seq_*``, ``win_*``   in   ``win_data[56]`` (func SS)             +367.5  500     ``seq_pf_reg[4]`` (func FF)            +25.2  pass
u_lane1  ``src_*``, ``stat_*``  out  ``stat_mask_valid`` (func SS)          +566.4  700     ``src_data[5]`` (func SS)              -37.1  FAIL
u_lane1  ``spill_*_rx_*``       in   ``spill_inner_rx_mask[15]`` (func SS)  +414.1  500     ``spill_outer_rx_valid`` (func FF)     +46.6  pass
u_lane1  ``spill_*_tx_*``       out  ``spill_inner_tx_valid`` (func SS)     +558.7  700     ``spill_outer_tx_mask[14]`` (func FF)  +34.7  pass
u_lane1  reset, index, test     in   ``scan_in[15]`` (func SS)              +719.9  650     ``scan_in[6]`` (func FF)               +49.7  FAIL
u_lane1  reset, index, test     out  ``scan_out[15]`` (func SS)             +681.4  650     ``scan_out[5]`` (func FF)              +29.8  FAIL
u_lane2  ``rf_*``               in   ``rf_rd_data[25]`` (func SS)           +640.5  400     ``rf_rd_data[35]`` (func FF)           +50.7  FAIL
u_lane2  ``rf_*``               out  ``rf_wr_data[3]`` (func SS)            +723.9  400     ``rf_wr_data[1]`` (func SS)            -16.0  FAIL
u_lane2  ``seq_*``, ``win_*``   in   ``win_cmd_target[1]`` (func SS)        +328.0  500     ``seq_pf_reg[1]`` (func FF)            +25.2  pass
u_lane2  ``src_*``, ``stat_*``  out  ``stat_mask_valid`` (func SS)          +470.3  700     ``src_data[54]`` (func SS)             -37.8  FAIL
u_lane2  ``spill_*_rx_*``       in   ``spill_inner_rx_mask[23]`` (func SS)  +429.3  500     ``spill_outer_rx_valid`` (func FF)     +45.4  pass
u_lane2  ``spill_*_tx_*``       out  ``spill_inner_tx_lane[1]`` (func SS)   +576.2  700     ``spill_outer_tx_mask[14]`` (func FF)  +36.5  pass
u_lane2  reset, index, test     in   ``scan_in[15]`` (func SS)              +723.0  650     ``rst_n`` (func FF)                    +29.4  FAIL
u_lane2  reset, index, test     out  ``scan_out[0]`` (func SS)              +649.7  650     ``scan_out[6]`` (func FF)              +19.0  pass
u_lane3  ``rf_*``               in   ``rf_rd_data[12]`` (func SS)           +580.7  400     ``rf_rd_data[57]`` (func FF)           +43.1  FAIL
u_lane3  ``rf_*``               out  ``rf_wr_addr[4]`` (func SS)            +496.3  400     ``rf_wr_en`` (func SS)                 -1.5   FAIL
u_lane3  ``seq_*``, ``win_*``   in   ``win_data[181]`` (func SS)            +553.9  500     ``seq_stg_kind[1]`` (func FF)          +60.2  FAIL
u_lane3  ``src_*``, ``stat_*``  out  ``stat_mask_valid`` (func SS)          +668.0  700     ``stat_mask_count[15]`` (func FF)      +46.7  pass
u_lane3  ``spill_*_rx_*``       in   ``spill_inner_rx_mask[45]`` (func SS)  +266.5  500     ``spill_inner_rx_mask[11]`` (func FF)  +63.2  pass
u_lane3  ``spill_*_tx_*``       out  ``spill_inner_tx_valid`` (func SS)     +413.8  700     ``spill_inner_tx_mask[7]`` (func FF)   +23.8  pass
u_lane3  reset, index, test     in   ``scan_in[7]`` (func SS)               +760.4  650     ``rst_n`` (func FF)                    +48.4  FAIL
u_lane3  reset, index, test     out  ``scan_out[2]`` (func SS)              +740.8  650     ``scan_out[11]`` (func FF)             +29.0  FAIL
=======  =====================  ===  =====================================  ======  ======  =====================================  =====  =======

"reset, index, test" stands for ``rst_n``, ``lane_index``, ``scan_*`` and ``test_mode``. Every
listed pin without a path showed the listed status in every session, and no other pin was
found without a path. The check ends::

  FAIL  u_lane1 rf_* in: 66 pins over budget in func fast, func slow, shift slow, worst rf_rd_data[47] +708.3 ps against 400 (func slow)
  FAIL  u_lane1 rf_* out: 90 pins over budget in func fast, func slow, shift slow, worst rf_wr_data[7] +734.8 ps against 400 (func slow)
  ...
  FAIL  u_lane2 src_* stat_* out: 74 pins below 0 in func fast, func slow, shift fast, shift slow, worst src_data[54] -37.8 ps (func slow)
  FAIL  u_lane3 rf_* out: 4 pins below 0 in func fast, func slow, shift fast, shift slow, worst rf_wr_en -1.5 ps (func slow)
  port budgets: 13 of 32 lane port groups within budget, 21 failures

Every flat path still meets timing (``flat_2``). The budgets fail because the top spends the
slack that the lane's short paths leave. The likely cause is that the top is built against the
lane's timing views, which give the lane's real delays and no budget, so its repair was free to
fill the paths at the lane boundary with buffers. On the register-file inputs the top spends
342 ps where the budget gives it 50, with five hold buffers and two slew buffers on
``rf_rd_data[111]`` to lane 1 (path shortened)::

    701.0 ^ input external delay
    748.2 ^ load_slew15426/Y (BUFx2_ASAP7_75t_R)
    828.5 ^ hold8227/Y (BUFx2_ASAP7_75t_R)
   1039.5 ^ hold8231/Y (BUFx2_ASAP7_75t_R)
   1105.1 ^ u_lane1/input44/Y (HB1xp67_ASAP7_75t_R)

The register-file outputs cross nine buffers to the unit's pin (347 ps on ``rf_wr_data[71]``
from lane 1), the scan ports of lane 0 six each (202 ps on ``scan_out[0]`` and 255 ps on
``scan_in[15]``, against 150), and the window bit 104 of lane 0 eleven
(``u_tbuf.win_data_west[104]``, 66 ps over its 500). The worst hold figure, ``src_data`` of
lanes 1 and 2 into ``u_tbuf.source``, comes from a capture register that is clocked late. It
sits behind the transpose-buffer gate and is clocked at 339.0 ps early at SS, 38.6 ps after lane
1's mean early arrival, so the lane's outputs into it would need a minimum output delay of
-37 ps. The ``stat_*`` hold figures below 0 (down to -35.4 ps on ``u_lane1/stat_staged_word``)
were not traced.

Where a lane pin reaches a port of the unit (``rf_*``, ``scan_*``, ``rst_n``), the far side of
the path is the unit's own port delay, which also has a reference pin. The router's timer reads
that reference differently from sign-off's at outputs. It counts the unit's output delay from the
early arrival of the unit's reference register plus CRPR for setup, and from its late arrival
less CRPR for hold, where sign-off's timer takes the late arrival for setup and the early one for
hold. On the two paths looked at, this raises the setup figure of ``u_lane1/rf_wr_data[7]`` by
29 ps and lowers the hold figure of ``u_lane2/rf_wr_data[1]`` by 45 ps. Read as sign-off reads
the unit's SDC, the two ``rf_*`` hold failures (-16.0 and -1.5 ps) would likely pass and
``u_lane1/scan_out[15]`` would sit about at its budget, while the other failures keep 40 ps and
more. The check reads the flat timing as the router gives it, which is the safe side.

Shift mode fails on the same ports against 3,200 ps (``rf_*`` in 3,358 and out 3,385,
``scan_in`` 3,282 and ``scan_out`` 3,241, all at SS). The figures of the lane-to-lane and
top-to-lane paths do not depend on the period and keep far inside 3,200 ps.

Seen to fail
------------

Copies of the four tables were changed one at a time, and each change added its own failure to
those above:

- ``u_lane1 spill_inner_rx_mask[3]`` with its latest arrival raised by 150 ps at func SS::

    u_lane1  spill_*_rx_*                       in   134  spill_inner_rx_mask[3]    +537.1    500  func slow   spill_outer_rx_valid      +46.6  func fast   FAIL
    FAIL  u_lane1 spill_*_rx_* in: 1 pin over budget in func slow, worst spill_inner_rx_mask[3] +537.1 ps against 500 (func slow)

- ``u_lane2 win_data[17]`` removed from the shift SS table::

    FAIL  u_lane2/win_data[17] not in .../bad_removed/shift_slow/lane_ports.txt

- ``u_lane2 rf_wr_slot`` written as a tied constant, and ``u_lane3 stat_commit`` as untimed::

    FAIL  u_lane2/rf_wr_slot constant 0 (tie) in func fast, expected to be timed
    FAIL  u_lane3/stat_commit untimed in shift fast, no path at u_lane3/output832/Y

- a copy of the lane netlist with an output ``dbg_state`` added (and rows for it), given with
  ``--lane-netlist``::

    FAIL  u_lane0/dbg_state (output) falls in no budget group or in several

- a timed pin whose earliest figure was replaced by ``-``::

    FAIL  .../bad_num/func_slow/lane_ports.txt:11: timed pin without figures: port u_lane0 rf_rd_addr[0] output timed u_lane0/output543/Y - 840.87 clk^

- the shift FF table missing::

    FAIL  .../bad_missing/shift_fast/lane_ports.txt: No such file or directory

Not checked
-----------

- The 5 fF load and the BUFx4 drive that the lane's SDC puts on its ports were not compared with
  the real loads and drivers of the top, nor the slews at the lane's pins.
- The typical corner was not run, as in the flat timing.
- The reading of the unit's output delays above was not rerun with sign-off's timer, which
  cannot join the two SPEF files of the flat run (1,483 drivers left without parasitics).
- The budgets stand in the script and in the integration notes alike, and ``make signoff`` does
  not hold the two equal, or either of them equal to the lane's SDC.
