Scan shift 1
============

The scan shift check was run on the placed netlists of both levels, written by
``make build/vperm_lane/placed.v`` and ``make build/vperm/placed.v`` from the
current placements (``3_place.odb``). The chains were traced in the placed DEFs
of the same placements. The unit ran with the lane's placed netlist for all
four lanes, so every unit chain was shifted end to end, lane chains included.

====================  ===============================  ================================
level                 chains traced in the DEF         simulated
====================  ===============================  ================================
``vperm_lane``        16 chains, 3,444 flops: 15 of    16 chains passed, 0 failed
                      216, one of 204
``vperm``             76 chains, 16,170 flops: 60 of   76 chains passed, 0 failed
                      216 and 4 of 204 in the lanes,
                      10 of 212 and one of 210 on
                      ``clk``, 64 on ``axi_clk``
====================  ===============================  ================================

Each chain links ``QN`` to the next ``SI`` with no inverter, and every chain
holds an even number of flops. Every ``scan_out`` therefore shows the pattern
true. The pattern was 280 bits long, so each chain of 216 flops was compared
on 65 bits and the ``axi_clk`` chain on 217. The lane run took 2 s and the unit
run 7 s.

::

  $ make check-scan-vperm_lane check-scan-vperm
  scan chains: 16 chains, 3444 flops, 3444 of them at this level
  scan shift: 16 chains passed, 0 failed
  scan chains: 76 chains, 16170 flops, 2394 of them at this level
  scan shift: 76 chains passed, 0 failed

Seen to fail
------------

A copy of the lane's netlist with chain 5 cut ahead of its output buffer
(``tests/cases/cut_chain_5.sed`` ties the buffer's input low) fails at the
lane and in all four lanes of the unit:

::

  $ sed -f tests/cases/cut_chain_5.sed build/vperm_lane/placed.v > build/owncheck/faults/lane_cut_chain_5.v
  $ make check-scan-vperm_lane SCAN_LANE_NETLIST=build/owncheck/faults/lane_cut_chain_5.v
  chain 5, edge 216: scan_out 0, expected 1
  chain 5, edge 217: scan_out 0, expected 1
  chain 5, edge 218: scan_out 0, expected 1
  chain 5 of 216 flops failed: 37 of 65 bits wrong
  scan shift: 15 chains passed, 1 failed

  $ make check-scan-vperm SCAN_LANE_NETLIST=build/owncheck/faults/lane_cut_chain_5.v
  chain 5 of 216 flops failed: 39 of 65 bits wrong
  chain 21 of 216 flops failed: 29 of 65 bits wrong
  chain 37 of 216 flops failed: 29 of 65 bits wrong
  chain 53 of 216 flops failed: 36 of 65 bits wrong
  scan shift: 72 chains passed, 4 failed

Both make calls exited 2. Three further bad inputs failed as well:

================================================  ========================================
lane netlist copy                                 result
================================================  ========================================
output buffers of chains 3 and 4 swapped          14 chains passed, 2 failed (3 and 4)
chain 5 read out one flop early (buffer input     15 chains passed, 1 failed
moved to the last flop's ``SI`` net)
first 100,000 characters of the netlist only      no count line, exit 2
================================================  ========================================

The trace itself fails on a DEF copy in which chain 5's output buffer is off
its net (``chain 5 reaches nothing after 216 flops, not one link``), and a
missing netlist stops make before the simulation.

Open
----

- The unit's placement is older than the lane's latest RTL and placement. Its
  own chains and the lanes' ports were checked as placed, with the lane's
  current netlist in the lanes.
- The runs are without timing. Shift timing and hold are sign-off's static
  timing in the shift mode.
- The check has not yet been run on the routed netlists, where the clock tree
  and hold repair add cells to the chains.
