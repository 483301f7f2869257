Mutants 4
=========

The unit's mutant draw on release 1.7's RTL (signoff_unit_12, signoff_wide_2) catches 27 of 30
and 20 of 20 in control logic, as before, with three survivors:

- 11: ``u_lane0.u_staging.read_valid`` stuck at 1 in ``data_valid <= 1'b0;``
  (rtl/vperm_lane_staging.sv:84), so lane 0's staging data stage reads valid while the lane is
  held in reset;
- 19: ``scan_en`` inverted at the SE pin of ``u_tbuf.u_bank0.u_read_gate.u_icg``, the bank read
  gate's test enable of release 1.6's draw;
- 20: ``u_lane1.lane_number[0]`` stuck at 1, where lane 1's number has bit 0 at 1 already, so
  the mutant is equivalent.

Survivor 11 is new in this draw, which moves with the RTL. The locked bench does not see it,
because the false loads fall in reset and every slice is written again before it is read. The
source-slice check (``make check-slices``) was run on a copy of the RTL with the same edit in
the lane module, so in every lane::

   FAIL +test=basic: slice check: cycle 13: lane 0: src_valid with no source slice due
   ...
   check-slices: 0 passed, 12 failed

It fails in every run at cycle 13, in lane 0 first, on the false source load during reset. The
draw's own mutant changes lane 0 alone, which the check reports the same way, but that single-lane
copy was not run. Survivor 19 is caught by the SRAM gate check (sram_gates_check_1). Survivor 20
needs no test. The four-state check was run on the same copy and ended in error without a
failed output; it was not read further.
