Route wide 3
============

The wide-pitch top of release 1.8 (``make PRODUCT=vperm_wide unit-gds NUM_CORES=8``) against the
views of route_wide_lane_3. Its final DEF has sha1 ``ee2b54ff85c7``, rebuilt once more to the same
sha1, and ``runs/route_wide_3.png`` shows it (``make PRODUCT=vperm_wide unit-picture``).

.. image:: route_wide_3.png
   :width: 600

Runs
----

Each run rebuilt the top from the changed stage; the figures are the flat timing of the two
routed levels at SS (``make PRODUCT=vperm_wide flat-inputs flat-timing``), in ps, and the
hold-buffer share of ``scripts/cell_shares.py``.

=================================================  ======  ======  ======  ======  ======  =========
run                                                setup,  reset   output  hold,   input   hold
                                                   worst   into    setup   inside  hold    buffers
                                                           lanes           top
=================================================  ======  ======  ======  ======  ======  =========
route_wide_2's settings, on the first new lane     -4.8    -4.8    +17.7   -2.8    +0.9    not taken
reset's buffered net kept from padding, scan hops  +7.6    +27.1   +7.6    +6.9    -3.3    not taken
across long clock nets padded at FF and SS
(1a015ad7db83)
every input padded for 25 ps more hold             -13.2   -13.2   +8.1    +5.7    +24.5   not taken
and the reset apart, outputs trimmed to 75 ps      +22.8   +26.0   +27.8   +5.3    +30.0   8.1%
(298a1766c787)
inputs to the top's own registers alone, 15 ps     +22.1   +29.5   +25.2   +7.4    +19.5   6.9%
(final, ee2b54ff85c7)
the same at 8 ps (not kept)                        +22.0   +27.0   +30.4   +7.0    +3.3    6.8%
=================================================  ======  ======  ======  ======  ======  =========

The first run, with release 1.7's settings, lost the reset and hold at SS in three places. Hold
repair had put a 44 ps HB2xp67 on the net after the reset's input buffer, in front of every lane,
and lane 3's commit counter took the reset 4.8 ps late. A scan hop from a window register
(``u_tbuf.win_data_west[14]``) to one on the top's own branch (``u_load.staged_word_q[6]``) kept
-2.8 ps at SS: the window branch, padded to the lanes at FF, clocks its registers about 69 ps
before the own branch at SS, and global routing had estimated the hop over the single-end floor.
The unit's inputs kept +0.9 ps at SS, because the top's flow counts their delays from the mean
clock arrival of its own registers, while the flat timing counts from that of every register of the
unit, which is earlier.

The fixes, each at its cause: the net after the reset's input buffer takes no padding
(``RESET_TRUNK_FREE``), so that the branches are padded apart; scan hops whose registers are
clocked through different clock nets longer than 50 um are padded to 20 ps at FF and at SS; the
inputs that reach the top's own registers (``uop_*``, ``s_axi_*``) are padded for 15 ps more hold
than the other ends, for the difference of the two mean arrivals. Padding every input put the reset
back behind delay cells, and with the reset left out the hold buffers still took 8.1% of the cell
area, most of them on the register-file inputs; at 8 ps the inputs kept +3.3 ps at SS for 0.1
points less area. The output ports are trimmed to 75 ps
of setup on the routed wires, since at 60 ps an output kept +8.1 ps in flat timing.

An attempt to count the flow's port delays from the flat unit's mean, with each lane counted by
its registers and their mean insertion, was not kept: the flow's clock arrivals at the tree stage
are estimates, and converting the inputs' least delays to fixed values at one corner padded the
register-file inputs by some 190 ps at the SS hold corner.

Final layout
------------

=====================================  ===============  ===============
figure                                 route_wide_2     route_wide_3
=====================================  ===============  ===============
flow's func setup at SS, budget views  -25.4 ps         -43.4 ps
flow's func hold at FF, budget views   +7.5 ps          +9.3 ps
flow's func hold at SS, budget views   not recorded     +7.5 ps
cells as placed (spares apart)         14,832           15,536
hold buffers, share of cell area       6.1%             6.9%
single-end hold pads (hold_end)        42 (3.1 um2)     44 (3.2 um2)
SLVT share of cells                    8.7%             9.7%
router marks                           0                0
=====================================  ===============  ===============

The flow's own setup against the lane's budget views is -43.4 ps, on register-file inputs of the
lanes behind hold padding; it counts from the flow's mean arrival, and the flat timing gives those
paths their budgets (flat_wide_3). The global router's last pass left 12 tracks over the adjusted
capacity on 12 gcell edges, which detailed routing cleared. Sign-off is signoff_wide_3.
