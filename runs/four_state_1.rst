Four-state reset 1
==================

The four-state reset check was run on the unit's RTL (both levels in RTL, with
the SRAM model and the kit's clock gate) and on the lane's placed netlist
written from the current lane placement. Both start from unknown values, hold
``rst_n`` and ``axi_rst_n`` low for 8 ``clk`` cycles with every input idle,
release them at a falling edge of ``clk`` in the low phase of ``axi_clk``, and
watch the control outputs for 64 ``clk`` cycles.

=================================  ===============================================
run                                result
=================================  ===============================================
unit RTL                           9 outputs passed, 0 failed
lane placed netlist                11 outputs passed, 0 failed
=================================  ===============================================

::

  $ make check-four-state
  four-state reset: 9 outputs passed, 0 failed
  four-state reset: 11 outputs passed, 0 failed

Each run takes about a second.

Seen to fail
------------

A copy of the lane's write unit whose ``writeback_valid`` pipeline has no
reset (``tests/cases/writeback_no_reset.sed`` deletes its reset line) makes
``rf_wr_en`` unknown at the unit for the four cycles after the release. The
unknown bits shift through the pipeline and into the write output register,
whose own reset ends with the release:

::

  $ mkdir -p build/owncheck/faults/rtl
  $ sed -f tests/cases/writeback_no_reset.sed rtl/vperm_lane_write.sv > build/owncheck/faults/rtl/vperm_lane_write.sv
  $ make check-four-state-vperm FOUR_STATE_RTL="<design.json's files, with the copy of vperm_lane_write.sv>"
  rf_wr_en first unknown in cycle 1 after the reset release
  rf_wr_en unknown in 4 of 64 cycles
  four-state reset: 8 outputs passed, 1 failed

The make call exited 2. The top's write credit assertion fired in the same
run, because ``stat_written`` follows ``rf_wr_en`` and feeds the credit
counter.

Open
----

- The inputs are idle throughout, so the check says nothing about a reset in
  mid-traffic, which the bench's ``reset_core`` and ``reset_axi`` runs cover in
  two states.
- The unit's placed netlist has not been run in four states, and the lane's
  routed netlist is not yet checked.
- No netlist copy was made to see the lane's netlist run fail. The same
  testbench and verdict serve both runs.
