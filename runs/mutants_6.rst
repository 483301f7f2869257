Mutants 6
=========

Sign-off's mutant draws on release 1.9's RTL and the locked bench, whose core-reset run now adds a
one-cycle core reset while reads are refused and asked for again (signoff_lane_12,
signoff_unit_14, and the same in the wide-pitch product, signoff_wide_lane_4 and signoff_wide_4).
The RTL is release 1.8's but for one comment.

=====  ==========================  ==========================  ==========================
level  all mutants                 control logic               survivors
=====  ==========================  ==========================  ==========================
lane   29 of 30 (1.8: 29 of 30)    20 of 20 (1.8: 20 of 20)    2, as in release 1.8
unit   27 of 30 (1.8: 27 of 30)    20 of 20 (1.8: 19 of 20)    11, 19, 20, as in release
                                                               1.8
=====  ==========================  ==========================  ==========================

Equivalent mutants are left out of the counts: two in the unit's whole draw and one in each control
draw. Release 1.8's survivor 99 of the unit's control draw, the read engine's request registers kept
out of reset in lane 1 (``u_lane1.rst_q`` stuck at 1 at rtl/vperm_lane_read.sv:169), is caught by
the locked bench's ``reset_core`` run in both products. The read-turns bench's one-cycle resets
(``make read-reset-fault``, mutants_5) still catch it too.
