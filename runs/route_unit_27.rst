Route unit 27
=============

The top of release 1.8, routed at 909 ps by ``make unit-gds NUM_CORES=8`` against the views of
route_lane_16. Its final DEF has sha1 ``4014b2522766``, rebuilt twice to the same sha1 after flow
changes that leave the current product's steps as they were, and ``runs/route_unit_27.png`` shows
it (``make unit-picture``).

.. image:: route_unit_27.png
   :width: 600

Runs
----

==============================================  =============  ==============  ============
run                                             func setup at  func hold at    final DEF
                                                SS, budget     FF, budget
                                                views          views
==============================================  =============  ==============  ============
route_unit_26's settings, first lane of the     -18.8 ps       +9.7 ps         51220630b08f
new RTL
reset's input buffer a BUFx6f kept from repair  +21.1 ps       +7.5 ps         not kept
(``STRONG_PORT_BUFFERS``)
the same on the lane with padded outputs        +20.0 ps       +7.0 ps         3a65567f75db
the same on route_lane_16 (final)               +11.4 ps       +5.2 ps         4014b2522766
the same on the lane with padded scan hops      +14.5 ps       +6.5 ps         7b956865f187
(not kept)
==============================================  =============  ==============  ============

On the first run hold repair had made the reset's input buffer path a 61 ps HB2xp67 in front of
all four lanes, and the lanes' reset inputs missed the budget views by up to 18.8 ps::

    500.0  862.0 v input external delay
      2.0  863.9 v rst_n (in)
     61.2  925.2 v hold3803/Y (HB2xp67_ASAP7_75t_R)
     28.5  953.7 v input266/Y (BUFx6f_ASAP7_75t_SL)
    ...
    -18.8   slack (VIOLATED)

The wide-pitch top had met the same cause in release 1.7 (reset_split_wide_1), and the current
top now takes the same setting: the reset's input buffer is a BUFx6f that repair leaves alone, so
hold is padded on the branches that need it.

Final layout
------------

=====================================  ===============  ===============
figure                                 route_unit_26    route_unit_27
=====================================  ===============  ===============
flow's func setup at SS, budget views  +22.5 ps         +11.4 ps
flow's func hold at FF, budget views   +5.8 ps          +5.2 ps
flow's func hold at SS, budget views   not recorded     +16.3 ps
cells as placed (spares apart)         13,014           12,970
hold buffers, share of cell area       5.3%             5.0%
single-end hold pads (hold_end)        3 (0.2 um2)      0
SLVT share of cells                    6.8%             9.0%
router marks                           0                0
=====================================  ===============  ===============

The worst setup against the budget views is the reset into lane 3 (+11.4 ps) and then the
register-file inputs of the lanes. The global router's last pass left 2 tracks over the adjusted
capacity on 2 gcell edges, which detailed routing cleared. The top's sign-off is signoff_unit_13
and the flat timing flat_17.
