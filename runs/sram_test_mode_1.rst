SRAM test mode 1
================

The lane's mutant draw leaves one mutant standing: ``~test_mode`` stuck at 1
in the write enable of ``u_staging.u_staging_ram``, so that the wrapper's
``write_enable`` is ``wr_en`` alone. It differs from the RTL only while
``test_mode`` is high, and neither the bench nor ``make sram-duty`` ever
raises it. ``make check-sram-test-mode`` now runs the SRAM clock gates in
capture and shift, on the RTL of commit ``3cfdd5a`` (unchanged since).

What it checks
--------------

From the wrapper's RTL, the expected behaviour of both ports is:

=======  =========  =========  ===========================  =====================
mode     test_mode  scan_en    clock edges at the macro     reads and writes
=======  =========  =========  ===========================  =====================
func     0          0          one per enabled cycle        one per enabled cycle
capture  1          0          none                         none
shift    1          1          one per cycle (SE passes)    none
=======  =========  =========  ===========================  =====================

In shift the gates pass the clock, but ``ren_in`` and ``wen_in`` stay low,
so the read data and the array must hold. ``tests/sram_test_mode_tb.sv``
instantiates the unit and forces random enables, addresses and write data
onto the input pins of all 12 SRAM wrappers, the four transpose banks and
both SRAMs of each lane. Forcing was chosen over the design's traffic
because it toggles every port in every mode and leaves the wrapper's own
gating of the enables under test. A force on a wrapper's pin also holds the
net that drives it, so the four banks, which share their enable and address
nets, take one control pattern and a data pattern each, and the run drops
the lanes' assertions, which read the forced ``done_valid``. The run is 209
func cycles (eight in reset), nine loads of 100 shift cycles with one to
four capture cycles between them, and 200 func cycles again, with inputs and
modes changed at falling edges of ``clk``.

A monitor bound into each wrapper counts, by port and mode, the cycles, the
enabled cycles, the edges at ``rclk`` and ``wclk``, the reads and writes that
land (the pin rises with ``ren_in`` or ``wen_in`` high), the read data
changes, and the words that differ between the array at the start and at
the end of each stretch of one mode. ``scripts/sram_test_mode.py`` holds
every port to the table above, requires each enable to be high in every
mode and low in some shift cycles, and requires func to change the read
data and the array, which shows that the counts and the comparison work.
It fails every port on a missing run line, an unparsed line or a run that
did not exit 0, and a port on a missing line of its own.

On the RTL
----------

::

  $ make check-sram-test-mode
  cycles: 209 func before, 20 capture, 900 shift, 200 func after
                                                 func before          capture                   shift              func after
  SRAM                                   port   edges landed  enable edges landed change  enable edges landed change   edges landed
  dut.u_tbuf.u_bank0                     read     105    105       9     0      0      0     432   900      0      0     103    103
  dut.u_tbuf.u_bank0                     write     93     93      12     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank1                     read     105    105       9     0      0      0     432   900      0      0     103    103
  dut.u_tbuf.u_bank1                     write     93     93      12     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank2                     read     105    105       9     0      0      0     432   900      0      0     103    103
  dut.u_tbuf.u_bank2                     write     93     93      12     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank3                     read     105    105       9     0      0      0     432   900      0      0     103    103
  dut.u_tbuf.u_bank3                     write     93     93      12     0      0      0     451   900      0      0     104    104
  dut.u_lane0.u_staging.u_staging_ram    read      92     92       9     0      0      0     469   900      0      0      95     95
  dut.u_lane0.u_staging.u_staging_ram    write    103    103      10     0      0      0     425   900      0      0     103    103
  dut.u_lane0.u_write.u_queue_ram        read     106    106      12     0      0      0     464   900      0      0      97     97
  dut.u_lane0.u_write.u_queue_ram        write    108    108      13     0      0      0     447   900      0      0     111    111
  dut.u_lane1.u_staging.u_staging_ram    read      96     96      11     0      0      0     453   900      0      0      97     97
  dut.u_lane1.u_staging.u_staging_ram    write    105    105       9     0      0      0     457   900      0      0     104    104
  dut.u_lane1.u_write.u_queue_ram        read     100    100      10     0      0      0     453   900      0      0      94     94
  dut.u_lane1.u_write.u_queue_ram        write     97     97      10     0      0      0     410   900      0      0     106    106
  dut.u_lane2.u_staging.u_staging_ram    read      88     88      14     0      0      0     460   900      0      0     108    108
  dut.u_lane2.u_staging.u_staging_ram    write     99     99      12     0      0      0     439   900      0      0     108    108
  dut.u_lane2.u_write.u_queue_ram        read      88     88      10     0      0      0     441   900      0      0     107    107
  dut.u_lane2.u_write.u_queue_ram        write    102    102      11     0      0      0     477   900      0      0     106    106
  dut.u_lane3.u_staging.u_staging_ram    read     101    101       9     0      0      0     476   900      0      0      95     95
  dut.u_lane3.u_staging.u_staging_ram    write     99     99      14     0      0      0     448   900      0      0     101    101
  dut.u_lane3.u_write.u_queue_ram        read      96     96      11     0      0      0     459   900      0      0     115    115
  dut.u_lane3.u_write.u_queue_ram        write     95     95      12     0      0      0     453   900      0      0      95     95

  sram test mode: 24 ports passed, 0 failed

The target took 0.94 s, and two runs gave the same table. CI runs it beside
the SRAM gate check.

Seen to fail
------------

``tests/cases/sram_write_ignores_test_mode.sed`` applies the survivor to a
copy of the wrapper, line 19 only (``wr_en & 1'b1``). Every write port then
fails in capture and in shift, and the make call exits 2 after 1.71 s::

  $ make sram-test-mode-fault
  FAIL dut.u_lane0.u_staging.u_staging_ram write: capture: 10 clock edges reached the macro; capture: 10 writes landed;
    capture: 10 words changed; shift: 425 writes landed; shift: 304 words changed
  sram test mode: 12 ports passed, 12 failed

Two further copies, which are not kept as fault targets, fail as well. With
the read enable's ``~test_mode`` at 1 (line 18) the 12 read ports fail in
the same way (``12 ports passed, 12 failed``), and with SE tied to 0 in
``vperm_sram_clock_gate`` every port misses all 900 shift edges (``0 ports
passed, 24 failed``).

Results
-------

=============================================  ===============  =================================
figure                                         before           sram_test_mode_1
=============================================  ===============  =================================
SRAM ports counted in capture and shift        none             24 of 24
clock edges at a macro pin in capture          not counted      0
shift edges at each macro pin                  not counted      900 of 900
reads and writes landed in capture and shift   not counted      0
lane draw survivor caught outside the draw     no               yes (12 write ports)
=============================================  ===============  =================================

Open
----

- The check runs the RTL with the kit's clock gate model and no delays. It
  does not run the placed or routed netlists, and it checks no timing of the
  gates, which sign-off times in shift (the specification, SRAM clock
  gates).
- The enables are forced, not made by the design, and shift runs at the
  1 ns period rather than the 10 ns shift period. The four banks share one
  enable pattern, as their nets do.
- Capture is 20 cycles with 9 to 14 enabled cycles a port. One seed is run,
  and ``test_mode`` low with ``scan_en`` high is not run.
- The fault copy changes every wrapper, where the draw's mutant sits in the
  staging SRAM of one lane.
