Lane margin 3
=============

With the SRAM clock gates, the window branch and the top's changes merged onto lane_margin_2's
flow, the flat timing of lane 0 fell back to +2.3 ps at SS with ``lane_index`` held at 0
(``u_select.early_ew[0]`` to ``u_select.select_hit[0]``), and lane 3 to +19.6 ps, although the
global-route stage had repaired every placement to its 25 ps margin. The flow's own session on
the routed lane, with the same netlist and the same extracted parasitics as the flat timing
(net ``_07455_`` carries 5.006 fF in both), read that endpoint as follows::

  lane_index free                               +35.2 ps
  lane_index at 0                               +35.2 ps
  scan_en at 0                                  +35.2 ps
  scan_en and test_mode at 0                    +35.2 ps
  scan_en and test_mode at 0, lane_index at 0   +2.4 ps

The flat timing reads the lane's constraints as sign-off's func mode does, with ``scan_en`` and
``test_mode`` held at 0, while the flow leaves them free so that shift paths get their hold
repair. Only with all of them held does the router's timer see the slow path through the
select cone (``_21639_``, an OA222, and ``_21648_``, an AND5). The repairs in each placement
(``flow/repair_procs.tcl``) and the route trim therefore hold ``FUNC_HELD_PORTS`` (``scan_en``
and ``test_mode``) at 0 beside each placement's ``lane_index``, and the route trim gained a second
step: with each placement held, the cells of the worst path to each register input under
``TRIM_SETUP_MARGIN`` (25 ps) move one flavour faster while hold at FF stays at the floor. At the
top the same step runs once with the ports free against the lane's budget views, margin 0, hold
floor 10 ps, and moved 124 cells, which brought 62 register-file inputs of lane 2, up to 3.9 ps
over their 400 ps, back within budget.

=======================================  ====================  ====================
figure                                   before                route_lane_12
=======================================  ====================  ====================
flat setup at SS, lane_index 0 to 3      +2.4, +25.0, +25.0,   +37.9, +44.6,
                                         +19.6 ps              +44.6, +37.9 ps
lane's sign-off setup, hold              +20.8, +6.3 ps        +28.2, +5.2 ps
lane cells as placed                     21,377                21,369
lane port budgets (unit)                 31 of 32              32 of 32
=======================================  ====================  ====================

The before column is an intermediate build of the same commit line, not recorded as a layout
run; its sign-off figures come from ``--only slack,electrical``. The after column is route_lane_12
with route_unit_23 (flat_13, signoff_lane_7). The lane's sign-off hold fell by 1.1 ps with the
held repair, to 0.2 ps above the +5 ps asked.
