Spares 1
========

The spare groups of route_lane_9 and route_unit_18 (lane DEF sha1 ``601746466f6b``, top
``c7c12affb771``) as ``make signoff`` measured them in signoff_all_4, and what they cost at
sign-off (signoff_lane_6, signoff_unit_8). The groups, their mix and why are in the
specification, Spare cells; the tables of every spare are views/spares_vperm.rst and
views/spares_vperm_lane.rst.

==================================  ===============================  ===============================
figure                              lane (``vperm_lane``)            top (``vperm``)
==================================  ===============================  ===============================
groups                              9 lane                           9 top, 4 channel, 14 strip
spares (ties)                       315 (45)                         297 (53)
spare flops                         18                               18, all in the top region
share of placed cells               360 of 21,746, 1.66%             350 of 18,563, 1.89%
farthest cell from a group          16.09 um (limit 25)              20.46 um (limit 25)
integrity faults                    0                                0
spare flop to its leaf buffer       at most 19.79 um                 at most 30.38 um
longest scan chain                  217 flops                        214 flops (limit 250)
cell area                           39.9 of 3,064.3 um2, 1.30%       37.7 of 2,475.3 um2, 1.52%
leakage at sign-off                 0.041 uW of 20.5 uW, 0.20%       0.040 uW of 37.9 uW, 0.11%
power at sign-off                   0.0218 mW of 18.36 mW            0.0219 mW of 110.43 mW
==================================  ===============================  ===============================

The routed chain reports give each lane 15 chains of 217 flops and one of 207 (3,462 flops, 18
of them spares), each with an odd count and so ending inverted, and the top 10 chains of 214 and
one of 208 on ``clk`` and one of 64 on ``axi_clk`` (2,412 flops, 18 of them spares); the unit's 76
chains hold 16,260 flops.

Coverage (``scripts/spares.py coverage``) measures each placed standard cell's centre against the
nearest group's box. Integrity (``scripts/spares.py integrity``) checks the groups against the
recipe, the tie cells and tie nets, the open outputs, and for each flop ``scan_en`` on SE, a chain
on SI and QN, and a clock from a leaf buffer of its port within 2 um of the nearest one. It was
seen to fail on route_unit_17, whose ``spare_g05_01`` hung on a leaf buffer 27.84 um away where
another lay 7.21 um away; the flow now moves such a flop after the tree is built. Coverage was
seen to fail with its limit set to 10 um on route_lane_9: 6,432 cells lay beyond and it exited 1.
``scripts/spare_cost.py`` exits 1 on a missing table.

The cost rows come from the sign-off power check's table of instances at TT with its workload
(``scripts/spare_cost.py``). The spares' inputs are tied and their outputs open, so they do not
switch; their power is the clock pins' internal power of the 18 flops in each level and the
leakage of the rest. The area column gives the standard cells of the level alone,
the leakage column the standard cells' own, without the SRAMs (128.9 uW each), and the power
column the level's sign-off total, the top's with its four lanes and SRAMs. Of the standard cells'
power alone the spares take 0.51% in the lane and 0.25% at the top. The split into SRAMs and
standard cells comes from ``scripts/spare_cost.py`` as changed after signoff_all_4, on the same
tables; the step in that run gave the same spare figures with the SRAMs among the other cells. The
unit's spares together (four lanes and the top) take 0.109 mW, 0.10% of the unit's 110.43 mW.
Against release 1.1 (signoff_lane_4, signoff_unit_6) the lane's sign-off power rose from 18.30
to 18.36 mW and the unit's from 109.95 to 110.43 mW; the spares are 0.02 mW of each level's rise,
and the rest comes with the repair of the new layouts.

With the spares in, both levels pass sign-off's equivalence and structure checks (equiv 6 of 6,
structure 6 of 6 in the lane and 7 of 7 at the top), the scan shift of every chain of both routed
levels (16 and 76 chains), the lane port budgets in all four placements (port_budgets_5), and the
clock targets: H-tree tap spread 1.3 ps at SS and 1.2 ps at FF, insertion 407.3 ps and skew
64.6 ps at SS (flat_8, and the clock-targets step of signoff_all_4).
