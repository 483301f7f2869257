Agassiz-VPERM verification plan
===============================

The unit is verified at its ports by one self-checking testbench
(``vperm_tb``), written from the specification and the interface
specification alone, with a reference model of every micro-op
(``vperm_model``). The lane is tested where it stands, as ``dut.u_lane0`` to
``dut.u_lane3`` inside the unit. RTL assertions in both levels check the
internal invariants that the ports can not show.

Bench model
-----------

The bench holds a register file of 32 registers, seen per lane. Its read port
grants or refuses each request by a per-run policy and returns data two cycles
after the grant. Its write port offers slots by another policy and accepts a
write only six cycles after an offered slot. An issuer offers micro-ops with
random reserved fields, keeps every dependence that the specification leaves
to the issuer, and an outside writer changes registers that no micro-op in
flight reads. An AXI4-Lite master drives the slave with address and data
together, address first and data first.

Checks made in every run:

- every micro-op writes each of its eight beats once per lane, in beat order
  and acceptance order, with the reference model's data and byte enables
- ``wakeup_valid`` comes once per micro-op, in acceptance order with its tag,
  exactly three cycles before the last write of its beat 7 across the lanes
- no write in a cycle that was not offered, no request or grant of an
  address that no micro-op in flight reads (a lane may ask for an address
  again before it has seen the answer to an earlier request), every needed
  read granted, and no read before the fourth cycle after acceptance
- bytes with a clear enable driven as zero, and the write outputs held
  while ``rf_wr_en`` is low
- no unknown value on a control output after reset, and the AXI
  valid/ready hold rules on the slave's outputs
- at the end, every register of the bench's file against the model's copy

Runs
----

All runs together take about 6 s of simulation. Each ends with
``BENCH PASS`` or ``BENCH FAIL`` and an error.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusargs
     - what it covers
   * - ``+test=basic``
     - every micro-op at every element width with directed values (slide amounts 0, 1, 3, ``VLMAX-1``, 255, gather indices in and out of range, both zip and unzip variants, both mode bits), and hand-computed cases that check the reference model itself
   * - ``+test=random +seed=1`` and ``+test=random +seed=2``
     - random mixed streams against the model with random grants and slots
   * - ``+test=compress``
     - compress and expand with the masks of the review: byte 0 of every row, bytes 248 to 252 only, every eighth byte, kept counts of 0, 8 and 256 bytes, both tail modes, random masks at every width
   * - ``+test=contention``
     - heavy refusals with one lane refused far more often than the others, long withheld slots that fill the queue and stall the window phase, slide up by 3 with ``rf_wr_be`` of lane 0 beat 0 checked, and a read port shared in fixed turns of periods 2 to 7 in every phase, each lane in a different turn, three random micro-ops each, and turns of periods 65, 97, 193 and 256 at three random phases each, the lanes in turns one cycle apart, one random micro-op at a time
   * - ``+test=hazard``
     - long refusals, an outside write to a source register in the cycle of its micro-op's wakeup, and dependent micro-ops issued in the cycle after a wakeup
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic at several points with ``uop_valid`` held across the edge, checks during the reset, and a micro-op offered in the first cycle after
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone in mid-traffic with AXI valids held across it, and an access in the first cycle after
   * - ``+test=axi``
     - every register, every SLVERR case, the MODE edge rule, UOPS and WAKEUPS exactly at every read, WINDOWS and REFUSED exactly when idle, STATUS at a read timed to a wakeup
   * - ``+test=workload``
     - 128 back-to-back short micro-ops, then 128 gathers, every read granted and a slot every cycle; prints ``FIGURE short_uop_cycles`` and ``FIGURE gather_uop_cycles`` and gives the activity for power

The figures are the mean cycles per micro-op from the first wakeup of a stream
to its last. The workload is the run whose activity the power check uses.

Two runs cover SERIAL (Agassiz-VPERM SERIAL mode bit), and in every run the
bench predicts ``uop_ready``
in each cycle in which SERIAL is in effect and fails on a micro-op taken
while another is in flight. The MODE reads of ``axi`` and ``random`` expect
SERIAL as written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - plusargs
     - what it covers
   * - ``+test=serial``
     - streams of 20 back-to-back micro-ops of each of the eight ops under
       SERIAL, each free to depend on the one before, with the cycles per
       micro-op printed as ``FIGURE serial_<op>_uop_cycles``; setting and
       clearing writes with acceptances from ``w-1`` to ``w+3``, with
       address and data together or either first, each with a MODE read at
       the write's edge and after it; rejected writes with bit 2 and held
       responses; random traffic with random MODE writes
   * - ``+test=serial_reset``
     - eight core resets with SERIAL set at the reset points of
       ``reset_core``, with MODE written during some of them, and nine AXI
       resets with MODE at 7 around wakeups and acceptances, a write and a
       read of MODE held across the reset, and micro-ops and accesses
       offered in the first cycle after each reset

The serial figures of signoff_serial_1 are 95.0 (gather),
47.0 (slide up and down), 47.7 (compress), 51.0 (expand), 55.0 (zip and
unzip) and 26.0 (no-op) cycles per micro-op. Sign-off's mutant draw on
release 1.3's patched RTL caught 28 of 30 and 20 of 20, with the two
survivors of release 1.2 and none in the new logic, which the draw did not
reach.

Beyond the draw, ``make serial-mutants`` (``scripts/serial_mutants.py``)
builds 62 mutants of the SERIAL logic, each a text edit of a copy of the RTL.
They cover the load of ``serial_data``, the load and clear of ``serial``, the
MODE read of bit 2, the ready term and STATUS[1] where the issue logic reads
it. Each term is inverted and stuck at 0 and 1, each operand is dropped and
inverted, each operator and bit index is changed, ``serial`` loses its clear
and both registers are moved to ``axi_clk``. Each mutant runs the 12 runs in order, with assertions dropped,
up to the first that fails. The bench catches 60 (serial_mutants_1). The two
survivors are equivalent at the ports and are listed with their reasons in
``tests/serial_survivors.txt``: ``serial_data`` loaded whenever
``s_axi_wready`` is high, and ``serial_data`` on ``axi_clk``. The script
fails when the unmutated copy fails a run, when an edit does not apply
exactly once, and when a survivor is not on that list. CI runs it.

RTL assertions
--------------

The seven-cycle write-back bound is internal, so it is held by assertions in
the lane, which run in every bench run. A committed beat must be complete in
the result queue before the cycle in which it is read out, and a write happens
exactly six cycles after a committed slot, never otherwise. Together with the
commit rule (an announced beat may take a slot offered two cycles after its
announcement) this gives the stage table's ``r+7``. Other assertions hold the
queue and announcement counts to 64, the mask command spacing, the one
staging command a cycle, the write credit, and the order of window loads.

Read-port turns
---------------

The read engine's request choice (specification, Prefetch) is checked beyond
the bench's periods in two ways, both run by CI:

- ``make check-retry-model`` (``scripts/retry_turns.py``) models a lane
  whose every request is refused, from every state of its last three
  requests (none, a word's first request, or a refused word's), up to 64
  pending and refused words. It reads the request choice from the RTL and
  passes only if every loop that the lane can end in requests in every
  cycle, which meets every phase of every period, and if it also finds no
  period from 2 to 256 that can hang.
- ``make check-read-turns`` (``tests/read_turns_tb.sv``) runs the engine's
  RTL alone against turns of every period from 2 to 256 in every phase
  (197,370 runs), with one, two and three single words, one, three and eight
  whole slots, and checks that every word is staged once with its data
  within twice the cycles that 64 words need at one grant a period. It then
  pulses a one-cycle core reset at each of the first 40 cycles of a run
  under turns of periods 3 and 97 and checks that no request goes out and no
  word is staged in the 16 cycles after it (80 runs).

Both fail on a copy whose request choice never asks for a refused word
again, so that a refused read is only retried in ``c+3``
(``make retry-model-fault``, ``make read-turns-fault``), at period 3 first.
``make read-reset-fault`` runs the bench on a copy whose request and return
registers skip their reset, the unit mutant draw's survivor of release 1.8,
and its 80 reset runs fail (mutants_5). Both checks also fail on release
1.7's engine, which deferred every 64th retry:
the model at periods 65, 97, 130, 193, 194 and 195, the bench at period 97
first (read_turns_2).

Bench self-test
---------------

The bench was run once against seven deliberate faults in a scratch copy of
the RTL (a wrong byte, a wrong byte enable, wakeup one cycle off, read data a
cycle early, a source changed in flight, a lost grant, a write without a
slot). Each was caught. The check that the write outputs hold while
``rf_wr_en`` is low was seen to fail on a copy whose byte-enable register
loads every cycle.

Coverage and mutants
--------------------

Under the sign-off command the runs cover 100% of the RTL's lines and 99.1%
of its branches at the unit, and 100% and 97.8% in the lane. The branches
not reached are the ``else`` arms of three registers in the lane's mask,
result and staging units whose clock gate takes the same enable as their
``if``, so the ``else`` arm can only run while ``scan_en`` is high.

The unit's mutant draw catches 27 of 30 over all modules and all 20 in
control logic, and the lane's draw 29 of 30 and all 20 (the release record
of release 1.4; release 1.2 caught 28 of 30 at the unit, mutants_2).

The bench also counts the reads of the four transpose banks, which the ports
do not show. Every instance of the SRAM model counts its enabled reads under
its instance name in the package ``fakeregfile_64x64_reads``, and the bench
finds the banks there by name (``u_tbuf.u_bank0`` to ``u_tbuf.u_bank3``). At
each drain every bank must have been read once for each window that is not
null since the last core reset. The reference model gives that number for
each micro-op from the window schedule (``bank_reads``). A bank that has no
count fails the run. This check catches ``u_window.read_valid`` stuck at 1,
which reads the banks in every cycle and survived the earlier draw (run ci_1).

Three survivors remain, and no boundary that the bench may observe shows them:

- ``u_staging.data_valid`` stuck at 1 in lane 0 raises ``src_valid`` in idle
  cycles and reloads ``src_data`` in them. The top reads ``src_valid`` only in
  an assertion, which the draw's runs leave out, and its source register
  takes ``src_data`` in the cycle after each source slice, before an extra
  load can change it. No SRAM pin changes either. Only a reference into the
  lane or a ``bind`` could see the pulses. The sign-off command's design
  check fails a bench that names a lane's port, and the draw simulates a
  flattened netlist in which no lane is left to name (run mutants_3). The
  project's source slice check binds such a monitor into the bench outside
  the draw and fails every bench run on this fault (run slice_check_1), so
  it stays a survivor of the draw only.
- ``lane_number[0]`` stuck at 1 in lane 1, whose lane number is 1 already.
- ``scan_en`` inverted at the SE pin of a transpose bank's read clock gate.
  The gate then passes every edge in func mode, and the macro's own enable
  still blocks the read, so only the clock power changes. The SRAM gate
  check below catches it outside the draw (sram_gates_check_1).

The lane's draw leaves ``~test_mode`` stuck at 1 in the write enable of the
staging SRAM. It differs only while ``test_mode`` is high, and the bench
holds ``test_mode`` low. The SRAM test-mode check below catches it outside
the draw (sram_test_mode_1).

Scan shift and reset checks
---------------------------

Two project simulations hold the layout's scan stitching and the reset to
the plan. Both are make targets that end with a count line and fail on any
failure, on a missing input or on a run that ends without its verdict.

``make check-scan`` shifts a random pattern through every chain of a placed
netlist (CI), or with ``SCAN_STAGE=routed`` of the routed netlists written from
each level's final database (``make signoff``), at the shift period of 10 ns, with ``scan_en`` and ``test_mode`` at 1,
both resets inactive and both clocks on the shift clock. Each chain gets a
pattern of its own, 64 bits longer than the longest chain, so that a cut,
short or swapped chain shows as wrong bits at its ``scan_out``. The expected
length and polarity of each chain are traced by ``scripts/scan_chains.py`` in
the same stage's DEF, the stitch's own result, through buffers and inverters,
clock buffers and inverters included. The
trace also fails when a chain does not reach its ``scan_out``, holds more than
250 flops, or leaves a scan flop off the chains. At the top, chains 0 to 63
pass through the lanes, so the lane's placed netlist is read beside the
top's, and the trace requires chain ``16l+j`` to pass through chain ``j`` of
``u_lane<l>``.

``make check-four-state`` starts the unit's RTL and the lane's placed netlist
from unknown values, holds the resets low for 8 ``clk`` cycles with every
input idle, and requires these outputs to stay known for 64 cycles after the
release:

- unit: ``uop_ready``, ``wakeup_valid``, ``rf_rd_req``, ``rf_wr_en``, the
  three AXI ready signals, ``s_axi_bvalid`` and ``s_axi_rvalid``
- lane: ``rf_rd_req``, ``rf_wr_en``, ``src_valid``, the ``stat_`` flags and
  both ``spill_*_tx_valid``

A run in which every output is already known before the first edge fails
too, because it would prove nothing. The runs and the bad inputs that each
check was seen to fail on are in the records scan_shift_1 and
four_state_1.

Source slice check
------------------

``make check-slices`` holds each lane's ``src_valid`` and ``src_data`` to
the slices that the reference model expects, in every bench run. The monitor
``vperm_slice_monitor`` is bound into ``vperm_tb`` from a file of its own, so
the sign-off bench stays as it is. For each accepted micro-op it queues
eight slices a lane of every operand loaded, operand A for all but the no-op
and B as well for zip and unzip, from the model's registers at acceptance.
Each cycle with ``src_valid`` high must carry the next slice of its lane
and must not fall in a core reset. A core reset empties the queues, and
every queue must be empty at the end. The runs drop assertions, as the
sign-off draw does, so that the top's slice assertion can not stand in for
the monitor. A run passes only with ``BENCH PASS`` and a count line with
slices passed and none failed. All 10 runs take about a minute and pass on the frozen RTL,
and all 10 fail at cycle 14 on a copy with survivor 11 in lane 0 (run
slice_check_1). CI and ``make signoff`` run it.

SERIAL capture check
--------------------

``serial_data`` also takes the write data at the middle ``clk`` edge of an
``axi_clk`` cycle, which the bench can not show, since it moves the AXI
inputs once an ``axi_clk`` cycle. ``make check-serial-capture`` runs two
copies of the unit's RTL in four states on the same traffic. One copy sees
``s_axi_wvalid`` and ``s_axi_wdata[2]`` wrong or unknown from the hold after
each ``axi_clk`` edge until 1.1 ns, past the middle edge, and the true values
from then until the hold after the next edge. SERIAL is set and cleared by
writes in every order, with rejected writes, held responses, MODE reads and
AXI resets, while micro-ops are offered. In every cycle the copies must agree
on MODE, SERIAL, every AXI output and ``uop_ready``. A run that falls short
of any of these cases fails too. The check passes on the RTL over 100,386
cycles and fails on a copy whose SERIAL takes the value sampled at the
middle edge, which passes the bench (serial_capture_1). CI runs it.

SRAM gate check
---------------

``make sram-duty`` runs the workload of both levels' benches with two
monitors bound in: one in every SRAM wrapper counts each port's enabled
cycles on the ungated clock, and one in every macro counts the clock edges
that reach ``rclk`` and ``wclk`` and those that arrive with the port's enable
low. The target fails on a failed run, a missing or unparsed monitor line, an
edge at a macro pin with its port idle, and a pin whose edges differ from its
enabled cycles, and it prints each port's duty and the power that gating
predicts. It passes on the RTL and fails on a copy whose bank read gate has
its test enable inverted (``make sram-gate-fault``, sram_gates_check_1). CI
runs it. It runs func mode alone, since the gates pass every edge in scan
shift.

SRAM test-mode check
--------------------

In capture (``test_mode`` = 1, ``scan_en`` = 0) every SRAM gate's enable is
low, so no clock edge may reach a macro pin. In shift (``scan_en`` = 1) SE
passes every edge to both pins while ``ren_in`` and ``wen_in`` stay low, so
no read or write may land. ``make check-sram-test-mode`` runs the unit's RTL
for 209 func cycles (eight in reset and one more with the inputs idle), nine
loads of 100 shift cycles with one to four capture cycles between them, and
200 func cycles again. Random enables, addresses and data are forced onto
the inputs of every SRAM wrapper of both levels, with one pattern for the
four transpose banks, which share their enable and address nets. A monitor
bound into each wrapper counts, by mode and port, the core clock cycles, the
enabled cycles, the edges at the macro pin, the accesses that land, the read
data changes and the array words changed across each stretch of one mode.
Each of the 24 ports fails on:

- a clock edge at the macro pin in capture, or a shift cycle without one
- a read or write that lands, a read data change or a changed word in
  capture or shift
- in func, edges or landed accesses that differ from the enabled cycles, or
  no change at all
- an enable never high in a mode or never low in shift, an unknown enable,
  mode or clock value, or cycle counts that differ from the bench's
- a missing or unparsed line, or a run that did not finish or exit 0

Each run is made with seeds 1 and 2, each with its own table and verdict,
and two seeds that drew the same random stream fail the check. ``make
check-sram-test-mode-netlist`` runs the same bench on the routed netlists of
the top and the lane, read together. The wrappers are flattened there, so
``scripts/sram_test_nets.py`` traces each macro's ``ren_in``, ``wen_in`` and
the ``ENA`` of both its clock gates back through buffers and inverters to the
two-input cell that gates the enable with ``test_mode``. The bench forces the
enable at that cell's other input and the address and data nets at the
macro's pins, and a monitor is attached to the macro's pins. The synthesized
gates, clock gates, clock tree and ``test_mode`` and ``scan_en`` buffer trees
are then part of the run. Where the first cell behind a pin takes no
``test_mode``, the enable is forced at that cell's output, so that a missing
gate fails in the run.

The check passes on the RTL and on the routed netlists, and fails on a copy
whose write enable ignores ``test_mode``, on its RTL (``make
sram-test-mode-fault``) and on the netlists synthesized from it (``make
sram-test-mode-netlist-fault``), with both seeds (sram_test_mode_1,
sram_test_mode_2). CI runs it on the RTL and ``make signoff`` on the routed
netlists.

Spare cells and the ECO stage
-----------------------------

Spare cells are checked on each routed DEF, outside the bench:

- ``scripts/spares.py coverage`` measures every placed standard cell's centre
  against the nearest spare group and fails beyond 25 um, and every flop of
  the clocks it names (``axi_clk`` at the top, every clock in the lane)
  against the nearest spare flop of the same clock. It failed on a top with
  no spare flop on ``axi_clk`` (spares_2).
- ``scripts/dont_use_check.py`` fails on any cell that the flow's dont-use
  list names, on the placed lane in CI and on both routed levels in ``make
  signoff``. It failed on release 1.3's base layers, with 4,563 and 4,488
  listed cells (sub_x1_2).
- ``scripts/spares.py integrity`` checks each group against the recipe, its
  tie cells and tie nets, the open outputs, and each spare flop's ``scan_en``,
  chain and clock, which must come from the nearest leaf buffer of its clock
  within 2 um. It failed on route_unit_17, where one spare flop hung on a leaf
  27.8 um away (spares_1).
- The scan shift check flushes every chain with the spare flops in it, and
  sign-off's equivalence check proves each level with its spares.

The ECO stage refuses an edit script that adds, removes, moves or resizes a
cell, and an unknown instance, pin or net. A script that resized one buffer
was seen to stop it (eco_trial_1). The trial's own sign-off then proves the
rewired top equal to its synthesis and holds its base layers, pins and
outline to the base layout.

Not yet covered
---------------

- Coverage and mutant figures come from the sign-off command's own checks
  (runs/); CI runs the coverage check at both levels from RTL freeze on.
- One change of function has been built from the spares, release 1.3's
  SERIAL bit (route_unit_serial_1). The spare groups' mix was sized by count
  and by that change alone.
- The SRAM gate check runs the workload in func mode only. The SRAM
  test-mode check forces the enables rather than running the design's
  traffic, and runs the netlists with no delays.
- The source slice check runs on the RTL only. The draw's figure keeps
  survivor 11, because the draw runs the sign-off bench alone.
- The SERIAL capture check runs the RTL with no delays, and moves only
  ``s_axi_wvalid`` and ``s_axi_wdata[2]`` between ``axi_clk`` edges.
- The four-state reset check runs on the unit's RTL and the lane's placed
  netlist, not on the routed netlists. The sign-off command's own gate-level
  simulation of the bench runs on the final netlists of both levels.
- The static drop case of the second review (#15 in the review table) is
  checked by reading the top's whole run: it carries each lane's measured
  power, and its total exceeds the whole unit's by what the lanes' timing
  views state (drop_sum_3). Where the sign-off command draws each
  macro's current is its own choice and is not checked here.
