SRAM duty 1
===========

The enable duty of every SRAM port in the sign-off workload, measured on
the RTL before the SRAM clock gates are added, and the power that gating
each port's clock with its enable predicts from the Liberty. The RTL is the
frozen RTL and the bench is the locked bench.

What was run
------------

::

  $ make sram-duty

The target runs ``+test=workload +period_ns=1`` in the simulator twice, once
with the file list of design.json and once with that of
designs/vperm_lane.json, with the monitor ``tests/sram_duty_monitor.sv``
bound into every ``fakeregfile_64x64``. The monitor counts the rising edges
of ``rclk`` and ``wclk`` and, at each, whether ``ren_in`` or ``wen_in`` is
high, which are the macro's own pins. It also counts an enable that differs
from its value at the falling edge before, so that a count can not have read
a value that the same edge set. ``scripts/sram_duty.py`` reads both logs
and the Liberty and prints the tables below into
``build/sram_duty/prediction.txt``. Both runs took 8 s together.

Window
------

Sign-off's power check takes its activity from the run named ``workload``
over the whole run, with ``clk`` at the SDC's 1 ns. None of
signoff/vperm.toml, signoff/vperm.common.toml and signoff/vperm_lane.toml
names another run or a window. Their ``[power]`` tables hold only the
locked 1.5 mW a SRAM and the drop runs' feed points. The window used here is
therefore the whole run, from time 0 to the bench's ``$finish``: 11,817
rising edges of ``clk`` in 11,817 ns, the same in both runs and for every
port. The power check of the release run gave ``workload_ns`` = 11,813 at
both levels (release_4), on the final netlists in sign-off's own simulator.
The 4 cycles between the two were not traced.

The lane's sign-off runs the same bench, with the lane at ``dut.u_lane0``.
The lane's file list gave the same 24 monitor lines as the unit's, so the
lane's duties are those of lane 0 in the unit run.

::

  workload: 300 micro-ops, 9600 beats checked, 11817 cycles, 0 refused reads, ...
  BENCH PASS
  sram duty: vperm_tb.dut.u_tbuf.u_bank0.u_macro.u_duty_monitor read 11061 of 11817 edges, 161 changes, 0 late, 11817.0 ns
  sram duty: vperm_tb.dut.u_lane0.u_write.u_queue_ram.u_macro.u_duty_monitor read 2400 of 11817 edges, 4536 changes, 0 late, 11817.0 ns

Estimate
--------

The SRAM's typical Liberty puts 1.345 pJ on each edge of ``rclk`` and of
``wclk``, so gating saves ``(1 - d) x 2 x 1.345 pJ x 1 GHz`` on a port of
duty ``d``. From this is taken the cost of one ``ICGx1_ASAP7_75t_R`` a port
at TT (0.7 V), read from asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib at a 20 ps
clock transition and the 25 fF clock pin as load:

- internal energy on ``CLK`` and ``GCLK``: 1.38 fJ in an enabled cycle and
  1.40 fJ in a disabled one. The ``GCLK`` arcs of the disabled state are
  charged although the output holds, to stay on the safe side.
- the ``CLK`` pin's 2.19 fF switched every cycle, 1.07 fJ.
- 0.30 fJ for each change of the enable, from the ``ENA`` arcs with the
  clock high and its 0.43 fF.
- leakage below 0.4 nW.

That is 2.5 to 2.6 uW a port, 0.061 mW for the unit's 24 gates. At 10 ps and
23 fF, or 80 ps and 46 fF, the unit's figure moves by 0.01 mW at most.

Duties and savings
------------------

Savings are net of the gate's cost, in mW, at 1.0 GHz. Every port saw
``0 late``.

======================================  =====  ===========  ======  ======
SRAM                                    port   enabled      duty    saving
======================================  =====  ===========  ======  ======
``u_lane0.u_staging.u_staging_ram``     read   3886/11817   32.88%  1.803
\                                       write  3887/11817   32.89%  1.803
``u_lane0.u_write.u_queue_ram``         read   2400/11817   20.31%  2.141
\                                       write  2401/11817   20.32%  2.141
``u_lane1.u_staging.u_staging_ram``     read   3887/11817   32.89%  1.803
\                                       write  3887/11817   32.89%  1.803
``u_lane1.u_write.u_queue_ram``         read   2400/11817   20.31%  2.141
\                                       write  2401/11817   20.32%  2.141
``u_lane2.u_staging.u_staging_ram``     read   3888/11817   32.90%  1.802
\                                       write  3887/11817   32.89%  1.803
``u_lane2.u_write.u_queue_ram``         read   2401/11817   20.32%  2.141
\                                       write  2400/11817   20.31%  2.141
``u_lane3.u_staging.u_staging_ram``     read   3887/11817   32.89%  1.803
\                                       write  3887/11817   32.89%  1.803
``u_lane3.u_write.u_queue_ram``         read   2401/11817   20.32%  2.141
\                                       write  2400/11817   20.31%  2.141
``u_tbuf.u_bank0``                      read   11061/11817  93.60%  0.170
\                                       write  2704/11817   22.88%  2.072
``u_tbuf.u_bank1``                      read   11061/11817  93.60%  0.170
\                                       write  2704/11817   22.88%  2.072
``u_tbuf.u_bank2``                      read   11061/11817  93.60%  0.170
\                                       write  2704/11817   22.88%  2.072
``u_tbuf.u_bank3``                      read   11061/11817  93.60%  0.170
\                                       write  2704/11817   22.88%  2.072
======================================  =====  ===========  ======  ======

The lane's own run (``dut.u_lane0`` of the lane's file list):

==============================  =====  ==========  ======  ======
SRAM                            port   enabled     duty    saving
==============================  =====  ==========  ======  ======
``u_staging.u_staging_ram``     read   3886/11817  32.88%  1.803
\                               write  3887/11817  32.89%  1.803
``u_write.u_queue_ram``         read   2400/11817  20.31%  2.141
\                               write  2401/11817  20.32%  2.141
==============================  =====  ==========  ======  ======

The transpose banks are read in nearly every cycle, because the window
reads them in each cycle that it emits a row that is not null, and the
workload keeps it emitting back to back. Their read gates save 0.17 mW a
bank, 0.68 mW of the unit's 40.52 mW.

Predicted power
---------------

The unit's sign-off counts each ``vperm_lane`` at its own run's power, so the
lane's saving enters the unit four times. With each lane at its own duty in
the unit run instead, the unit's figure is the same to 0.01 mW.

============  ============================  =========  ==============
level         sign-off now                  predicted  target
============  ============================  =========  ==============
lane          18.36 mW (signoff_lane_6)     10.48 mW   at most 16.0 mW
unit          110.43 mW (signoff_unit_8)    69.91 mW   at most 95.0 mW
============  ============================  =========  ==============

The lane saves 7.89 mW and the top's banks 8.97 mW. Both predictions are
estimates that rest on the macro's typical Liberty, which is a stand-in
with one energy for every clock edge, and on the locked 1.5 mW a SRAM,
which gating does not change (18 mW of the unit's 69.91 mW).

Seen to fail
------------

With an empty file as the monitor (``make sram-duty DUTY_MONITOR=/dev/null``)
both runs passed and printed no monitor line, and the make call exited 2::

  FAIL build/sram_duty/vperm.log: no line for dut.u_tbuf.u_bank0 read, dut.u_tbuf.u_bank0 write, ...

With a test the bench does not know (``DUTY_PLUSARGS="+test=none
+period_ns=1"``) both runs failed, and the make call exited 2::

  FAIL unit run exited 1, see build/sram_duty/vperm.log
  FAIL lane run exited 1, see build/sram_duty/vperm_lane.log
  FAIL build/sram_duty/vperm.log: the bench did not end with BENCH PASS (BENCH FAIL 1 errors in none, first: cycle 17: unknown test none)

Copies of the unit log with one line dropped, one line reworded and one
``late`` count set to 2, and a missing Liberty folder, each made the script
exit 1 (``no line for dut.u_lane2.u_write.u_queue_ram write``, ``unparsed
line``, ``enable changed between the falling and the rising edge``, ``No
such file or directory``).

Not measured
------------

- The duties come from the RTL in the project's simulator, not from the
  final netlists in sign-off's simulator, whose run is 4 cycles shorter and
  whose random start differs.
- The gated clock nets (the 25 fF pin and its wire) switch only in enabled
  cycles, and the tree's buffer that the gates replace goes away. Neither
  is counted, so the saving is a little larger than predicted.
- The gate's power rests on an assumed transition and load, not on a
  routed clock tree, and the power check may weigh its arcs otherwise.
- The other bench runs, and the shift mode, were not measured.

After the gates landed
----------------------

The plan's review replaced the x1 gate with ICGx8DC (Agassiz-VPERM design review, SRAM clock
gate review). The monitor is now bound into the SRAM wrapper, on its ungated ``clk`` and the
enables of the macro's pins, so that ``make sram-duty`` counts the same cycles with the gates in
place; the run on the gated RTL gave the same 24 counts. With ICGx8DC's cost (about 5 uW a port)
the prediction reads 10.49 mW for the lane and 70.03 mW for the unit.
