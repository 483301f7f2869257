Route unit 26
=============

The top of release 1.7, routed at 909 ps by ``make unit-gds NUM_CORES=8`` against the views of
route_lane_15. The top's RTL and settings are those of route_unit_25. Its final DEF has sha1
``5a5988db01bc``, and ``runs/route_unit_26.png`` shows it.

.. image:: route_unit_26.png
   :width: 600

=====================================  ===============  ===============
figure                                 route_unit_25    route_unit_26
=====================================  ===============  ===============
flow's func setup at SS, budget views  +13.0 ps         +22.5 ps
flow's func hold at FF, budget views   +9.1 ps          +5.8 ps
cells as placed (spares apart)         12,957           13,014
hold buffers, share of cell area       4.7%             5.3%
single-end hold pads (hold_end)        0                3 (0.2 um2)
SLVT share of cells                    9.1%             6.8%
router marks                           0                0
=====================================  ===============  ===============

The global-route stage padded three scan inputs of the transpose buffer's source registers
(``u_tbuf.source[243]``, ``[250]`` and ``[255]``, SE pins at 9.0 to 9.8 ps of hold at FF) with a
BUFx2 each. Their 0.2 um2 count in the hold-buffer share. route_unit_25's DEF, rebuilt from
release 1.6's commit to the same sha1, holds no such pad. The global router's last pass left
2 tracks over the adjusted capacity on 2 gcell edges, which detailed routing cleared. The top's
sign-off is signoff_unit_12 and the flat timing flat_16.
