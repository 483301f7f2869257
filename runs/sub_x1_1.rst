Sub-x1 cells 1
==============

The flow's dont-use list (``DONT_USE`` in the Makefile, ``*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_*
DFFLQx4_*``) bars the library's sub-x1 cells, and synthesis keeps to it. The lane's routed
layout route_lane_9 still holds 4,563 cells that the list names, out of its 21,542 standard
cells of LEF class CORE:

==============  =====  ===  ====  =====
master          RVT    LVT  SLVT  all
==============  =====  ===  ====  =====
INVxp33         2,210  56   7     2,273
HB1xp67         493    17   207   717
INVxp67         341    132  24    497
30 other kinds                    1,076
all                               4,563
==============  =====  ===  ====  =====

The README, the specification (Spare cells) and the Tools notes (Place and route) give 2,210
INVxp33 and 493 HB1xp67, which are the RVT cells of the two kinds alone. The listed masters were counted in every stage database of the lane, and the
flow was read for how the list reaches each stage. This is an analysis, and nothing was changed.

Where they come from
--------------------

A scratch script, ``count_stage.tcl``, ran in the router on each database and counted the cells
of class CORE whose master matches a pattern of the list, and ``stage_origin.py`` compared the
instances of consecutive stages. Neither script is committed. The counts for route_lane_9, and
for route_lane_7 as rebuilt from release 1.1 for lane_margin_1, are these:

====================================  ============  ============
database                              route_lane_9  route_lane_7
====================================  ============  ============
``1_synth`` to ``3_4_place_resized``  0             0
``3_5_place_dp``, ``3_place``         5,409         5,065
``4_cts``                             4,647         4,600
``5_1_grt``                           4,563         4,555
``5_route``, ``6_final``              4,563         4,555
====================================  ============  ============

The synthesis netlist holds none. The count jumps in the detailed-placement step of the placement
stage::

  3_4_place_resized      core_cells  19421 dont_use     0
  3_5_place_dp           core_cells  20170 dont_use  5409

Of those 5,409 cells in route_lane_9, 923 are new (584 rebuffers, 338 remapped gates and one hold
buffer) and 4,486 were resized into a listed master, 2,300 of them into INVxp33 and 795 into
HB1xp67. No later stage adds one or resizes a cell into one. The clock-tree stage sized 762 of
them out and global routing 84 more, and the rest stay to the end. Five of the 19 gates of the
lane's worst flat path in route_lane_9 are among them (lane_margin_1).

Why the list does not apply there
---------------------------------

The step that places them runs the lane's own hook ``flow/place_repair.tcl``, set as
``PRE_DETAIL_PLACE_TCL`` in ``flow/common.mk``. It repairs setup between global and detailed
placement, in the session of the stock detailed-placement script, which loads
``3_4_place_resized.odb`` and never applies the list. The stock scripts of global placement,
resizing, the clock tree and global routing each apply it (``set_dont_use
$::env(DONT_USE_CELLS)``) in their own session before they change cells, and those stages place
no listed cell.

The list does not travel in the database. It marks the library cells of one session's timer, and
a new session that loads ``3_4_place_resized.odb`` finds the cells free until it is applied
again (``dont_use_state.tcl``)::

  after loading: INVxp33_ASAP7_75t_R lib dont_use=0
  after set_dont_use: INVxp33_ASAP7_75t_R lib dont_use=1

``DONT_USE_CELLS`` itself reaches every stage. The Makefile passes it on the command line of each
stage, in place of the platform's list, and the stock flow's stage lists do not name it, so no
stage drops it from the environment. The detailed-placement session has the variable and simply
does not use it.

The top shows the same step and one more. Its floorplan stage runs the stock setup repair after
reading the netlist, also without the list, and its ``2_1_floorplan`` database holds 482 listed
cells where ``1_synth`` holds none. It then has 291 at ``3_4_place_resized``, 4,216 at
``3_5_place_dp`` and 3,817 at ``6_final``. In the lane the floorplan repair found no failing path
and changed no cell.

Fix
---

For the next release with new base layers:

- ``flow/place_repair.tcl`` applies the list (``set_dont_use $::env(DONT_USE_CELLS)``) before its
  repair, and a hook before the floorplan stage's repair (``PRE_FLOORPLAN_TCL`` in
  ``flow/common.mk``) does the same at both levels, so that every session that repairs applies
  it.
- A check counts the listed masters in the placed DEF of both levels, in CI, and in both routed
  DEFs, in ``make signoff``, and fails on any.

Repair then sizes within x1 and up, so the cell area, the hold buffers and every path change at
both levels, and both need new layouts and sign-off.

Not checked
-----------

- The fix was not built, so its effect on timing, area and power is not known.
- At the top only the totals of ten databases were counted, not the kinds.
- The list also bars the library's four delay cells, HB1xp67 to HB4xp67, so the hold repair pads
  with BUFx2 and BUFx4 (1,554 and 765 of the 2,320 hold buffers of route_lane_9). Whether the
  next release should free them was not weighed.
