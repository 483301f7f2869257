Flat timing 1
=============

The unit ``vperm`` holds four copies of the hardened lane (``u_lane0`` to ``u_lane3``). Sign-off
times the top against the lane's Liberty view and the lane on its own, so no check sees a path
from a register in one level to a register in the other with both trees and both extractions
in place. This run times the routed top and the four routed lanes as one design, with each
level's own SPEF, in func and shift mode at SS and FF.

Inputs
------

The final netlist, SPEF, DEF and SDC of both levels were copied to ``build/flat/inputs`` at
18:17:24 UTC on 2026-12-20 (``make flat-inputs`` does the same and writes ``stamps.txt``), and
every session read the copy. The copies keep the time stamps of the flow's results:

=============================  ========================  ============
file                           written                   sha1 (start)
=============================  ========================  ============
``vperm/6_final.v``            2026-12-20 17:22:19.47    0be97000f58e
``vperm/6_final.spef``         2026-12-20 17:22:21.15    946dbe639853
``vperm/6_final.def``          2026-12-20 17:22:19.41    44fd5d4df657
``vperm/6_final.sdc``          2026-12-20 17:22:16.54    13d22f547dc2
``vperm_lane/6_final.v``       2026-12-20 17:12:56.25    c42df87c436d
``vperm_lane/6_final.spef``    2026-12-20 17:12:57.41    16089c2c4ab1
``vperm_lane/6_final.def``     2026-12-20 17:12:56.18    70e93d508d6e
``vperm_lane/6_final.sdc``     2026-12-20 17:12:54.04    640acc2b015a
=============================  ========================  ============

These are the layouts of ``route_unit_1`` and ``route_lane_2``.

Method
------

``make flat-timing`` runs ``flow/flat_timing.tcl`` in the place-and-route tool once for each
mode and corner, with four threads, and writes ``build/flat/MODE_CORNER/summary.txt``,
``paths.txt`` (the worst path of every group in full), ``annotation.txt`` and the log. One
session:

- reads the technology and cell LEFs and the corner's Liberty, which is SS for slow and FF for
  fast, for RVT, LVT, SLVT and ``fakeregfile_64x64``. A Liberty file named after the lane stops
  the run, so the lane is never a macro here.
- reads the lane's and the top's final netlists and links ``vperm`` with ``-hier``. The top's
  SPEF names the lane pins (``u_lane1:spill_outer_rx_lane[0]``), which a flattened link drops,
  and the tool then refuses ``read_spef -path`` (STA-1644). Each lane must link with cells of
  its own.
- reads the top's SPEF, then the lane's SPEF once for each instance with ``-path``.
- counts the drivers without parasitics (``report_parasitic_annotation``) and stops above 50.
  On these layouts 23 drivers are left, all ``CON`` pins of tie cells in the top.
- reads ``constraints/vperm_MODE.sdc`` from the root with ``::clock_tree_built`` set and every
  clock propagated as it is created, so that the port delays take their reference pin from the
  built tree. In func, ``SIGNOFF_MODE`` is set and the SDC holds ``scan_en`` and ``test_mode``
  at 0 (``report_constant`` gives ``SE 0`` on the lane flops).

The groups are taken by register sets: the clock pins of a level's registers and SRAMs as
start points, and their data pins as end points. The pin families between the levels are
taken by ``-through`` the lane's hierarchical pins (``u_lane*/win_*`` and so on).

Results
-------

Worst slack in ps, each from its own session:

==========================================  ========  ========  ========  ========
group                                       func SS   func FF   shift SS  shift FF
==========================================  ========  ========  ========  ========
setup, overall                              +20.9     +212.6    +6400.2   +6707.5
hold, overall                               +22.0     +9.5      +22.0     +9.5
setup, lane 1 to lane 2 (spill)             +192.4    +568.8    +9195.9   +9569.0
hold, lane 1 to lane 2 (spill)              +307.9    +150.9    +307.9    +150.9
setup, lane 2 to lane 1 (spill)             +205.2    +572.8    +9205.2   +9573.1
hold, other spill links (worst)             +192.0    +88.9     +192.0    +88.9
setup, top to lanes                         +316.9    +667.2    +9316.9   +9667.2
hold, top to lanes                          +182.0    +64.3     +182.0    +64.3
setup, lanes to top                         +145.9    +512.2    +9153.7   +9516.8
hold, lanes to top                          +52.3     +35.9     +52.3     +35.9
setup, inside a lane (worst of four)        +20.9     +453.0    +9022.0   +9453.0
hold, inside a lane (worst of four)         +31.8     +9.5      +31.8     +9.5
setup, inside the top                       +21.6     +473.4    +9021.6   +9473.4
hold, inside the top                        +25.0     +11.3     +25.0     +11.3
==========================================  ========  ========  ========  ========

By pin family, func mode:

=====================  ==========  ==========  ==========  ==========
pins                   setup SS    hold SS     setup FF    hold FF
=====================  ==========  ==========  ==========  ==========
``win_`` (top in)      +316.9      +205.6      +667.2      +73.3
``seq_`` (top in)      +367.8      +182.0      +696.9      +64.3
``src_`` (top out)     +568.6      +52.3       +746.9      +35.9
``stat_`` (top out)    +145.9      +64.0       +512.2      +38.8
=====================  ==========  ==========  ==========  ==========

Every group meets setup and hold in both modes at both corners. Hold does not depend on the
period, so each corner gives the same hold figures in func and shift. The lanes' ``SI`` checks
carry no condition on ``SE`` in the Liberty, so the scan-shift hold path binds in func as well,
as it does in sign-off.

Worst paths between the levels
------------------------------

- Setup, lanes to top, SS: ``u_lane3/u_mask.stat_mask_valid`` to ``u_plan.count_q[141]``,
  +145.9 ps. This is the commit report path, and the tightest crossing of the boundary.
- Hold, lanes to top, FF: ``u_lane1/u_staging.src_data[44]`` to ``u_tbuf.source[108]``,
  +35.9 ps. The capture register sits behind the transpose-buffer gate, whose branch is padded
  by four BUFx2, so it is clocked 30 ps after the lane flop:

::

    177.9 ^ u_lane1/u_staging.src_data[44]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    243.8 v u_lane1/output805/Y (BUFx2_ASAP7_75t_R)
    257.3 v hold14913/Y (BUFx2_ASAP7_75t_R)
    208.3 ^ u_tbuf.source[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     35.9   slack (MET)

- Setup, spill link lane 1 to lane 2, SS: ``u_lane1/u_mask.spill_inner_tx_lane[1]`` to
  ``u_lane2/u_mask.g_mask[1].g_slice[2].value[8]``, +192.4 ps. It crosses the top region from the
  west to the east branch of the H-tree.
- Hold, top to lanes, FF: ``u_load.pf_slot[0]`` to ``u_lane1/u_read.prefetch_slot[0]``, +64.3 ps.

Clock arrivals
--------------

Late rising arrival at the clock pins of the sinks, in ps, with the ``clk`` port's driving cell
included:

=======================================  ===============  ===============
sinks                                    SS               FF
=======================================  ===============  ===============
``u_lane0`` (3,450)                      346.9 - 374.4    195.8 - 211.9
``u_lane1``                              347.1 - 374.5    196.0 - 212.1
``u_lane2``                              344.2 - 371.6    193.9 - 210.0
``u_lane3``                              343.5 - 370.9    193.2 - 209.3
top's ``clk`` registers (2,334)          375.1 - 414.4    190.5 - 214.6
top's ``axi_clk`` registers (64)         404.4 - 406.8    200.1 - 202.6
insertion, longest                       414.4            214.6
skew across the unit                     70.9             24.0
=======================================  ===============  ===============

The longest insertion is within the 595 ps of the plan and the skew within its 100 ps at both
corners. Flat, each lane's sinks spread over 27 ps at SS, which the tap report's mean lane
insertion (340.4 to 344.0 ps) leaves out. The top's ``clk`` registers still come after the
lanes at SS, and the latest top sink is 40 ps after the latest lane sink.

Against the levels alone
------------------------

=============================  ==================  ==================
figure                         level alone (flow)  flat
=============================  ==================  ==================
lane setup WNS at SS           +22.0 ps            +20.9 ps (lane 0)
lane hold WNS at FF            +9.5 ps (sign-off)  +9.5 ps
top setup WNS at SS            +21.6 ps            +21.6 ps
top hold WNS at FF             +11.2 ps            +11.3 ps
unit skew at SS                72.8 ps             70.9 ps
unit skew at FF                24.1 ps             24.0 ps
=============================  ==================  ==================

Lane 0 is 1.1 ps worse than the others in setup (+20.9 ps, from ``lane_number[0]`` to
``u_select.select_hit[0]``), because its ``lane_index`` pins are tied differently. The other
three lanes give the lane's own +22.0 ps. Hold inside a lane is the same flat as alone (+9.5 ps
at FF), although losses of 4 to 6 ps are known on other ASAP7 blocks.

A failing input
---------------

Two broken copies of the inputs were run in ``build/flat/demo`` (func, SS), and both stopped with
exit status 2 from make and no summary::

  make build/flat/demo/short_run/func_slow/summary.txt FLAT_DIR=build/flat/demo/short_run \
      FLAT_INPUTS=build/flat/demo/short

- without the lane's SPEF: ``flat timing: missing input build/flat/demo/missing/vperm_lane/6_final.spef``
- with the lane's SPEF cut to its first 200 of 21,744 nets: ``Parasitics: 82641 unannotated and
  0 partially annotated drivers (limit 50)``, then ``flat timing: too many drivers without
  parasitics``.

Not covered
-----------

- Only setup and hold. Recovery, removal, clock gating, pulse width, slew, capacitance and
  fanout were not checked flat.
- Port paths are counted only in the overall figures (the SS hold of +22.0 ps is ``uop_valid``
  into ``u_counters.uops[17]``, and the FF setup of +212.6 ps is ``rst_n`` into lane 0).
- The typical corner was not run.
- The flat run is not part of ``make ci``. A rebuilt top needs ``make flat-inputs`` before
  ``make flat-timing``.
