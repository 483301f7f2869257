Unit route 7
============

This run rebuilds the top from its floorplan with the rows over the lanes ending four sites short
of their neighbours, and with the grid v3 of ``route_unit_6``: M8 0.48 um wide every 2.7 um for
each net, M9 3.2 um wide every 10.8 um.

Global routing ended with 1,158 tracks over the adjusted capacity on 1,042 gcell edges, all with
free tracks (677 in ``route_unit_5``). Detailed routing came down to six markers after its sixth
iteration and then went round at six for nine minutes, restarting::

  [INFO DRT-9993] 26 violations give way slowly: the die is routed as a hard one from here.
  [INFO DRT-0199]   Number of violations = 6.
  Viol/Layer          M6
  Metal Spacing        6

All six lay at x 217.2 to 217.6 um, along the pins of transpose-buffer bank 2 (on M6 at y 75.9,
78.7, 79.7 and 83.3 um, one each on M2 and M4 at 83.1 to 83.2 um). The run was stopped there.

With M8 every 2.7 um, a stack from M5 to M8 stands every 2.7 um along each M5 strap of the top
region, and pdngen drew its M6 and M7 pads as tall as the M8 strap over it (0.48 um), so that the
M6 tracks beside the banks' pins were fenced in twice as often as before. ``flow/vperm/pdn.tcl``
now limits the M5-to-M8 stacks, of the top and at the lanes' landings, to two rows of cuts, which
keeps their M6 and M7 pads 0.13 um tall (``route_unit_8``).
