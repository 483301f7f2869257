Lane route 2
============

This run mends what sign-off found in ``route_lane_1``, and its layout passes the whole sign-off.
It runs from placement on the current netlist (17,382 cells), because the fix is in the scan
stitch.

.. image:: route_lane_2.png
   :alt: routed lane, M4 and M5

Changes
-------

- The scan stitch renames the tie net that the RTL puts on each ``scan_out`` once the port has
  left it, so a netlist read back from the DEF no longer joins the tie to the chain's output.
- The stitch puts a BUFx2 between each chain's last flop and its ``scan_out`` port. The flow
  buffers the ports before the stitch, when the scan outputs are still constant, and passes over
  them.
- Each SRAM's own clock buffer is a BUFx12f. A first try with the leaf drivers' size gave a
  BUFx4 on one SRAM, which drove its two pins (51 fF) with a 203 ps slew at SS and clocked the SRAM
  47 ps after the registers at FF. Hold from ``test_mode`` into its enables then failed by 2.2 ps.

::

  [INFO FLW-0812] Stitched 3444 flops on clk into 16 chains of at most 216.
  [INFO CTS-0901]  Latency 203.3 - 220.6 ps, skew 17.3 ps, largest slew at a register 45.2 ps, wire 5322 um
  SRAM u_write.u_queue_ram.u_macro clocked by sram_clkbuf_21131 (BUFx12f_ASAP7_75t_R) from clknet_leaf_4_clk
  [INFO RSZ-0032] Inserted 1173 hold buffers.
  [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
  [INFO RSZ-0032] Inserted 290 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

Results
-------

The flow's figures come from the final database with the extracted parasitics read at each
corner, and sign-off's from its own extraction. The overflow is that of global routing, in
tracks over the adjusted capacity.

==============================  ================  ================
figure                          route_lane_1      route_lane_2
==============================  ================  ================
setup WNS at SS (flow)          +22.7 ps          +22.0 ps
setup WNS at FF (flow)          +143.0 ps         +146.2 ps
hold WNS at SS (flow)           +26.6 ps          +31.8 ps
hold WNS at FF (flow)           +1.3 ps           +7.4 ps
setup slack (sign-off)          +32.0 ps          +33.7 ps
hold slack (sign-off)           +8.6 ps           +9.5 ps
clock skew (sign-off)                             17.9 ps
clock latency at SS (sign-off)                    196 ps
global routing overflow         3                 8
router markers                  0                 0
cells (without taps and fill)   20,835            20,938
cell area (um2)                 2,964.2           2,973.6
utilization (sign-off)                            59.6%
static drop (sign-off)                            0.98%
==============================  ================  ================

The worst setup path runs through the select stage from ``u_select.early_ew[1]`` to
``u_select.select_hit[4]``. The flow's worst hold path is a scan shift from the result buffer
(``u_result.g_buffer[1].data[51]``) into the scan input of ``u_staging.src_data[19]``, +9.5 ps at
FF, which is also sign-off's figure in both modes. The two worse paths in the flow's report come
from ``test_mode`` into the SRAM enables, which sign-off holds at 0. The placement itself changed
with the stitch: 19,794 cells and +42.1 ps at ideal clocks.

Sign-off
--------

The whole sign-off passes, 28 checks with none pending, and the run is the lane's first row of
``runs/signoff.csv``. The verdict lines are in ``signoff_lane_1.txt``:

::

  PASS  slack        36 of 36 items passed, 278 s
  PASS  clocks       10 of 10 items passed, 1105 s
  PASS  routing      5 of 5 items passed, 391 s
  PASS  drc          3 of 3 items passed, 1234 s
  PASS  ir           2 of 2 items passed, 1249 s
  SIGNOFF PASS vperm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

An earlier run on this same layout failed ``bench`` (``reset_core``), ``coverage``, ``mutants``
and ``gatesim``, on the RTL and the synthesized netlist as well. They pass since the change in
which the bench and the RTL assertions wait for the first reset. The synthesized netlist did not
change with it, so the layout stands.

Open
----

- The static drop (0.98% against the 1% limit) is fed over the whole of the lane's 14 M5 pin
  shapes of each supply. The plan feeds it only where the top's via stacks land, and those points
  are not yet given to sign-off as sources, so that figure is unchecked.
- Hold is +9.5 ps at FF. A block's hold has read 4 to 6 ps worse in flat timing at a top, which this
  still covers, but the top has not yet been timed on the new views.
- DRC ran on 36 of the die's 64 windows, and 13,210 markers in the 10 rules that stock blocks
  break too were not judged.
