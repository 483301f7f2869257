Slice check 1
=============

The project's own check of the lanes' source slices, against survivor 11 of
the unit's draw (``u_staging.data_valid`` stuck at 1 in lane 0, runs
mutants_2 and mutants_3). The RTL is the frozen RTL, and the sign-off bench's
three files are unchanged.

What it checks
--------------

The monitor ``vperm_slice_monitor`` stands in a file of its own, outside the
bench's list in design.json, and is bound into ``vperm_tb`` with the ports
``src_valid`` and ``src_data`` of ``dut.u_lane0`` to ``dut.u_lane3``. It
keeps the rules of the trial in mutants_3. Each micro-op that the bench
accepts queues eight slices a lane for every operand it loads, A for all but
the no-op and B as well for zip and unzip, beat 0 first. The slices come from
the model's copy of the registers as it stood when the micro-op was taken.
Every cycle with ``src_valid`` high must carry the next queued slice of its
lane, outside a core reset. A core reset empties the queues, and all four
must be empty when the run ends.

The monitor runs after each step of the bench, when the bench has counted its
cycle up. It then sees the step's acceptance and reset flush, and the lane
ports still hold their values from before the clock edge. It copies the
model's registers at that point, because the step that accepts a micro-op
also writes its destination, which may be one of its sources.

``make check-slices`` runs all 10 bench entries of design.json with the
monitor, with assertions dropped as in the sign-off draw. A run passes only
when it exits 0, its last bench verdict is ``BENCH PASS``, and the monitor's
count line shows slices passed and none failed. A missing simulator, log or
count line is a failure.

On the frozen RTL
-----------------

::

  $ make -s check-slices
  PASS +test=basic: 7424 slices passed, 0 failed
  PASS +test=random +seed=1: 44192 slices passed, 0 failed
  PASS +test=random +seed=2: 43456 slices passed, 0 failed
  PASS +test=compress: 11008 slices passed, 0 failed
  PASS +test=contention: 3936 slices passed, 0 failed
  PASS +test=hazard: 2240 slices passed, 0 failed
  PASS +test=reset_core: 5352 slices passed, 0 failed
  PASS +test=reset_axi: 2528 slices passed, 0 failed
  PASS +test=axi: 3104 slices passed, 0 failed
  PASS +test=workload: 10816 slices passed, 0 failed
  check-slices: 10 passed, 0 failed

The 10 runs took 65 s in all, on four threads. The check is a step of
``make ci`` and of ``make signoff``'s own checks.

The first trial of the check gave the same counts for both random seeds. The
bench reseeds from ``+seed`` in its main process, which leaves the
simulator's other random streams as they were, so ``make sim`` runs seeds 1
and 2 as one run. The check passes the seed to the simulator as well, and
the two runs now differ.

Seen to fail
------------

``tests/cases/staging_valid_lane0.sed`` loads ``data_valid`` with 1 in every
cycle after reset in lane 0 only, as survivor 11 does. With that copy of the
staging file in place of the frozen one, every run fails on the first idle
cycle after reset, and the make call exits 2:

::

  $ mkdir -p build/owncheck/faults/slices/rtl
  $ sed -f tests/cases/staging_valid_lane0.sed rtl/vperm_lane_staging.sv > build/owncheck/faults/slices/rtl/vperm_lane_staging.sv
  $ make -s check-slices SLICE_RTL="<design.json's files, with the copy of vperm_lane_staging.sv>" SLICE_DIR=build/owncheck/faults/slices/runs
  FAIL +test=basic: slice check: cycle 14: lane 0: src_valid with no source slice due, see build/owncheck/faults/slices/runs/test-basic.log
  FAIL +test=random +seed=1: slice check: cycle 14: lane 0: src_valid with no source slice due, see build/owncheck/faults/slices/runs/test-random_seed-1.log
  ...
  FAIL +test=workload: slice check: cycle 14: lane 0: src_valid with no source slice due, see build/owncheck/faults/slices/runs/test-workload.log
  check-slices: 0 passed, 10 failed

On the same copy the bench alone, with assertions dropped, ends ``basic``,
``random +seed=1`` and ``reset_core`` with ``BENCH PASS``, as the draw finds.
With assertions on, the top's assertion ``source slices out of step with the
source commands`` stops the bench alone.

A second copy, outside the repository, flipped bit 0 of ``src_data`` in
lane 2 for slices whose top byte is ``5a``. Six runs failed on the data
compare, for example ``cycle 98: lane 2: source slice 5a9b700632e9f8f3,
expected 5a9b700632e9f8f2`` in ``random +seed=1``. The four runs without
such a slice passed.

Sign-off
--------

The bench files are those of ``3fa8ac4``, so the sign-off command judges the
same bench as before. Its draw still lists survivor 11, because the draw runs
the sign-off bench on its flattened netlist and never reads the monitor:

::

  $ signoff run signoff/vperm.toml --only design,bench -j 4 --out build/bench
  PASS  design       14 of 14 items passed, 7 s
  PASS  bench        14 of 14 items passed, 24 s
  $ signoff run signoff/vperm.toml --only mutants -j 4 --out build/mut
  PASS  mutants      2 of 2 items passed, 300 s
          note: survivor 11 (all): rtl/vperm_lane_staging.sv:83: u_lane0.u_staging.read_valid stuck at 1 in 'data_valid <= 1'b0;', in the logic of u_lane0.u_staging.data_valid
          note: survivor 19 (all): rtl/vperm_lane.sv:98: u_lane1.lane_number[0] stuck at 1

Results
-------

=========================================  ================  =====================
figure                                     before            after
=========================================  ================  =====================
lane ``src_valid`` and ``src_data``        unchecked         10 of 10 runs, 134,056 slices
survivor 11 caught by a project check      no                10 of 10 runs fail
design check                               14 of 14          14 of 14
sign-off bench                             14 of 14          14 of 14
unit draw, all modules                     28 of 30          28 of 30
unit draw, control logic                   20 of 20          20 of 20
=========================================  ================  =====================

Open
----

- The draw's figure keeps survivor 11. The monitor names the lanes' ports,
  which the draw's flattened netlist does not have.
- ``make ci`` and ``make signoff`` were not run in full with the new step.
  The step alone passed through the step runner, in 70 s beside a running
  draw.
- ``make sim`` still runs ``+seed=1`` and ``+seed=2`` as the same run.
- The monitor checks slices at RTL only, not on a netlist.
