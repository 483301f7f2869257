Lane placement 3
================

The flow of ``place_lane_2`` is run unchanged on the lane's next netlist, synthesized after a change
to the lane's constraints: 17,310 cells and 3,444 registers. Its area differs from the last by under
1 um2, so the outline stands, and the lane starts at 54.0%. After global placement no endpoint
failed (+23.1 ps), and the setup repair still sized the whole lane together, replaced buffers and
rebuilt 262 logic cones, which took the slack to +43.6 ps ahead of legalization.

.. image:: place_lane_3.png
   :alt: placed lane

::

  [INFO GPL-1019] Final overflow: 0.0988
  [INFO FLW-0812] Stitched 3444 flops on clk into 16 chains of at most 216.
  [INFO RSZ-0059] Removed 849 buffers.
  [INFO RSZ-0040] Inserted 814 buffers.
  [INFO RSZ-0051] Resized 11204 instances: 4688 up, 0 up match, 2033 down, 4483 VT
  [INFO DPL-0009] Utilization: 56.5%

==========================  ================  ================
figure                      place_lane_2      this run
==========================  ================  ================
setup WNS                   +34.7 ps          +50.2 ps
worst functional path       +34.7 ps          +53.9 ps
setup TNS                   0                 0
hold WNS (ideal clocks)     -10.1 ps          -7.9 ps
cells (without taps)        19,103            18,993
cell area (um2)             2,802             2,790
SLVT share                  5.2%              7.0%
placement faults            0                 0
==========================  ================  ================

The floorplan check passes. The worst path is now ``test_mode`` into the queue SRAM's enables
(+50.2 ps), which sign-off holds at 0 in the functional mode. The worst functional paths are all in
the byte select:

======  ======  ===============================================  ====================================
slack   stages  start                                            end
======  ======  ===============================================  ====================================
53.9    22      ``u_select.command_op[0]``                       ``u_select.early_prefix[119]``
53.9    24      ``u_select.command_op[0]``                       ``u_select.early_prefix[149]``
55.8    21      ``lane_number[1]``                               ``u_select.select_hit[7]``
======  ======  ===============================================  ====================================

Open
----

- The rebuilt cones make the equivalence check of the placed netlist longer. If it runs too long,
  ``SKIP_PIN_SWAP = 1`` keeps the logic as synthesized, at some cost in slack.
