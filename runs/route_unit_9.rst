Unit route 9
============

This run rebuilds the top from its floorplan with three pairs of M5 straps over each transpose-
buffer SRAM, the middle pair on its centre, with their own stacks to M8 (``make unit-gds unit``).

Global routing ended with 598 tracks over the adjusted capacity on 521 gcell edges, all with free
tracks, and detailed routing with no marker. The flow's report gives +25.2 ps of setup at SS (on
``scan_en``) and +10.5 ps of hold at FF.

The drop, fed at the bumps (``--only ir -j 3``, run vperm_u9), came down only a little::

  FAIL  ir           0 of 2 items passed, 290 s
          fail drop/VDD: 2.0359 % (at most 2), 14.3 mV at u_tbuf.u_bank2.u_macro (221.521, 68.784)
          fail drop/VSS: 2.0453 % (at most 2), 14.3 mV at u_tbuf.u_bank1.u_macro (201.161, 68.784)

So the path from the nearest strap to an SRAM's centre was not the main part. The currents in
sign-off's report show about 0.4 mA in each M8 strap at x 221 um across the height of the banks:
the four banks (5.5 mW each) draw their current sideways along M8 from bumps up to 25 um away.
Three grids were laid afresh over this layout, and the drop check ran on each, fed at the bumps:

====================================================  ==========  ==========  ================
grid                                                  VDD         VSS         run
====================================================  ==========  ==========  ================
as built: M8 0.48 um every 2.7 um, two rows of cuts   2.04%       2.05%       vperm_u9
M8 0.85 um every 2.7 um                               1.69%       (see text)  exp_w1
three rows of cuts on the M5-to-M8 stacks             1.82%       1.83%       exp_xa
M8 0.48 um every 2.0 um                               1.70%       1.70%       exp_xc
====================================================  ==========  ==========  ================

With M8 0.85 um wide, the deck asks 0.5 um between M8 straps, the strip's own VSS strap had no
room, and the rows over lane 1 then dropped 38% on VSS; its banks read 1.77%. An M6 strap for the
strip's VSS, tried on a floorplan built interactively in the router, left the strip's VDD stubs without
stacks to M8. The next run (``route_unit_10``) takes M8 every 2.0 um.
