Serial capture 1
================

The own check of the middle-edge capture of ``serial_data``, on the RTL of
commit ``21cc333``. ``serial_data`` is on ``clk`` and takes
``s_axi_wdata[2]`` at every ``clk`` edge of a data take, also at the middle
edge of an ``axi_clk`` cycle, where the AXI inputs may still move. The bench
moves them once an ``axi_clk`` cycle, so every value it offers at a middle
edge is the one taken again at the next ``axi_clk`` edge, and it can not
show the argument of the SERIAL note.

What it checks
--------------

``tests/serial_capture_tb.sv`` runs two copies of the unit on the same
traffic, in four states. The master's outputs change 0.05 ns after each
``axi_clk`` edge. The steady copy gets the values for the next edge at once.
The moving copy gets wrong or unknown ``s_axi_wvalid`` and
``s_axi_wdata[2]`` (unknown, complemented, or a take with bit 2
complemented) and takes the true values only at 1.1 ns, the interface's
latest input change, past the middle ``clk`` edge at 1.0 ns. The master
writes MODE with SERIAL set and cleared, with address and data together,
address first and data first (one to three cycles apart), with SLVERR
writes that carry bit 2, held responses, MODE and STATUS reads, and two AXI
resets. Micro-ops with random words are offered in most cycles, every read
is granted with random data and every cycle offers a write slot.

In every ``clk`` cycle from the reset release the copies must agree on
``mode``, ``serial``, every AXI output, ``uop_ready``, ``wakeup_valid``,
``wakeup_tag``, ``rf_rd_req`` and ``rf_wr_en``, and the steady copy's control
outputs, ``mode`` and ``serial`` must be known. The run also fails when a
case falls short of its count: five setting and five clearing writes of each
order, five rejected writes with bit 2, 20 held responses, 20 MODE reads
with SERIAL set and 20 with it clear, 100 micro-ops taken each way, both AXI
resets and 100 middle-edge takes of a wrong or unknown bit.

On the RTL
----------

::

  $ make check-serial-capture
  serial capture: 100386 cycles passed, 0 failed

The log counts the cases:

::

  writes changing SERIAL, together: 154 set, 167 cleared
  writes changing SERIAL, address first: 166 set, 160 cleared
  writes changing SERIAL, data first: 169 set, 160 cleared
  rejected writes with bit 2 set: 423, held responses: 1968
  MODE reads: 5456 with SERIAL set, 4836 clear
  micro-ops taken: 641 with SERIAL set, 2823 clear
  SERIAL rose 489 times and fell 489 times, 2 AXI resets
  middle-edge takes with a wrong or unknown bit 2: 31831

The run took 5.4 s. On the RTL of commit ``531995f``, which gates the SRAM
clocks, the check and the faulty copy below gave the same count lines. Both
survivors of serial_mutants_1,
``take_without_wvalid`` and ``serial_data_on_axi_clk``, pass it with the same
count line, as their equivalence predicts.

Seen to fail
------------

``tests/cases/serial_middle_capture.sed`` makes ``serial_data`` load only at
the middle ``clk`` edge (``if (data_take && !axi_clk)``), so that SERIAL
takes the value sampled there. The check fails on that copy from the first
write, and the make call exits 2:

::

  $ make serial-capture-fault
  serial capture: 27 cycles passed, 100359 failed
  cycle 17: copies differ: uop_ready 1/1, SERIAL 1/0, MODE 11/11, rdata 00000000/00000000, ready aw 0/0 w 0/0, bvalid 1/1
  cycle 18: copies differ: uop_ready 0/0, SERIAL 1/0, MODE 11/11, rdata 00000000/00000000, ready aw 1/1 w 1/1, bvalid 0/0

From cycle 47 the moving copy's ``serial`` is unknown, taken from an unknown
bit at a middle edge, and so are its ``uop_ready`` and its MODE reads (cycle
80: ``rdata 0000000X/00000005``). Its tag queue assertions then fire on the
unknown acceptances. The bench passes all 12 runs on the same copy:

::

  $ make -s sim SIM_RTL="<design.json's files, with the copy of vperm_axi.sv>" SIM_DIR=build/owncheck/faults/serial_capture/sim
  +test=basic: BENCH PASS
  ...
  +test=serial_reset: BENCH PASS

Results
-------

==============================================  =====================  =====================
figure                                          before                 serial_capture_1
==============================================  =====================  =====================
AXI inputs moved between ``axi_clk`` edges      never                  every ``axi_clk`` cycle
cycles compared with the undisturbed copy       none                   100,386, all equal
middle-edge takes of a wrong or unknown bit     none                   31,831
middle-edge capture caught                      no (bench 12 of 12)    yes (100,359 cycles)
==============================================  =====================  =====================

Open
----

- The check runs the RTL with no delays, so only the values at the ``clk``
  edges matter. It does not run a netlist, and an unknown value stands for
  an unknown capture, not for a flop that resolves late.
- Only ``s_axi_wvalid`` and ``s_axi_wdata[2]`` move between edges, the two
  inputs of the multicycle path. The other AXI inputs change once an
  ``axi_clk`` cycle.
- The faulty copy reads ``axi_clk`` in a ``clk`` process, which marks the
  middle edge only because the testbench changes ``axi_clk`` before ``clk``
  in the same time step.
- One seed is run. Micro-op results are not checked here, which the bench
  does.
