Unit route 16
=============

The top rebuilt from placement on the views of route_lane_8 (``make unit-gds``, ``NUM_CORES=8``)
with a first set of spare groups: nine in the top region and two in each channel, each with two
flops, and small gate-only groups in the strips. Not adopted; its final DEF had sha1
``9c4778626621``.

The eight flops in the channels, 85 um west and east of the top region, drew the top's own clock
tree out across them. The builder went from two levels above the leaves to four, so the SRAM
clock buffers, which hang on the net above the nearest leaf, now hung on the third level, and the
transpose banks were clocked later. Hold repair then padded the SRAMs' write data with 251
buffers where route_unit_15 had 88, and with the source slices (411 against 280) the hold buffers
rose to 2,480, 8.3% of the cell area against the 8% allowed.

==============================  ================  ================
figure (flow)                   route_unit_15     route_unit_16
==============================  ================  ================
setup WNS at SS                 -20.6 ps          -25.4 ps
hold WNS at FF                  +6.7 ps           +9.0 ps
cells (without taps and fill)   17,704            18,607 and 344 spares
hold buffers                    2,145             2,480
SRAM clock buffers' parents     clknet_1_*        clknet_3_*
==============================  ================  ================

route_unit_17 keeps the channel groups without flops.
