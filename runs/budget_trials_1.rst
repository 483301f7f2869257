Budget trials 1
===============

Two trials against the five lane port-budget misses of release 1.0 (port_budgets_3), run after
the release in a separate clone of commit ``00e4301`` with an empty build folder. Neither is in
the repository: both changed the layouts, and adopting one would need new sign-off runs at both
levels and a new release. This record keeps what they showed. Both used the own checks of
``make signoff`` (``scripts/port_budgets.py``, ``scripts/cell_shares.py``,
``scripts/clock_targets.py``, ``scripts/lane_placements.py``) on ``make flat-inputs flat-timing``;
the sign-off command was not run on either.

Trial 1: early scan window and a slow hold view (route_lane_6, route_unit_13)
------------------------------------------------------------------------------

Changes:

- The lane's ``scan_in`` takes its data from 50 ps before the lane's mean clock arrival, as
  ``rf_*`` and ``rst_n`` do, in both lane SDCs (``set_input_delay -min -50``), with the budget
  table's row split into ``rst_n``, ``scan_in`` (-0.05 ns) and ``lane_index``, ``scan_en``,
  ``test_mode`` (0), and ``scan_in`` added to the check's early inputs.
- The top's flow gets a third corner, ``slowhold``: the slow cells with a budget view of the lane
  written from the slow view by the fast view's rewrite (each output at its least time, each input
  held from its least delay, both at SS), so that its hold repair sees SS as well.

Result: 28 of 32 groups. ``scan_in`` and the ``src_*``/``stat_*`` hold passed in every lane, but
``rf_*`` out failed in all four lanes, by up to 11.6 ps (``rf_wr_addr[6]`` of lane 2 at
+411.6 ps against 400), and the top's hold buffers rose from 1,578 to 2,252 (7.8% of its cell
area, against 8%), 479 of them on the lanes' ``src_*`` paths. The repair at the new corner pads
with the flow's 10 ps hold margin on top of the view's 5 ps: on ``rf_wr_addr[22]`` of lane 2 it
put a BUFx2 between the lane pin and the port buffer, which took 30 ps of the output's setup
budget at SS. The lane grew from 21,914 to 21,964 cells for the early scan window, with hold
buffers at 6.3% of its area. The trial's routed reports were overwritten by trial 2; only the
figures above were kept.

Trial 2: early scan window alone (route_lane_6, route_unit_14)
--------------------------------------------------------------

The first change of trial 1 alone. Lane DEF sha1 ``59d3fce06db8``, top ``8620de9ea555``. On eight
threads, trial 1 took 8 min 46 s for both levels from synthesis, and trial 2 reran the top from
its clock tree on in 5 min 21 s.

=====================================  ======================  ======================
figure                                 release 1.0             trial 2
=====================================  ======================  ======================
lane port-budget groups within budget  27 of 32                30 of 32
``scan_in``, worst setup               +664.2 ps (lane 1)      passes in every lane
``src_*``/``stat_*`` hold, worst       -53.0 ps (lane 1)       -55.3 ps (lane 2)
lane cells                             21,914                  21,964
top cells                              16,959                  16,593
top hold buffers (share of area)       1,578 (5.4%)            1,514 (5.3%)
flat setup at SS, hold at FF           +13.4, +9.1 ps          +14.4, +9.4 ps
insertion and skew at SS               387.5 ps, 42.2 ps       419.5 ps, 75.0 ps
top's own clk sinks after the lanes'   +2.8 ps (SS)            +15.2 ps (SS)
``axi_clk`` sinks from top ``clk``     2.8 ps (SS)             14.3 ps (SS)
lane placements, clock targets         32 of 32, 16 of 16      32 of 32, 16 of 16
global-route overflow, lane and top    1 and 1 track           1 and 2 tracks
router markers                         0 and 0                 0 and 0
=====================================  ======================  ======================

The early window removes the top's hold padding on the scan inputs (66 buffers in release 1.0)
and with it the ``scan_in`` misses. The two remaining misses are the ``src_*`` and ``stat_*``
hold at SS in lanes 1 and 2, worse than in release 1.0, because the top's own sinks ended
15.2 ps after the lanes' at SS instead of 2.8 ps. The clock balance pads each branch with BUFx2
until it lies within half a pad of its target, and the last pad overshot by 5.5 ps on the own
branch and 10.7 ps on the gated branch (``Padded clk_branch_gated with 5 buffers: sinks at
380.2 ps, target 369.5 ps``); routing then lowered the lanes' sinks about 11 ps more than the
top's against the global-route estimates. In release 1.0 the same balance had ended 3.7 ps under
its target. The trial's skew of 75.0 ps comes from the same overshoot.

What this points to
-------------------

- The early scan window is the fix for the ``scan_in`` misses and costs the lane 50 cells.
- The ``src_*``/``stat_*`` hold at SS depends on where the balance leaves the top's own and gated
  sinks against the lanes' at SS, within about 15 ps from run to run. A balance that stops at the
  pad count closest to a target set on routed rather than estimated lane arrivals would bound it.
  A hold view at SS with the flow's hold margin taken off would let the repair pad these paths
  without the extra buffers of trial 1. Neither was tried.

The changes of trial 2, as a diff against ``00e4301``, touched ``constraints/vperm_lane_func.sdc``,
``constraints/vperm_lane_shift.sdc``, the budget table of the integration notes and
``scripts/port_budgets.py``; trial 1 added ``scripts/budget_views.py`` (a ``slowhold`` corner),
the Makefile's view rule and corner list, and ``SLOWHOLD_LIB_FILES`` in the top's configuration.
