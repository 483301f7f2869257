Lane margin 1
=============

The lane's setup margin at SS in func mode fell between release 1.1 and release 1.2, from +23.6
to +14.6 ps at sign-off (signoff_lane_4, signoff_lane_6) and from +36.8 to +2.9 ps in the flat
timing inside lane 0 (flat_7, flat_8). route_lane_7, built before the spare groups, was compared
with route_lane_9, the current lane with them, path by path. This is an analysis, and nothing in
the design or the flow was changed. route_lane_7 was rebuilt for it from a
checkout of release 1.1 (``make lane-gds NUM_CORES=4``), and its final DEF came out with sha1
``126c6b92a669``, the value in its record.

Each figure now stands on another path than in release 1.1. Neither of the two paths lost its
margin to the place of a spare group, and both lost it to the cells that repair chose for the
same places.

Paths
-----

Each layout was timed from its final DEF and the flow's SPEF in OpenROAD, whose timer, like
sign-off's, has no model of inputs that switch together. ``lane_index`` was left free, as
sign-off leaves it. Slack at SS in ps:

============================================================  ============  ============
path                                                          route_lane_7  route_lane_9
============================================================  ============  ============
``u_mask.stat_mask_count[12]`` to ``stat_mask_count[12]``     +20.4         +29.3
``u_mask.stat_mask_count[4]`` to ``stat_mask_count[4]``       +31.2         +23.6
``scan_in[10]`` to ``u_xbar.window[89]``, SI                  +27.9         +12.2
``scan_in[11]`` to ``u_xbar.window[112]``, SI                 +25.6         +24.7
``lane_number[1]`` to ``u_select.select_hit[0]``              +65.9         +28.5
``u_select.command_op[1]`` to ``u_select.early_prefix[157]``  +41.0         +48.9
worst of the lane                                             +20.4         +12.2
sign-off, with its own extraction                             +23.6         +14.6
============================================================  ============  ============

Sign-off's worst path moved from the output ``stat_mask_count[12]``, which gained 8.9 ps, to the
scan input ``scan_in[10]``, which lost 15.7 ps. The sign-off run of route_lane_9 reports it so::

  Startpoint: scan_in[10] (input port clocked by clk)
  Endpoint: u_xbar.window[89]$_DFF_P_
       1    0.8605    0.0156    0.0396    1.1188 v hold5365/Y (BUFx4_ASAP7_75t_R)
                                          0.0146   slack (MET)

In the flat timing the worst path moved from ``early_prefix[157]``, whose fan-in holds no
``lane_number`` register and which went from +36.8 to +44.6 ps in all four lanes, to the byte
select path from ``lane_number[1]`` to ``select_hit[0]``, which lost 37.4 ps with the port free.

The byte select path
--------------------

The worst route of route_lane_9 between these registers runs through 19 gates of the select
cone, from ``_24135_`` and ``_22042_`` to ``_22604_``. That route was timed with ``-through`` in
both layouts. In route_lane_7 it had +98.6 ps with the port free and +74.0 ps at ``lane_index``
0, and in route_lane_9 it has +28.5 and +2.9 ps.

Its cells stand where they stood. None moved more than 1.5 um between the layouts, and the loads
of the route's 20 nets add up to 64.8 fF against 66.8 fF in route_lane_7. Four of the nine spare
groups (g01, g02, g04 and g05) lie inside the span of ``u_select``'s 426 registers, but the route
runs between g01 and g04. ``lane_number[1]`` and its inverter ``_24135_`` lie 5.0 and 4.8 um from
g01's box, and every other cell of the route lies 8.5 to 14.2 um from the nearest box.

In route_lane_9 the launch clock arrives 3.0 ps earlier and the required time lies 8.7 ps
earlier. The data path is 64.5 ps slower, and 60.6 ps of that lies in the nine gates whose
master changed. Delays in ps at SS, with the port free:

===========  ============  ============  =========  =========  ======
gate         route_lane_7  route_lane_9  delay (7)  delay (9)  change
===========  ============  ============  =========  =========  ======
``_24135_``  INVx4_SL      INVx3_SL      34.3       39.8       +5.5
``_22042_``  NOR2x1_L      NOR2x1_R      46.2       62.7       +16.4
``_22043_``  AND2x2_SL     AND2x2_L      43.3       52.8       +9.5
``_22113_``  AOI21x1_L     AOI21xp5_L    30.6       41.1       +10.5
``_22125_``  FAx1_L        FAx1_R        34.9       44.4       +9.5
``_22152_``  AO32x1_L      AO32x1_R      37.5       50.5       +13.0
``_22153_``  XNOR2xp5_R    XNOR2xp5_L    36.2       27.8       -8.4
``_22162_``  OR3x1_SL      OR3x1_L       33.0       39.0       +5.9
``_22604_``  OAI21xp5_L    OAI21xp5_SL   16.1       14.8       -1.3
===========  ============  ============  =========  =========  ======

The eleven other cells of the route, the launching flop among them, add 3.5 ps, and the wires
0.4 ps.

The masters in each stage's database show where the route changed. The setup repair before
detailed placement, which works without the dont-use list (sub_x1_1), made six of its gates
sub-x1 in both builds, ``_22042_``, ``_22113_``, ``_22115_``, ``_22128_``, ``_22153_`` and
``_22604_``. In route_lane_7 the clock-tree stage took ``_22042_`` and ``_22113_`` back to x1,
and the repair after global routing sized ``_24135_`` up and moved four gates of the route to a
faster flavour (``_22043_`` and ``_22162_`` to SLVT, ``_22125_`` and ``_22152_`` to LVT). In
route_lane_9 the repair after global routing moved four gates to a slower flavour (``_22042_``
from NOR2xp33 in SLVT to NOR2x1 in RVT, ``_22043_`` to LVT, ``_22100_`` and ``_22139_`` to RVT),
and ``_22113_`` stayed AOI21xp5. With placement estimates on each database, the worst path
from ``lane_number[1]`` to ``select_hit[0]`` had these slacks in ps:

==============================  ==================  =======  ==================  =======
database                        route_lane_7, free  index 0  route_lane_9, free  index 0
==============================  ==================  =======  ==================  =======
after the clock tree (4_cts)    +44.1               +17.4    +51.0               +25.3
after global routing (5_1_grt)  +76.3               +60.4    +37.3               +12.1
==============================  ==================  =======  ==================  =======

Only the clock-tree stage repairs setup with each placement's ``lane_index`` held, and it then
repairs once more with the port free. The SDC that it writes for global routing holds no case
analysis, so the repair after global routing times the select cone with the port free alone. In
route_lane_9 that repair met 2 failing endpoints against 11 in route_lane_7, and it resized
1,715 cells against 1,082.

Lane 0
------

With ``lane_index`` held at 0 both ``lane_number`` registers load 0, and the router's timer
takes them for one signal, as lane_placements_1 found. Its delay calculator then adds a term for
inputs that switch together on four gates of the route, whose inputs fan in from both registers.
They are ``_22110_`` on A to D, ``_22111_`` on A and CI, and ``_22113_`` and ``_22115_`` on A1,
A2 and B. At index 3 it adds the term on the AND4 alone, and at indices 1 and 2 it adds none. The term
in ps, on the edges that the path takes, with ``lane_index`` at 0 or 3:

==========================  ==============  ===============  ===============  ===============
gate                        arc             route_lane_9, 0  route_lane_9, 3  route_lane_7, 0
==========================  ==============  ===============  ===============  ===============
``_22110_`` AND4x1          B to Y, rise    4.27             4.25             4.27
``_22111_`` FAx1            A to CON, fall  5.69             0                5.58
``_22113_`` AOI21           A2 to Y, rise   6.46             0                7.43
``_22115_`` OAI21xp5        A2 to Y, fall   6.80             0                5.19
sum                                         23.2             4.3              22.5
slack lost at the endpoint                  25.5             4.6              24.6
==========================  ==============  ===============  ===============  ===============

This is why lane 0 is about 26 ps worse than lanes 1 to 3 (+2.9 against +28.5, +28.5 and +23.8
ps). The term is the same in both layouts on this route, and OpenROAD gives +28.5 ps at all four
indices. In route_lane_7 the route kept +74.0 ps at index 0, so the lane's worst path there was
``early_prefix[157]``, equal in all four lanes. What changed is the 64.5 ps of cell delay.

The scan input
--------------

``scan_in[10]`` reaches ``u_xbar.window[89]`` through the eight hold buffers ``hold5358`` to
``hold5365`` in both layouts. In route_lane_9 the hold repair after global routing resized the
last one from BUFx2 to BUFx4. The path's hold at FF, timed with ``scan_en`` free as the flow's
repair reads the SDC, went from +9.2 to +13.0 ps, and its setup at SS from +27.9 to +12.2 ps.
The BUFx4 gains 4.6 ps at FF and costs 10.8 ps at SS. OpenROAD reports it at FF, first in
route_lane_7 and then in route_lane_9::

     0.7    5.1   11.7  147.6 v hold5365/Y (BUFx2_ASAP7_75t_R)
     0.9    6.9   16.3  153.1 v hold5365/Y (BUFx4_ASAP7_75t_R)

The hold check asks about 3 ps more than in route_lane_7, since in the tree built anew the
reference register of the input delay clocks 1.5 ps earlier at FF and ``window[89]`` 1.9 ps
later. The nearest spare group, g04, lies about 10 um from the buffers.

Cause
-----

The lane did not lose its margin to the places of its spare groups. The cells of both worst
paths stand where they stood, on the same wires, and the spares changed only where the repairs
started from. The byte select path lost 64.5 ps of cell delay on the same cells. The setup repair
before detailed placement, which works without the dont-use list, left six sub-x1 gates on it in
both builds. The later repairs of route_lane_9 took one of them back to x1 where those of
route_lane_7 took two, and ``_22113_`` stayed AOI21xp5 (10.5 ps). The repair after global
routing, which times ``lane_index`` free, gave the cone slower flavours in route_lane_9 where it
had given it faster ones in route_lane_7. The router's timer adds about 26 ps to that path in lane
0 alone, where both ``lane_index`` bits are 0, as it did on release 1.1, where the path had room
for it. The sign-off figure fell on another path, ``scan_in[10]``, where the hold repair's step
from BUFx2 to BUFx4 took 10.8 ps of setup.

Fix
---

Both changes resize cells, so they wait for the next release with new base layers.

- The lane's setup repair with each placement's ``lane_index`` held (``TIED_PORTS`` and
  ``TIED_PORT_VALUES``) runs again last in the global-route stage, after the stock repair, and
  at the end of the clock-tree stage, after the repair with the port free. No repair that resizes
  cells after it then times the select cone with the port free alone.
- The dont-use list applies to the setup repair before detailed placement (sub_x1_1), so that the
  cone keeps x1 as its least drive. On this route AOI21xp5 in place of AOI21x1 costs 10.5 ps.

The spare sites need no change for this margin. The ``scan_in[10]`` path should be timed again
once the repairs change, since its setup moves with each step of its hold padding.

Scripts
-------

The figures come from scratch scripts that are not committed. ``flow/lane_placements.tcl`` ran in
the router's timer on each layout's ``6_final.v`` and ``6_final.spef`` at SS, as ``make
flat-timing`` runs it, and gave the figures of flat_7 and flat_8 on both layouts.
``lane_paths.tcl`` timed the paths of the first table, in OpenROAD (``openroad -exit -no_init
-threads 4``) from the DEF and in the router's timer from ``6_final.odb``, with every cell's
place. ``same_route.tcl`` timed the byte select route with ``-through`` at each ``lane_index``,
with the delay calculator's report of every arc and the fan-in of every input.
``stage_paths.tcl`` timed the clock-tree and global-route databases with placement estimates,
``scan_hold.tcl`` timed the scan input at FF, and ``def_places.py`` and ``moved.py`` read the
places and group boxes from the DEFs.

Not checked
-----------

- Neither fix was built or timed, so what it gives is not known.
- Sign-off was not run again. OpenROAD with the flow's SPEF gives 3.2 and 2.4 ps less than
  sign-off on the two worst paths.
- Only func mode was compared, at SS for setup and on the one scan path at FF for hold.
- The part that the spares played in the repairs' different courses was not separated from the
  repairs' own, which would need a build of release 1.2 without spares.
- The stage timings use placement estimates, not the flow's global-route estimates.
- The timer's rule for which gates carry the term of inputs that switch together was not
  traced. ``_22045_`` on A and B and ``_22101_`` on A2 and B also take both registers and carry
  none.
- Whether the term holds in silicon for registers that load a tied port in every cycle was not
  judged.
