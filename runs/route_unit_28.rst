Route unit 28
=============

The top of release 1.9, routed at 909 ps by ``make unit-gds NUM_CORES=8`` against the views of
route_lane_17. Its final DEF has sha1 ``1e3808a1822b``, rebuilt twice more to the same sha1 after
flow changes that leave the current top's steps as they were, and ``runs/route_unit_28.png`` shows
it (``make unit-picture``).

.. image:: route_unit_28.png
   :width: 600

Runs
----

Each run rebuilt the top from the changed stage. The crosstalk bound is ``make xtalk-inputs
xtalk-bound`` on the run's layouts, flat timing ``make flat-inputs flat-timing``.

=================================================  =============  ===========  ==============  ============
run                                                func setup at  func hold    bound, setup    final DEF
                                                   SS, budget     at FF,       and hold
                                                   views          budget
                                                                  views
=================================================  =============  ===========  ==============  ============
route_unit_27's settings on route_lane_17          -0.9 ps        +11.0 ps     +13.5, +4.3 ps  0bbfe685527b
reset's input buffer and its net kept from repair  +9.1 ps        +11.0 ps     +13.5, -0.0 ps  d8c330677a03
from the tree stage, the top's own loads behind
a buffer of their own
own loads counted as those that reach no lane,     +0.8 ps        +10.9 ps     +12.0, +5.2 ps  1e3808a1822b
and the reset's paths to the top's registers
padded for 15 ps more hold (final)
=================================================  =============  ===========  ==============  ============

On the first run the reset reached lanes 0 and 1 0.9 ps late against the budget views: the tree
stage's hold repair had put a buffer (``hold3881``) on the net after the reset's input buffer, for a
register of the top, and that net feeds lanes 0 and 1 too. The global-route stage keeps the reset's
input buffer from repair, but the tree stage came first. The second run keeps the buffer and the net
after it from repair at the tree stage already, with the top's own loads of that net behind a
buffer of their own, whose net takes their padding. The lanes' reset then kept +9.1 ps, but under
the crosstalk bound the reset's path to ``u_issue.uop_ready`` lost its 10.4 ps of hold at FF to the
long nets' couplings, and in flat timing its hold at SS fell to +8.6 ps. The final run pads the
reset's paths to the top's own registers for 15 ps more hold than the other ends, and counts as own
loads only those that reach no lane through buffers and inverters (a load that leads to a lane
stays on the kept net). The lanes' reset keeps +0.8 ps against the budget views and +40.3 ps into
the lanes in flat timing at SS (flat_18).

Final layout
------------

=====================================  ===============  ===============
figure                                 route_unit_27    route_unit_28
=====================================  ===============  ===============
flow's func setup at SS, budget views  +11.4 ps         +0.8 ps
flow's func hold at FF, budget views   +5.2 ps          +10.9 ps
flow's func hold at SS, budget views   +16.3 ps         +31.5 ps
cells as placed (spares apart)         12,970           12,698
hold buffers, share of cell area       5.0%             3.8%
single-end hold pads (hold_end)        0                2 (0.1 um2)
SLVT share of cells                    9.0%             9.1%
router marks                           0                0
=====================================  ===============  ===============

The worst setup against the budget views is the reset into the lanes. The global router's last pass
left 5 tracks over the adjusted capacity on 5 gcell edges, which detailed routing cleared. The top's
sign-off is signoff_unit_14 and the flat timing flat_18.
