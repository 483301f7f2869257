Unit route 4
============

This run redoes the top's clock tree and everything after it, on the placement of
``route_unit_3``, with the balance of the own branch read from a global route.

Change
------

``flow/vperm/clock_balance.tcl`` pads the top's fifth branch, its gated branch and ``axi_clk``
until their sinks reach the lanes' sinks. It read the arrivals from placement estimates, which
take every clock wire at the platform's clock RC. In ``route_unit_3`` those estimates put the lane
taps at 184 ps where routing gave 135 ps, and the own sinks 18 ps late, so the own branch ended
44 ps after the lanes' sinks at SS. The script now runs a global route (signals on M2 to M7,
clocks on M4 to M7, as the platform and the top's configuration set them) and estimates from it,
before the balance and after each pad.

Result
------

The tree stage padded the own branch with 5 buffers (6 before), the gated branch with 2 (4) and
``axi_clk`` with 11 (13)::

  Padded clk_branch_own with 5 buffers: sinks at 361.0 ps, target 362.6 ps
  Padded clk_branch_gated with 2 buffers: sinks at 355.5 ps, target 362.6 ps
  Padded axi_clk with 11 buffers: sinks at 358.9 ps, target 359.4 ps

Global routing then stopped after repair::

  [WARNING GRT-1285] 1244 nets must cross the edge of the area from (206.3, 55.3) to (214.9, 83.4) um,
    but at these settings the router counts 828 tracks across it, so the route can't finish.
    Macros there: u_tbuf.u_bank1.u_macro, u_tbuf.u_bank2.u_macro.
  [ERROR GRT-0232] Routing congestion too high.

The area is the 6 um gap between transpose-buffer banks 1 and 2, into which both banks turn their
pins. ``route_unit_3`` had routed with the same gap, but its global route already warned of three
gcell edges there with more wires than free tracks; this run's placement of repair buffers tipped
it over. ``flow/vperm/macros.tcl`` now gives that middle gap twice the access width (12 um),
which the top region holds with 5.7 um to spare on each side. The next run (``route_unit_5``)
takes it, together with the lane's new grid.
