Mutants 3
=========

A trial check against survivor 11 of the unit's draw, ``u_staging.data_valid``
stuck at 1 in lane 0 (run mutants_2). The check caught the fault, but it was
not adopted, because it has to name signals inside the design. The sign-off
command's design check fails such a bench, and the draw can not build it. The
RTL is the frozen RTL, and the bench in the repository is unchanged.

Cause
-----

The mutant loads ``data_valid`` with 1 in every cycle after the reset, in
place of ``read_valid``. The staging command register holds the source kind
whenever no index or mask command is sent, so ``source_load`` is high in every
idle cycle. Lane 0 then raises ``src_valid`` and reloads ``src_data`` from the
staging SRAM's output in those cycles.

The top's source register takes ``src_data`` only on ``capture_valid``, at
the edge that ends the cycle of a real slice. An extra load at that edge comes
too late to change what is captured, so the transpose banks are written with
the same data. ``lane_src_valid`` feeds only the top's assertion ``source
slices out of step with the source commands``, which the draw's runs leave
out. No unit output and no SRAM pin changes, and only the lane's ``src_valid``
and ``src_data`` show the fault.

Trial check
-----------

The trial bench took ``src_valid`` and ``src_data`` from the ports of
``dut.u_lane0`` to ``dut.u_lane3``. By the table in the specification's
section Contexts, every micro-op but the no-op loads operand A, and zip and
unzip load operand B as well. Each loaded operand reaches the transpose
buffer as eight slices a lane, beat 0 first, and the interface's section Lane
partition ports names ``src_valid`` as the mark of a source slice. At
acceptance the bench queued each lane's slices of the loaded operands from the
model's copy of the registers. Every cycle with
``src_valid`` high had to carry the next queued slice, outside a core reset,
and each drain had to find the queues empty. A core reset emptied them.

On the frozen RTL the trial bench passed all 14 sign-off bench items. Under
``make sim`` it passed 9 runs, and ``reset_core`` ended on the lane's write
assertion as it does without the trial (see Open). With that assertion's
errors let through, ``reset_core`` also ended with ``BENCH PASS``.

Seen to fail
------------

The fault was applied as a text edit to a copy of the RTL outside the repository, in
lane 0 only (``data_valid`` loaded with 1 where ``lane_index`` is 0). Under
the project's simulator with assertions dropped, as in the draw's runs, the
trial bench failed all 10 runs on its first idle cycle after reset:

::

  BENCH FAIL 25 errors in basic, first: cycle 14: lane 0: src_valid with no source slice due
  BENCH FAIL 25 errors in reset_core, first: cycle 14: lane 0: src_valid with no source slice due

The bench in the repository passes all 10 runs on the same copy.

Why it was not adopted
----------------------

The sign-off command requires that the bench does not reach inside the
design, and its design check counts every such name. In a clone with the
trial bench:

::

  $ signoff run signoff/vperm.toml --only design,bench --out build/bench
  FAIL  design       13 of 14 items passed, 10 s
          fail bench/inside: 8 places where the bench reaches inside the design: tb/vperm_tb.sv:269 dut.u_lane3, tb/vperm_tb.sv:269 dut.u_lane2, tb/vperm_tb.sv:269 dut.u_lane1, tb/vperm_tb.sv:269 dut.u_lane0, tb/vperm_tb.sv:270 dut.u_lane0 and 3 more
  PASS  bench        14 of 14 items passed, 33 s

The draw simulates each mutant in one flattened netlist of the unit, with
only the SRAM instances kept by name. The lanes' instances and ports are not
in it, so the bench does not build and no mutant is judged:

::

  $ signoff run signoff/vperm.toml --only mutants -j 4 --out build/mut
  ERROR mutants      0 of 1 items passed, 86 s
          error run: the bench does not build: %Error: tb/vperm_tb.sv:269:32: Can't find definition of 'u_lane3' in dotted scope/variable: 'dut.u_lane3'

A ``bind`` into the lane would meet the same netlist, which has no lane
module. The bank count of run mutants_2 works because the SRAM model
keeps its instances in that netlist.

Results
-------

=====================================  ===============  =====================
figure                                 frozen bench     with the trial check
=====================================  ===============  =====================
design check                           14 of 14         13 of 14
sign-off bench                         14 of 14         14 of 14
unit draw, all modules                 28 of 30         no result
unit draw, control logic               20 of 20         no result
unit coverage, lines and branches      100%, 99.1%      not run
short and gather micro-op cycles       16, 64           16, 64
=====================================  ===============  =====================

The frozen bench's figures were run again at ``6175b97``:

::

  $ signoff run signoff/vperm.toml --only mutants -j 4 --out build/mut
  PASS  mutants      2 of 2 items passed, 372 s
          note: survivor 11 (all): rtl/vperm_lane_staging.sv:83: u_lane0.u_staging.read_valid stuck at 1 in 'data_valid <= 1'b0;', in the logic of u_lane0.u_staging.data_valid
          note: survivor 19 (all): rtl/vperm_lane.sv:98: u_lane1.lane_number[0] stuck at 1
  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
  $ signoff run signoff/vperm.toml --only design,bench --out build/bench
  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        14 of 14 items passed, 36 s
  $ signoff run signoff/vperm.toml --only coverage -j 4 --out build/cov
  lines: 100 % (at least 90), 970 of 970 covered
  branches: 99.071 % (at least 90), 320 of 323 covered

What survives
-------------

Survivor 11 stays. It changes no unit output and no SRAM pin, and the two
places that show it, the lane's ports and the top's assertion, are out of the
bench's reach and out of the draw. Survivor 19 is equivalent, as before.

Open
----

- ``make sim`` still fails ``reset_core`` on the lane's write assertion
  ``committed slot not written six cycles after its offer``, in lanes 1 and
  2 at 1815.5 ns, with or without the trial check.
- The lane's ``src_valid`` and ``src_data`` stay unchecked by any bench run.
