Lane placements 1
=================

Flat timing of ``route_unit_10`` and ``route_lane_3`` (run flat_2) met setup inside ``u_lane0``
by +1.6 ps, on ``lane_number[1]`` to ``u_select.select_hit[0]``, against +27.0 ps in lanes 1 and
2, +22.4 ps in lane 3 and +36.6 ps in the lane's own sign-off (signoff_lane_2). This record traces
the difference, and the check that now bounds every placement by the lane's own timing.

Trace
-----

The same path was reported in lanes 0 and 1 of the flat sessions, with the input pin, slew and
load of every stage, and each arc of the path with the delay calculator's report
(``report_dcalc``) and the logic value at every pin of its cell. ``flow/lane_placements.tcl``
now writes the same trace for the lane alone at each ``lane_index`` (``trace_lane_index_N.txt``
beside each summary).

- Both clock paths are the same to the tenth of a picosecond, and so are the loads and input
  slews of every stage.
- No constant reaches the path. The simulation of constants gives X on every pin of its cells
  in both lanes, and none of the arcs has a condition (``when``).
- The tables give the same delays. Four cells of lane 0's path carry a further term that lane 1's
  do not, the delay of inputs that switch together:

=====================  ===================  =========  =========  ======================
cell                   arc                  lane 0     lane 1     inputs that switch
                                                                  together (lane 0)
=====================  ===================  =========  =========  ======================
``_22110_`` AND4x1     B to Y, rise         66.2 ps    61.8 ps    +4.25 ps
``_22111_`` FAx1       A to CON, fall       44.9 ps    38.6 ps    +5.91 ps
``_22113_`` AOI21xp5   A2 to Y, rise        41.0 ps    34.5 ps    +6.22 ps
``_22115_`` OAI21xp5   A2 to Y, fall        41.9 ps    34.4 ps    +6.39 ps
=====================  ===================  =========  =========  ======================

The timer times the inputs of a gate that carry one signal as switching together. The side inputs
of these gates come from the two ``lane_number`` registers, which load ``lane_index`` in every
cycle. The top ties both bits of lane 0 low and both bits of lane 3 high, and the timer then takes
the two registers for one signal. In lanes 1 and 2 the bits differ and the term is absent. With
the term turned off in the same session all four lanes read +27.0 ps. The lane's own sign-off
leaves ``lane_index`` free, so it never sees the term, and neither does the sign-off command's
timer, which has no such model.

The lane alone, timed by the same timer with each placement's ``lane_index`` held by case
analysis, gives the flat figures to 0.1 ps:

=====================  ==========  ==========  ==========  ==========
setup at SS (ps)       index 0     index 1     index 2     index 3
=====================  ==========  ==========  ==========  ==========
lane alone             +1.7        +27.1       +27.1       +22.5
flat, ``u_laneN``      +1.6        +27.0       +27.0       +22.4
=====================  ==========  ==========  ==========  ==========

Fix
---

- The lane's flow repairs setup once more after the tree with each placement's ``lane_index``
  held in turn (``TIED_PORTS`` and ``TIED_PORT_VALUES`` in the lane's settings,
  ``flow/cts_repair.tcl``), so that the worst placement is closed as the lane itself.
- ``flow/lane_placements.tcl`` times the routed lane alone with each placement's ``lane_index``
  in func and shift at SS and FF, in ``make flat-timing``, and ``scripts/lane_placements.py``
  holds the worst setup and hold inside each lane instance of the flat timing within 3 ps of the
  lane alone at that instance's tied value, which it reads from the tie cells in the top's
  netlist. It runs in ``make signoff``.

The check was seen to fail on copies of the summaries: with lane 0's figure at index 0 raised to
that of the free port (+27.1 ps) it reports ``func slow u_lane0 0 setup 1.6 27.1 -25.5 MISS``, and
with a line removed it reports the group as missing. Both exit 1.

After
-----

On the layouts of route_lane_5 and route_unit_12 (lane DEF sha1 ``3fbf8a86e2d2``, top
``7e595dff19f8``), flat timing (flat_4) and the lane alone, in the same timer, at SS in func mode:

=====================  ==========  ==========  ==========  ==========
setup at SS (ps)       index 0     index 1     index 2     index 3
=====================  ==========  ==========  ==========  ==========
lane alone             +13.9       +25.3       +25.3       +25.3
flat, ``u_laneN``      +13.9       +25.3       +25.3       +25.3
=====================  ==========  ==========  ==========  ==========

``scripts/lane_placements.py`` passes 32 of 32 (both modes, both corners, setup and hold, four
lanes), every difference 0.0 ps. Lane 0 still carries the term of inputs that switch together,
11 ps on its worst path, but the lane's own timing at its ``lane_index`` shows it exactly, and the
layout meets it with +13.9 ps. An earlier trial layout (route_lane_4) gave +23.6 ps in lane 0
within 0.3 ps of the lane alone.

Not checked
-----------

- The sign-off command's lane run times ``lane_index`` free and has no model of inputs that switch
  together, so its figure stays apart from the router's timer by the model and by about 10 ps on
  this path.
