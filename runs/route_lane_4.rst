Lane route 4
============

The lane rebuilt from synthesis with the changes of lane_placements_1 and port_budgets_2
(``make lane-gds lane-views``, ``NUM_CORES=8``): setup repaired once more with each placement's
``lane_index`` held, least delays of -50 ps at the register-file inputs and ``rst_n`` and of
-70 ps at every output, and a reserve of a sixth on M2 and M4 at global routing. Its final DEF has
sha1 ``56f794fafa24``.

.. image:: route_lane_4.png
   :alt: routed lane

Global routing ended with one track over capacity on two gcell edges (12 on 12 edges in
route_lane_3), at a strap column among the select logic, and detailed routing with no marker.
The stacks that join each M5 strap pair to the rails at every row close M2 and M4 tracks across
the column, and the stock reserve of a quarter came on top of them.

==============================  ================  ================
figure (flow)                   route_lane_3      route_lane_4
==============================  ================  ================
setup WNS at SS                 +20.0 ps          +3.2 ps
hold WNS at FF                  +3.9 ps           -8.2 ps
cells (without taps and fill)   21,095            22,690
cell area (um2)                 2,988.4           3,122.8
hold buffers                    (not counted)     3,388
global-route overflow           12 tracks         2 tracks
router markers                  0                 0
==============================  ================  ================

The flow's timing keeps ``scan_en`` and ``test_mode`` free, and its worst setup lies on them.
Its worst hold at FF is on ``stat_mask_count`` and ``stat_staged_word`` outputs against the least
output delay of -70 ps: the router's timer counts an output's hold from the reference register's
late arrival, where sign-off's timer takes the early one (port_budgets_2), and the router's hold
repair pads no output port. The lane grew by 1,595 cells, most of them hold buffers for the early
register-file inputs and the held outputs.

The views session measured the lane's mean register clock arrival: 205.0 ps from its ``clk`` pin
at SS and 114.3 ps at FF, over 3,446 registers (``vperm_lane_*.insertion``), against the 190 ps
that the middle of the view's clock tree paths gave.

Not kept
--------

The least output delay of -70 ps cost the lane 917 hold buffers between its last registers and its
outputs, and its hold buffers then took 9.0% of its cell area (``scripts/cell_shares.py``),
over the 8% allowed. route_lane_5 holds the outputs 40 ps instead.
