Floorplan check
===============

``scripts/check_floorplan.py`` holds a placed level and its flow settings to the floorplan and scan
rules. It reads the placed DEF, the netlist that the flow started from, the kit's LEFs (and the
lane's abstract for the unit) and the level's ``config.mk``, and prints one line for each rule.
``make check-floorplan`` runs it on both levels. It exits 1 when any rule fails.

=====================================  ==================================================
rule                                   how it is judged
=====================================  ==================================================
utilization at the start               lane: cells, with registers counted as their scan
                                       twins, and SRAMs over the core rows, 54% +- 1.5;
                                       unit: at most 54% of the core outside the lanes
macro orientation                      every SRAM and lane R0 or MY, inside the die
keep-outs                              no cell within MACRO_ROWS_HALO_X/Y of a macro
lanes in the unit                      u_lane0 to u_lane3 from west to east, MY MY R0 R0;
                                       channels 0/1 and 2/3 at most 10 um; strips at every
                                       die edge 2.0 to 2.1 um
pin sides                              lane: rf_ north, spill_outer_ east, clk south within
                                       1 um of the middle, the rest west; unit: rf_ north,
                                       the rest south
north unit pins                        within 0.05 um of the lane pin that they feed
layers                                 MAX_ROUTING_LAYER M5 (lane) or M7 (unit), no signal
                                       pin above it, supply pins on M5 (lane) or M9 (unit)
scan                                   no plain flop or latch; every chain traced from
                                       scan_in to scan_out through buffers, at most 250
                                       flops, all scan flops on a chain
=====================================  ==================================================

It was seen to fail on two bad inputs made from the first lane placement. With the staging SRAM
turned to R90 (DEF orientation W):

::

  FAIL  u_staging.u_staging_ram.u_macro (fakeregfile_64x64) placed W, allowed R0 (N) or MY (FN)
  FAIL  no cell within 2.0 x 2.0 um of u_staging.u_staging_ram.u_macro (380, such as PHY_EDGE_ROW_174_3_Left_684)
  2 failed

With one scan flop put back to its plain master:

::

  FAIL  3369 scan flops, 1 others (such as rst_q$_DFF_P_)
  FAIL  16 chains from scan_in to scan_out, broken: [2]
  FAIL  chains of 149 to 211 flops, at most 250, 3308 of 3369 scan flops
  3 failed

The unchanged placement passes every rule.
