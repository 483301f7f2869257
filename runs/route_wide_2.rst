Route wide 2
============

The wide-pitch top of release 1.7 (``make PRODUCT=vperm_wide unit-gds``) against the views of
route_wide_lane_2. Beyond route_wide_1's settings its reset input buffer is a BUFx6f kept from
repair, and its output ports are trimmed to 60 ps of setup at SS on the routed wires, because the
flow counts the unit's port delays from another mean arrival than the flat timing
(reset_split_wide_1).
Its final DEF has sha1 ``1417df5729dc``, and ``runs/route_wide_2.png`` shows it.

.. image:: route_wide_2.png
   :width: 600

=====================================  ===============  ===============
figure                                 route_wide_1     route_wide_2
=====================================  ===============  ===============
flow's func setup at SS, budget views  -28.3 ps         -25.4 ps
flow's func hold at FF, budget views   +8.9 ps          +7.5 ps
cells as placed (spares apart)         14,749           14,832
hold buffers, share of cell area       5.8%, pads not   6.1% (121.7 of
                                       counted          2,001.8 um2)
single-end hold pads (hold_end)        not recorded     42 (3.1 um2)
SLVT share of cells                    10.8%            8.7%
cells moved one flavour faster after   not recorded     537
routing
router marks                           0                0
=====================================  ===============  ===============

The hold-buffer share is 0.1 point over the project's 6% (the requirements allow 8%). The
global-route stage padded 42 register inputs under 10 ps of hold at FF with a BUFx2 each: 41
scan enables of the window registers ``u_tbuf.win_data_east`` and ``rst_q``. Without the pads
the share would read 5.9%. route_wide_1's 5.8% left its pads out, and its layout was not
rebuilt here, so its own pad count is not known. The flow's worst setup against the budget views stays on register-file
inputs of lanes 1 and 2 behind hold padding, as in route_wide_1. The global router's last pass
left 14 tracks over the adjusted capacity, which detailed routing cleared. Sign-off is
signoff_wide_2 and the flat timing flat_wide_2.
