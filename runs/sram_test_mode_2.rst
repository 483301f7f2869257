SRAM test mode 2
================

The SRAM test-mode check of sram_test_mode_1 ran the unit's RTL with one
seed. It now runs seeds 1 and 2, each a run of its own with its own table
and verdict, and the same bench also runs on the routed netlists of both
levels. The netlists are those of route_lane_13 (lane DEF sha1
``afc877191f74``) and route_unit_24 (top DEF sha1 ``be86165052af``), and the
RTL, bench and scripts are those of commit ``1f3f901``.

Seeds
-----

Each seed goes to the simulator as ``--seed`` and to the bench as ``+seed``.
The bench reseeds its main process from ``+seed`` and now makes every draw
there, the idle draw before reset included, so the RTL table of seed 1
differs from the one in sram_test_mode_1. The run line carries a signature
of every value drawn::

  sram test run: seed 2, stream 4b4ced99, 209 func before, 20 capture, 900 shift, 200 func after cycles

``scripts/sram_test_mode.py`` fails a run whose line names another seed than
the one it was given, and the target fails when two seeds drew the same
stream. With ``SRAM_TEST_SEEDS="1 1"`` both runs pass and the target still
ends in error with ``FAIL 2 seeds drew 1 different streams``. The draws
follow ``+seed``: ``--seed 2 +seed=1`` gave stream ``eb09bd70``, as seed 1
does. With the reseed taken out of a copy of the bench, ``--seed 1`` and
``--seed 2`` still gave two streams (``e4297f9e`` and ``29505d3d``).

Netlists
--------

``make check-sram-test-mode-netlist`` reads the routed netlists of the top
and the lane together, without taps and fill, as the scan check reads them,
so the four lanes are instances of the lane's netlist. They run from X with
the kit's TT cell models and no timing.

The SRAM wrappers are flattened in a netlist, so ``scripts/sram_test_nets.py``
finds each macro's gating. From ``ren_in``, ``wen_in`` and the ``ENA`` pin of
the clock gate in front of ``rclk`` and ``wclk``, it walks back through
buffers and inverters, as their Liberty functions give them, to the first
other cell. That cell must have two inputs, one of which reaches the
``test_mode`` port through buffers and inverters alone. The bench forces the
other input with the drawn enable, inverted where the cell and the path to
the pin invert it, and forces the address and data nets at the macro's pins.
A monitor is attached to each macro instance's pins and array, and counts
cycles on its clock gate's ``CLK`` net. The gate cells, both clock gates of
every macro, the clock tree and the buffer trees of ``test_mode`` and
``scan_en`` are then those of the layout. In both levels ``ren_in`` or
``wen_in`` and the clock gate's ``ENA`` come from the same cell::

  dut.u_tbuf.u_bank0 read: NOR2x1_ASAP7_75t_SL _11349_, enable on B (net3224), behind ren_in and u_tbuf.u_bank0.u_read_gate.u_icg/ENA
  dut.u_lane0.u_staging.u_staging_ram write: OR2x2_ASAP7_75t_SL _17831_, enable on B (net4351), behind wen_in and u_staging.u_staging_ram.u_write_gate.u_icg/ENA
  dut.u_lane0.u_write.u_queue_ram write: AND2x4_ASAP7_75t_SL _17618_, enable on B (_03611_), behind wen_in and u_write.u_queue_ram.u_write_gate.u_icg/ENA
  sram test nets: 12 SRAMs, 903 nets forced

The four transpose banks share one gate cell for each port, as they share
the enable net in the RTL, so they still take one control pattern. Where the
first cell behind a pin takes no ``test_mode``, the script forces the enable
at that cell's output and notes it. A missing gate then fails in the run.
It stops with a FAIL on a gate of more than two inputs, on a macro pin
without a clock gate, on a net that two patterns would drive, and on any set
of macros other than the 12 expected.

This build held only the final results of both levels, so make was given
``-o`` with both ``6_final.def`` files to write the netlists without
starting the flow.

Tables
------

The netlist runs gave exactly the tables of the RTL runs of the same seed
(``diff`` of each pair of table files is empty), because the same draws reach
logic of the same function. Each table below is therefore that of two runs,
``make check-sram-test-mode`` and ``make check-sram-test-mode-netlist``.

Seed 1::

  seed 1, stream eb09bd70
  cycles: 209 func before, 20 capture, 900 shift, 200 func after
                                                 func before          capture                   shift              func after
  SRAM                                   port   edges landed  enable edges landed change  enable edges landed change   edges landed
  dut.u_tbuf.u_bank0                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank0                     write    101    101       9     0      0      0     457   900      0      0     112    112
  dut.u_tbuf.u_bank1                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank1                     write    101    101       9     0      0      0     457   900      0      0     112    112
  dut.u_tbuf.u_bank2                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank2                     write    101    101       9     0      0      0     457   900      0      0     112    112
  dut.u_tbuf.u_bank3                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank3                     write    101    101       9     0      0      0     457   900      0      0     112    112
  dut.u_lane0.u_staging.u_staging_ram    read      99     99      10     0      0      0     440   900      0      0     111    111
  dut.u_lane0.u_staging.u_staging_ram    write     98     98      12     0      0      0     498   900      0      0      95     95
  dut.u_lane0.u_write.u_queue_ram        read      99     99      10     0      0      0     440   900      0      0     115    115
  dut.u_lane0.u_write.u_queue_ram        write     96     96      12     0      0      0     449   900      0      0     101    101
  dut.u_lane1.u_staging.u_staging_ram    read     114    114       9     0      0      0     460   900      0      0     102    102
  dut.u_lane1.u_staging.u_staging_ram    write    100    100      15     0      0      0     478   900      0      0      98     98
  dut.u_lane1.u_write.u_queue_ram        read      99     99      11     0      0      0     448   900      0      0     104    104
  dut.u_lane1.u_write.u_queue_ram        write    100    100      13     0      0      0     465   900      0      0     105    105
  dut.u_lane2.u_staging.u_staging_ram    read      98     98      11     0      0      0     484   900      0      0      93     93
  dut.u_lane2.u_staging.u_staging_ram    write    106    106       9     0      0      0     473   900      0      0      94     94
  dut.u_lane2.u_write.u_queue_ram        read     103    103      14     0      0      0     469   900      0      0     103    103
  dut.u_lane2.u_write.u_queue_ram        write     98     98       6     0      0      0     453   900      0      0     101    101
  dut.u_lane3.u_staging.u_staging_ram    read      90     90       9     0      0      0     460   900      0      0     105    105
  dut.u_lane3.u_staging.u_staging_ram    write    114    114      13     0      0      0     456   900      0      0     100    100
  dut.u_lane3.u_write.u_queue_ram        read      90     90      11     0      0      0     469   900      0      0     102    102
  dut.u_lane3.u_write.u_queue_ram        write     95     95      12     0      0      0     437   900      0      0     117    117

  sram test mode: 24 ports passed, 0 failed

Seed 2::

  seed 2, stream 4b4ced99
  cycles: 209 func before, 20 capture, 900 shift, 200 func after
                                                 func before          capture                   shift              func after
  SRAM                                   port   edges landed  enable edges landed change  enable edges landed change   edges landed
  dut.u_tbuf.u_bank0                     read     104    104      13     0      0      0     448   900      0      0     103    103
  dut.u_tbuf.u_bank0                     write    100    100       8     0      0      0     431   900      0      0     100    100
  dut.u_tbuf.u_bank1                     read     104    104      13     0      0      0     448   900      0      0     103    103
  dut.u_tbuf.u_bank1                     write    100    100       8     0      0      0     431   900      0      0     100    100
  dut.u_tbuf.u_bank2                     read     104    104      13     0      0      0     448   900      0      0     103    103
  dut.u_tbuf.u_bank2                     write    100    100       8     0      0      0     431   900      0      0     100    100
  dut.u_tbuf.u_bank3                     read     104    104      13     0      0      0     448   900      0      0     103    103
  dut.u_tbuf.u_bank3                     write    100    100       8     0      0      0     431   900      0      0     100    100
  dut.u_lane0.u_staging.u_staging_ram    read      96     96      10     0      0      0     451   900      0      0     101    101
  dut.u_lane0.u_staging.u_staging_ram    write    117    117       8     0      0      0     436   900      0      0     102    102
  dut.u_lane0.u_write.u_queue_ram        read     115    115       8     0      0      0     449   900      0      0     100    100
  dut.u_lane0.u_write.u_queue_ram        write     86     86       9     0      0      0     445   900      0      0     101    101
  dut.u_lane1.u_staging.u_staging_ram    read     104    104      10     0      0      0     449   900      0      0     105    105
  dut.u_lane1.u_staging.u_staging_ram    write    109    109       8     0      0      0     431   900      0      0     110    110
  dut.u_lane1.u_write.u_queue_ram        read     102    102      11     0      0      0     455   900      0      0      97     97
  dut.u_lane1.u_write.u_queue_ram        write    106    106       5     0      0      0     458   900      0      0      91     91
  dut.u_lane2.u_staging.u_staging_ram    read      94     94       9     0      0      0     445   900      0      0      99     99
  dut.u_lane2.u_staging.u_staging_ram    write    109    109      11     0      0      0     454   900      0      0      98     98
  dut.u_lane2.u_write.u_queue_ram        read      97     97       8     0      0      0     428   900      0      0     103    103
  dut.u_lane2.u_write.u_queue_ram        write     94     94      13     0      0      0     445   900      0      0     102    102
  dut.u_lane3.u_staging.u_staging_ram    read     111    111      11     0      0      0     464   900      0      0     108    108
  dut.u_lane3.u_staging.u_staging_ram    write     96     96      10     0      0      0     435   900      0      0      86     86
  dut.u_lane3.u_write.u_queue_ram        read      98     98      12     0      0      0     456   900      0      0     108    108
  dut.u_lane3.u_write.u_queue_ram        write    108    108      10     0      0      0     457   900      0      0     111    111

  sram test mode: 24 ports passed, 0 failed

Seen to fail
------------

``make sram-test-mode-fault`` runs the wrapper whose write enable ignores
``test_mode`` (``tests/cases/sram_write_ignores_test_mode.sed``). Both seeds
fail on every write port in capture and shift, and the make call exits 2::

  seed 1, stream eb09bd70
  sram test mode: 12 ports passed, 12 failed
  seed 2, stream 4b4ced99
  sram test mode: 12 ports passed, 12 failed

``make sram-test-mode-netlist-fault`` synthesizes the same copy at both
levels with the synthesis rules' own command, into
``build/owncheck/faults/sram_test_mode/``, and runs the netlist check on the
synthesized netlists. The script finds no gate behind the write pins::

  dut.u_lane0.u_staging.u_staging_ram write: DFFHQNx1_ASAP7_75t_R \u_read.data_valid$_SDFF_PP0_ takes no test_mode, driven at _03353_, behind wen_in and u_staging.u_staging_ram.u_write_gate.u_icg/ENA

Both seeds then fail on every write port with the counts of the RTL fault
runs, and the make call exits 2. Seed 1, with the first of its 12 FAIL
lines::

                                                 func before          capture                   shift              func after
  SRAM                                   port   edges landed  enable edges landed change  enable edges landed change   edges landed
  dut.u_tbuf.u_bank0                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank0                     write    101    101       9     9      9      9     457   900    457    320     112    112
  dut.u_tbuf.u_bank1                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank1                     write    101    101       9     9      9      9     457   900    457    320     112    112
  dut.u_tbuf.u_bank2                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank2                     write    101    101       9     9      9      9     457   900    457    320     112    112
  dut.u_tbuf.u_bank3                     read     102    102       8     0      0      0     451   900      0      0     104    104
  dut.u_tbuf.u_bank3                     write    101    101       9     9      9      9     457   900    457    320     112    112
  dut.u_lane0.u_staging.u_staging_ram    read      99     99      10     0      0      0     440   900      0      0     111    111
  dut.u_lane0.u_staging.u_staging_ram    write     98     98      12    12     12     12     498   900    498    333      95     95
  dut.u_lane0.u_write.u_queue_ram        read      99     99      10     0      0      0     440   900      0      0     115    115
  dut.u_lane0.u_write.u_queue_ram        write     96     96      12    12     12     12     449   900    449    322     101    101
  dut.u_lane1.u_staging.u_staging_ram    read     114    114       9     0      0      0     460   900      0      0     102    102
  dut.u_lane1.u_staging.u_staging_ram    write    100    100      15    15     15     15     478   900    478    326      98     98
  dut.u_lane1.u_write.u_queue_ram        read      99     99      11     0      0      0     448   900      0      0     104    104
  dut.u_lane1.u_write.u_queue_ram        write    100    100      13    13     13     12     465   900    465    312     105    105
  dut.u_lane2.u_staging.u_staging_ram    read      98     98      11     0      0      0     484   900      0      0      93     93
  dut.u_lane2.u_staging.u_staging_ram    write    106    106       9     9      9      9     473   900    473    301      94     94
  dut.u_lane2.u_write.u_queue_ram        read     103    103      14     0      0      0     469   900      0      0     103    103
  dut.u_lane2.u_write.u_queue_ram        write     98     98       6     6      6      6     453   900    453    319     101    101
  dut.u_lane3.u_staging.u_staging_ram    read      90     90       9     0      0      0     460   900      0      0     105    105
  dut.u_lane3.u_staging.u_staging_ram    write    114    114      13    13     13     13     456   900    456    333     100    100
  dut.u_lane3.u_write.u_queue_ram        read      90     90      11     0      0      0     469   900      0      0     102    102
  dut.u_lane3.u_write.u_queue_ram        write     95     95      12    12     12     12     437   900    437    302     117    117

  FAIL dut.u_lane0.u_staging.u_staging_ram write: capture: 12 clock edges reached the macro; capture: 12 writes landed;
    capture: 12 words changed; shift: 498 writes landed; shift: 333 words changed
  sram test mode: 12 ports passed, 12 failed

Seed 2 ends in ``sram test mode: 12 ports passed, 12 failed`` as well. The
netlists synthesized from the unchanged RTL (``make synth``) pass with both
seeds and give the tables above, so the fault alone fails the runs.

Three copies of the routed netlists, each with one pin tied low by hand,
fail too. They are not kept as targets.

=============================================================  ===================================================
copy                                                           result (seeds 1 and 2 alike)
=============================================================  ===================================================
lane, ``test_mode`` input A of the staging write gate          the four staging write ports fail in capture and
``_17831_``                                                    shift, 20 ports passed, 4 failed
lane, SE of the queue SRAM's write clock gate                  the four queue write ports get 0 of 900 shift
                                                               edges, 20 ports passed, 4 failed
top, SE of bank 2's read clock gate                            bank 2's read port gets 0 of 900 shift edges,
                                                               23 ports passed, 1 failed
=============================================================  ===================================================

Run times
---------

Each run used 4 threads, and the targets ran one after another.

=======================================  ================================================  ========
target                                   runs                                              time
=======================================  ================================================  ========
``make check-sram-test-mode``            RTL, seeds 1 and 2                                1.4 s
``make check-sram-test-mode-netlist``    bench module (7.7 s), seeds 1 and 2 (1.4 s each)  11.2 s
``make sram-test-mode-fault``            RTL, seeds 1 and 2                                2.2 s
``make sram-test-mode-netlist-fault``    synthesis of both levels (about 2 s each), bench  16.7 s
                                         module, seeds 1 and 2
=======================================  ================================================  ========

Results
-------

=============================================  ================  ============================
figure                                         sram_test_mode_1  sram_test_mode_2
=============================================  ================  ============================
seeds, each with its own verdict               1                 1 and 2
SRAM ports passed on the RTL                   24 of 24          24 of 24 with each seed
SRAM ports passed on the routed netlists       not run           24 of 24 with each seed
faulty wrapper, RTL                            12 ports fail     12 ports fail with each seed
faulty wrapper, synthesized netlists           not run           12 ports fail with each seed
two seeds drawing the same stream              not checked       fails the check
=============================================  ================  ============================

Release 1.6 layouts
-------------------

``make check-sram-test-mode-netlist`` on the routed netlists of release 1.6's current product
(lane ``28d1ade82fc8``, route_lane_14; top ``512c4e7bfa39``, route_unit_25) gave the same
result as on release 1.5's::

  seed 1, stream eb09bd70
  sram test mode: 24 ports passed, 0 failed
  seed 2, stream 4b4ced99
  sram test mode: 24 ports passed, 0 failed

The check was not run on the wide-pitch product's netlists, which hold the same gates in another
placement.

Open
----

- The netlists run without delays, and shift runs at the bench's 1 ns
  clock, so the gates' timing in shift is left to sign-off (the
  specification, SRAM clock gates).
- The netlist fault target runs synthesized netlists, since the faulty RTL
  was not laid out. The routed netlists were seen to fail only on the
  hand-edited copies above.
- The enables are still forced, not made by the design. A forced net holds
  all its loads (the lane queue's write enable net ``_03611_`` feeds four
  more cells), so the lanes' own logic runs on forced values. No assertion
  reads them in a netlist.
- CI runs the RTL check alone, because it builds no routed top. ``make
  signoff`` runs the netlist check after the scan check, but no whole
  sign-off was run with it.
- ``test_mode`` low with ``scan_en`` high is still not run, capture is 20
  cycles, and the fault copy changes every wrapper.
- The script reads test-mode gates of two inputs only. Another structure
  stops it with a FAIL rather than a guess.
