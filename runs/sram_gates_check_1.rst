SRAM gates check 1
==================

Sign-off's mutant draw on the unit (the top's run of route_unit_23) left one new survivor:
``scan_en`` inverted at pin SE of ``u_tbuf.u_bank0.u_read_gate.u_icg``. With SE high in func mode
the gate passes every edge, and the macro's own read enable still blocks the read, so no output
changes and only the clock power rises. The bench can not see it. ``make sram-duty`` now also
binds a gate monitor into every macro, which counts the clock edges at ``rclk`` and ``wclk`` and
those that arrive with the port's enable low, and ``scripts/sram_duty.py`` fails on any such edge
and on a pin whose edges differ from its enabled cycles. The random start can give a gated clock
a rising step at time 0, before the first edge of ``clk``, which the monitor leaves out.

On the RTL of route_unit_23::

  $ make sram-duty
  sram gates: 24 ports in build/sram_duty/vperm.log, every edge at the macro with its enable high, none idle
  sram gates: 24 ports in build/sram_duty/vperm_lane.log, every edge at the macro with its enable high, none idle

On a copy with that mutant (``tests/cases/sram_gate_se_inverted.sed``, one line of
``vperm_sram_clock_gate.sv``), which the target must fail::

  $ make sram-gate-fault
  FAIL build/owncheck/faults/sram_gate/vperm.log: dut.u_lane0.u_staging.u_staging_ram read: 7931 of 11817
    clock edges reached the macro with the port idle
  exit 2

The check runs the workload alone, in func mode. It does not run scan shift, where the gates pass
every edge by design, nor the other bench runs. The monitor's ``make sram-duty`` prediction now
takes release 1.3's sign-off power (110.43 and 18.363 mW) as its starting figures, since
runs/signoff.csv holds the gated layouts' power.
