Mutants 2
=========

The unit's mutant draw after the testbench gained a count of the transpose
banks' reads. The RTL is the frozen RTL. Each draw below is the sign-off
command's default draw, and its "before" figure is the same draw run on a
clean clone of the previous commit (``b0c8c9c``).

Cause and fix
-------------

Run ci_1 left ``u_window.read_valid`` stuck at 1 as a survivor. It reads all
four banks in every cycle and loads the window registers with rows that no
lane takes, so the unit's ports do not change. The banks are SRAM macros
whose simulation model is the project's, so the reads are counted there. Every instance
of ``fakeregfile_64x64`` enrols its hierarchical name in the package
``fakeregfile_64x64_reads`` at time zero and counts its enabled reads in it.
The package is declared in the model's file, and the model keeps its pins
and its behaviour, so it still builds alone in the own checks and in netlist
runs.

The bench finds ``u_tbuf.u_bank0`` to ``u_tbuf.u_bank3`` by name while the
core is still in reset, and fails the run if a bank is missing or found
twice. For each accepted micro-op it adds the bank reads that the reference
model's ``bank_reads`` takes from the window schedule: 64 for a gather, 16
for zip and unzip, none for a no-op, one for each slide or expand window whose
row lies in 0 to 7, and eight plus the crossing rows for a compress. At each
drain the reads of every bank since the last core reset must equal that sum. The
base follows the count until two cycles after a reset, which takes in a
window read under way at the reset edge.

Results
-------

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
unit draw, all modules                 27 of 30         28 of 30
unit draw, control logic               20 of 20         20 of 20
lane draw, all modules                 29 of 30         29 of 30
lane draw, control logic               20 of 20         20 of 20
unit coverage, lines and branches      100%, 99.1%      100%, 99.1%
short and gather micro-op cycles       16, 64           16, 64
simulation time of the 10 bench runs   4.8 s            4.4 s
=====================================  ===============  ===============

Coverage before is that of run signoff_unit_1. The bench runs make the same
number of cycles as before in each run, because the check draws no random
numbers. The unit's draw:

::

  $ signoff run signoff/vperm.toml --only mutants -j 4 --out build/tbdev/mutants
  PASS  mutants      2 of 2 items passed, 402 s
          note: survivor 11 (all): rtl/vperm_lane_staging.sv:83: u_lane0.u_staging.read_valid stuck at 1 in 'data_valid <= 1'b0;', in the logic of u_lane0.u_staging.data_valid
          note: survivor 19 (all): rtl/vperm_lane.sv:98: u_lane1.lane_number[0] stuck at 1
  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The other runs:

::

  $ signoff run signoff/vperm.toml --only design,bench --out build/tbdev/bench
  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        14 of 14 items passed, 49 s
  figures: bench_short_uop_cycles=16 bench_gather_uop_cycles=64
  $ signoff run signoff/vperm.toml --only coverage --out build/tbdev/coverage
  lines: 100 % (at least 90), 970 of 970 covered
  branches: 99.071 % (at least 90), 320 of 323 covered
  $ signoff run signoff/vperm_lane.toml --only design,bench,mutants -j 4 --out build/tbdev/lane
  PASS  design       14 of 14 items passed, 28 s
  PASS  bench        13 of 13 items passed, 71 s
  PASS  mutants      2 of 2 items passed, 108 s
          note: survivor 2 (all): rtl/vperm_sram_64x64.sv:18: '~test_mode' stuck at 1, in the logic of u_staging.u_staging_ram.write_enable
  $ signoff run signoff/vperm.toml --only gatesim -j 4 --out build/tbdev/gatesim
  PASS  gatesim      20 of 20 items passed, 150 s

The gate-level runs find the four banks in the synthesized and the final
netlist and pass from all four starts. ``make check-four-state-vperm``, which
reads the same model, still passes 9 outputs.

Seen to fail
------------

The draw's run of mutant 0 fails on the new check:

::

  $ sh -c "$(cat build/tbdev/mutants/mutants/runs/0.log.cmd)"
  BENCH FAIL 25 errors in reset_axi, first: cycle 750: transpose bank 0 read 737 times since the core reset, expected 335 (windows that are not null)

The mutation was also applied as a text edit to a copy of the RTL outside the
repository (``read_valid`` loaded with 1 in both arms of its register) and
ran every entry of the bench under ``make sim`` with ``UNIT_RTL`` pointing at
the copy. The load sequencer's assertion ``window reads a row before its load
landed`` stops each run first. With the simulator dropping assertions, as the
draw's runs do, the new bench fails all 10 runs on the bank count and the
bench of the previous commit passes all 10. A second copy that reads on null
windows and not in idle cycles (``read_valid <= emit``) fails all 10 runs as
well, the hazard run by a single read (96 against 95), and passes the old
bench.

A copy whose first bank is renamed fails at cycle 11 with ``no macro model
named u_tbuf.u_bank0.u_macro counts reads`` and at each later drain. The
bench does not build against the model of the previous commit.

On the frozen RTL the same 10 runs pass with assertions dropped. With them,
see Open.

What survives
-------------

- ``u_staging.data_valid`` stuck at 1 in lane 0 raises ``src_valid`` in idle
  cycles and reloads ``src_data`` in them. The top reads ``src_valid`` only in
  an assertion, and its source register takes ``src_data`` in the cycle after
  each source slice, before an extra load can change it. No SRAM pin sees the
  change. A copy with the fault in all four lanes stops at 14.5 ns on the top's
  assertion ``source slices out of step with the source commands``, and
  passes all 10 runs with assertions dropped. The bench could only see it
  through ``dut.u_lane0.src_valid`` or a ``bind`` into the lane, and the bench
  rules forbid both, so it stays a survivor.
- ``lane_number[0]`` stuck at 1 in lane 1 is equivalent: its lane number is 1.
- In the lane's draw, ``~test_mode`` stuck at 1 in the staging SRAM's write
  enable differs only while ``test_mode`` is high, which the bench holds
  low. The draw of the previous commit left the same survivor.

Open
----

- ``make sim`` fails ``reset_core`` on the frozen RTL, with and without this
  change, on the lane's write assertion ``committed slot not written six
  cycles after its offer`` (lane 1, at 1815.5 ns, the edge that ends the cycle
  after the run's one-cycle core reset). The project's simulator evaluates the
  assertion's ``disable iff`` with ``rst_q`` as that edge leaves it, and
  Verilator with its value before the edge, which a small test case shows
  too. The assertion's antecedent does not look at ``rst_q`` in the commit
  cycle. The other 9 runs pass, and so do the sign-off runs.
- Under ``make sim`` the two random runs are one run: ``+seed`` reseeds only
  the main process's generator, and each run process draws from its own.
  Verilator has one generator, so the sign-off's two random runs differ.
- The bank count is checked at drains only. It shows a read too many or too
  few, not when a read happened.
