Mutants 5
=========

Sign-off's mutant draws on release 1.8's RTL (signoff_lane_11, signoff_unit_13, and the same in the
wide-pitch product, signoff_wide_lane_3 and signoff_wide_3).

=====  ==========================  ==========================  ==========================
level  all mutants                 control logic               survivors
=====  ==========================  ==========================  ==========================
lane   29 of 30 (1.7: 29 of 30)    20 of 20 (1.7: 20 of 20)    2, as in release 1.7
unit   27 of 30 (1.7: 27 of 30)    19 of 20 (1.7: 20 of 20)    11, 19, 20 as in release
                                                               1.7, and 99 (control)
=====  ==========================  ==========================  ==========================

The new survivor, in the unit's control draw::

   survivor 99 (control): rtl/vperm_lane_read.sv:169: u_lane1.rst_q stuck at 1 in 'if (!rst_q) begin',
   in the logic of u_lane1.u_read.rf_rd_req

With the read engine's request and return registers kept out of their reset, a core reset of one
cycle leaves them free in the cycle after it, while the pending and refused words still hold their
old values, so the lane requests a word that no micro-op in flight reads. A longer reset clears the
words first and hides the edit. The locked bench's one-cycle core resets come when no read is
pending, so no run sees it.

Better test
-----------

The read-turns bench (``make check-read-turns``, tests/read_turns_tb.sv) now pulses a one-cycle core
reset, ``rst_n`` low for one cycle and ``rst_q`` low in the next, at each of the first 40 cycles of
a run of eight whole slots under turns of periods 3 and 97, and fails a run with a request or a
staged word in the 16 cycles after the reset (80 runs). On the RTL all 197,450 runs pass. On a copy
with the survivor's edit (``make read-reset-fault``, tests/cases/read_pipeline_reset_ignored.sed,
line 169's ``if (!rst_q)`` made ``if (1'b0)``) the bench fails all 80 reset runs::

   FAIL period 3 phase 1 reset after 1 cycles: 6 cycles with a request or a staged word after a one-cycle reset
   read turns: 197370 runs passed, 80 failed

CI runs the bench. The survivor stays in the sign-off draw, which runs the locked bench alone.
