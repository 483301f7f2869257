Placement 4, both levels at commit 02d475f
==========================================

Both levels were rebuilt from a clean checkout of commit ``02d475f`` with
``make ci`` and then ``make unit``, with no change to the flow. Against runs
3 the lane's RTL differs only in the read engine, whose prefetch slot is now
decoded by a loop (the same logic), and the top in the AXI slave and the
STATUS and WINDOWS fixes. These are the figures the README gives.

.. image:: place_unit_4.png
   :alt: placed unit at commit 02d475f

==========================  ===============  ===============  ===============  ===============
figure                      place_lane_3     place_lane_4     place_unit_3     place_unit_4
==========================  ===============  ===============  ===============  ===============
synthesized cells           17,310           17,384           9,168            9,168
setup WNS                   +50.2 ps         +59.8 ps         +69.9 ps         +53.7 ps
worst functional path       +53.9 ps         +59.8 ps         +69.9 ps         +81.2 ps
setup TNS                   0                0                0                0
hold WNS (ideal clocks)     -7.9 ps          -8.9 ps          -9.6 ps          -7.8 ps
cells (without taps)        18,993           19,711           15,596           15,280
cell area (um2)             2,789.6          2,829.1          2,165.8          2,226.3
global placement overflow   0.0988           0.0998           0.0996           0.0986
==========================  ===============  ===============  ===============  ===============

The unit's worst path is now ``scan_en`` into lane 0 (5 stages, +53.7 ps),
which sign-off holds at 0 in the functional mode. Its worst functional paths
run from the compress plan's row counts (``u_plan.row_count_q``) to the beat
plan (18 stages, +81.2 ps) and from the load scheduler into the write
credit counters (23 stages, +84.9 ps). The lane's worst paths are the select
stage-1 cones (20 to 26 stages, +59.8 ps).

The floorplan check passes at both levels: 16 chains of at most 216 flops in
the lane, 12 chains of 64 to 212 at the top, every flop a scan flop.

Unchecked here: hold after the tree, routing, and every figure that needs
extracted parasitics.
