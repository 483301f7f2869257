ECO trial 1
===========

A trial of the metal-only ECO stage on the top of route_unit_18 (base DEF sha1 ``c7c12affb771``),
with a rewiring that keeps the function. ``make unit-eco-gds`` ran the stage as the flow variant
``eco``: it read the base's routed database, applied ``flow/vperm/eco_trial.tcl``, rerouted the
touched nets and wrote the variant's final database, DEF and merged GDS. ``make signoff-eco`` then
ran the variant's own sign-off (``signoff/vperm_eco.toml``, with ``[frozen]`` against the base's
routed DEF, keeping base layers, pins and outline).

The edit
--------

The trial's rule picked the longest net with at least three loads within 15 um of a spare BUFx4
and 30 um or more from its driver, each with 60 ps of setup slack: ``net5853``, 61.9 um of half
perimeter. Its four loads nearest to ``spare_g01_10``, a BUFx4 of top group g01, moved onto a new
net that the spare drives::

  eco: free spare spare_g01_10
  eco: disconnect spare_g01_10/A from spare_g01_low1
  eco: connect spare_g01_10/A to net5853
  eco: create net eco_trial_branch
  eco: connect spare_g01_10/Y to eco_trial_branch
  eco: disconnect _16658_/A from net5853
  eco: connect _16658_/A to eco_trial_branch
  (and so on for _16687_/B, _16637_/B and _16640_/B)

The stage took 1.9 s to read, 0.6 s for the edits, 0.1 s for the incremental global route, 0.4 s
for detailed routing (one marker in the first pass, none at the end) and 0.1 s to write; the final
report and the GDS merge took 3.1 s and 10.7 s more.

Sign-off of the variant
-----------------------

======================================  =================  =================
figure                                  base               ECO variant
======================================  =================  =================
cells added, removed, resized, moved    (base)             0, 0, 0, 0
nets rerouted                           (base)             4
setup slack at SS                       +26.7 ps           +26.7 ps
hold slack at FF                        +9.4 ps            +9.4 ps
wire length                             257,943 um         257,956 um
power at TT                             110.43 mW          110.43 mW
router markers, DRC                     0, 0               0, 0
======================================  =================  =================

``frozen`` passed with no change in base layers, pins and outline, and ``equiv`` proved the
rewired netlist equal to the top's synthesis. The first run passed 30 checks and ended SIGNOFF
FAIL on ``record`` alone, since runs/signoff.csv held no row for ``vperm_eco``. The second, with
``--record`` (25 min, signoff_eco_1), gave SIGNOFF PASS with 30 passed and antenna, rebuilt, faults
and record not applicable, and the rows it wrote are committed.

The four rerouted nets are the three that the edit touched (``net5853``, ``eco_trial_branch`` and
the tie net ``spare_g01_low1``) and ``net10257``, a neighbour that the router moved. The wires of
the change lie on M1 to M7: ``eco_trial_branch`` on M1 to M4, ``net5853`` on M1 to M7 as before,
and ``net10257`` on M1 to M6. The trial is not part of the release, whose sign-off judges the base
layout.

The stage's guard was seen to fail on a bad input: an edit script that resized ``rebuffer6232``
to BUFx6f stopped the stage with ``eco: cells changed by the edits: 1 moved or resized
(rebuffer6232)``. An earlier form of the trial on route_unit_17 moved four repeater loads of
``net6162`` onto ``spare_g09_10`` and passed ``frozen`` and ``equiv`` (0 cells changed, 3 nets
rerouted).
