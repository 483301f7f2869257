Sub-x1 cells 2
==============

The dont-use list reached the stock steps of global placement, resizing, the clock tree and
global routing, which apply it in their own sessions, but not the floorplan step's setup repair
nor the setup repair that ``flow/place_repair.tcl`` runs before detailed placement (sub_x1_1).
Both levels were rebuilt to GDS from the base build of commit ``b531eb8``'s sources (lane DEF
sha1 ``601746466f6b``, equal in its figures to route_lane_9, and its top, route_unit_buses_1)
with these changes:

- ``flow/dont_use.tcl`` applies ``DONT_USE_CELLS`` and stops if it is unset. It runs as the
  floorplan step's ``PRE_FLOORPLAN_TCL``, ahead of that step's repair, and is sourced by
  ``flow/place_repair.tcl``, the tree stage's repair (``flow/cts_repair.tcl``) and the hooks of
  the global-route and detailed-route stages.
- The Makefile's ``DONT_USE`` is part of each level's platform signature, so a change of the list
  rebuilds both levels from the netlist.
- ``scripts/dont_use_check.py`` reads a DEF and the ``DONT_USE`` line of the Makefile and fails
  on any cell of class CORE whose master the list names. It also fails when the line is missing,
  a component line can not be read, the count differs from the section's header or a master is
  in no cell library. CI runs it on the placed lane and ``make signoff`` on both routed levels.

The check was run on the routed DEFs of the base build, which it fails::

  $ python3 scripts/dont_use_check.py vperm_lane_6_final.def
      2210  INVxp33_ASAP7_75t_R
       493  HB1xp67_ASAP7_75t_R
       341  INVxp67_ASAP7_75t_R
  FAIL  4563 listed cells of 44332 components in vperm_lane_6_final.def
  $ python3 scripts/dont_use_check.py vperm_6_final.def
      1605  HB1xp67_ASAP7_75t_R
      1552  INVxp33_ASAP7_75t_R
  FAIL  4488 listed cells of 53178 components in vperm_6_final.def

It passes on the placed and routed DEFs of route_lane_margin_10 and route_unit_margin_1::

  pass  0 listed cells of 20806 components in build/vperm_lane/placed.def
  pass  0 listed cells of 20245 components in build/vperm/placed.def
  pass  0 listed cells of 44706 components in .../vperm_lane/base/6_final.def
  pass  0 listed cells of 52139 components in .../vperm/base/6_final.def

Delay cells
-----------

With the whole list, the lane's cells as placed rose from 21,386 to 22,325 (route_lane_margin_11).
Repair used buffers and inverters of x1 and up where it had used HB1xp67 and INVxp33
(route_lane_margin_3 held 721 more inverters, 694 more buffers and 717 fewer HB1xp67 than the
base lane), and the hold padding, which the list had always kept to BUFx2 and BUFx4, took 2,513
cells. The library's
delay cells HB2xp67, HB3xp67 and HB4xp67 give 26, 35 and 44 ps at FF against 20, 18 and 26 ps
for the BUFx2, BUFx3 and BUFx4 of the same areas (mean of rise and fall in the FF Liberty at
20 ps input slew and 0.72 fF). They were taken off the list, and the other sub-x1 cells are now
named by family (``A*xp*``, ``HAxp*``, ``HB1xp*``, ``I*xp*`` and so on). HB1xp67 stays listed,
since it gives less delay than a BUFx2. The lane was built both ways with the same flow:

==============================  ====================  ====================
lane                            whole list            HB2 to HB4 free
                                route_lane_margin_11  route_lane_margin_10
==============================  ====================  ====================
cells as placed                 22,325                21,236
hold cells                      2,513                 1,565 (862 HB)
cell area                       3,128.7 um2           3,028.5 um2
hold cells, share of cell area  6.9%                  3.9%
SLVT share of cells             5.5%                  5.8%
sign-off setup at SS            +26.3 ps              +22.4 ps
sign-off hold at FF             +6.1 ps               +6.0 ps
flat setup at SS, lane_index 0  +21.9 ps              +29.9 ps
==============================  ====================  ====================

Before and after
----------------

=================================  ============  ===================  ============  ==================
                                   lane, base    route_lane_margin_10  top, base     route_unit_margin_1
=================================  ============  ===================  ============  ==================
listed cells                       4,563         0                    4,488         0
cells as placed                    21,386        21,236               18,574        17,410
hold cells                         2,320         1,565                2,451         1,697
hold cells, share of cell area     6.3%          3.9%                 8.3%          5.5%
SLVT share of cells                4.3%          5.8%                 10.5%         11.3%
=================================  ============  ===================  ============  ==================

The base top's hold cells already stood over the 8% of cell area (``scripts/cell_shares.py``,
``FAIL  hold buffers, share of cell area: 8.3%``).

Not checked
-----------

- The top's own sign-off was not run. Its flat timing and port budgets were (lane_margin_2).
- The top's flow slack against the lanes' budget views is -29.7 ps, against -13.5 ps in the base
  build, on ``test_mode`` into lane 2 through an HB3xp67 hold cell (86.8 ps at SS). ``test_mode``
  is held in sign-off's functional mode, and the flat port-budget check passes all 32 groups.
- ``scripts/spares.py integrity`` finds one fault in the top of route_unit_margin_1, which the base
  build did not have: ``spare_g02_02`` is clocked from a leaf buffer 6.07 um away where another of
  ``clk`` lies 2.78 um away. The tree stage hangs spare flops by the distance between pins, the
  check measures between cell centres, and the two disagree for this BUFx16f. Hanging the spare
  flops again after the tree stage's repair left ``spare_g02_02`` where it was and moved four
  others onto the nets of the SRAM clock buffers (route_unit_margin_2), so it was not kept.
- CI and ``make signoff`` were not run end to end.
