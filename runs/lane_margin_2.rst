Lane margin 2
=============

Flat setup inside lane 0 was +2.9 ps at SS (flat_9) because the last repairs of the tree and
global-route stages timed ``lane_index`` free, and the lane's own sign-off setup was +14.6 ps on
the scan input ``scan_in[10]`` (signoff_lane_6, lane_margin_1). The lane was rebuilt from the
base build of commit ``b531eb8``'s sources with the dont-use list applied everywhere (sub_x1_2),
then the top on its views. Each route run was timed with ``signoff run signoff/vperm_lane.toml
--only slack,electrical -j 4`` and the lane's flat sessions (``lane_func_slow``,
``lane_func_fast``); the last one also with ``make flat-inputs flat-timing`` and the scripts of
release 1.3's targets.

Cause and fix
-------------

The tree stage's repair with each placement's ``lane_index`` held now runs at the end of the
stage too, after the free repair (``flow/repair_procs.tcl``, ``flow/cts_repair.tcl``). The
global-route stage gains a hook after the stock repair (``flow/grt_repair.tcl``,
``POST_GLOBAL_ROUTE_TCL``) that repairs setup with each value held, with 25 ps in hand
(``SETUP_REPAIR_MARGIN``). Each held repair times every other path too, and at global route the
three repairs after the one with ``lane_index`` at 0 changed nothing. Lane 0 stood above +20 ps
in every run that was timed flat.

With lane 0 mended, the lane's worst paths were its scan inputs. Their chain heads in ``u_xbar``
are clocked up to 30 ps before the registers' mean arrival at SS and 27 ps after it at FF, while
the port budgets count from that mean, so the hold padding that a head needs at FF leaves its
setup short at SS. In route_lane_margin_3, ``scan_in[12]`` had +36.1 ps of setup and +2.9 ps of
hold in the flow's timing: the hold repair after global routing had stopped at +5.4 ps, where
one more buffer cost more setup than the estimates showed, and routing took 2.2 ps more. The
estimates there put the chains' setup 6 to 14 ps below what the routed wires give.

Two steps were added for the lane:

- After the held repairs, hold is repaired again to 14 ps (the 10 ps margin and what routing
  takes), at the ends that miss it alone and with setup allowed to fail
  (``HOLD_REPAIR_TCL``, the tools' ``grt_hold.tcl``).
- After detailed routing, ``flow/route_trim.tcl`` extracts the wires and, at each register input
  with less than 25 ps of setup at SS, moves the buffers that feed it alone from RVT to LVT, one
  at a time and always the move that gains most, while its hold at FF stays at 6 ps
  (``TRIM_HOLD_FLOOR``). An LVT buffer gains about four times as much setup at SS as it costs hold
  at FF, and keeps its footprint, so no wire changes.

In route_lane_margin_10 the trim moved 19 buffers at 18 inputs, for example::

  Hold padding of u_select.early_prefix[104]$_DFF_P_/SI: hold4810 to HB4xp67_ASAP7_75t_L, setup 23.4 ps, hold 7.5 ps
  Hold padding: 19 buffers moved to LVT at 18 register inputs under 25 ps

Runs
----

====================  ==============================================  ========  ========  ======  ========
run                   flow                                            sign-off  sign-off  flat    cells as
                                                                      setup     hold      lane 0  placed
====================  ==============================================  ========  ========  ======  ========
route_lane_margin_1   held repair at the end of both stages, a free   +14.6     +5.1      +31.4   21,930
                      one with 25 ps and a hold repair at global
                      route
route_lane_margin_2   held repairs alone, 25 ps at both stages        \-        \-        \-      21,786
route_lane_margin_3   25 ps at global route only, trim of buffers     +19.6     +2.1      +24.7   22,082
                      behind the scan inputs
route_lane_margin_4   as 3 with HB2 to HB4 free (trim skipped them)   +16.7     +1.7      +32.8   20,875
route_lane_margin_5   as 3 with the second hold repair                +19.4     +5.3      \-      22,083
route_lane_margin_6   as 5, the trim past inverters                   +26.2     +5.3      +23.3   22,083
route_lane_margin_7   as 6 with HB2 to HB4 free                       +21.2     +3.7      \-      20,886
route_lane_margin_8   as 7, second hold repair to 14 ps               +18.8     +6.1      \-      21,236
route_lane_margin_9   trim at register inputs, first move that fits   \-        \-        \-      21,236
route_lane_margin_10  trim at register inputs, best move              +22.4     +6.0      +29.9   21,236
route_lane_margin_11  as 10 with the whole dont-use list              +26.3     +6.1      +21.9   22,325
====================  ==============================================  ========  ========  ======  ========

Sign-off and flat figures are in ps at SS for setup and FF for hold. route_lane_margin_8 missed
on ``rst_n`` into ``u_read.stat_refused``, whose padding the second hold repair had put in and the
trim, then walking back only from scan inputs, did not reach. In route_lane_margin_9 the trim took
the move nearest the register first and stopped ``scan_in[0]``'s chain at +8.0 ps in the flow's
timing, where a larger move further back fitted. Each layout was rebuilt twice from the same
sources with the same DEF (route_lane_margin_3, route_lane_margin_10, sha1 ``b05385a3877d``).

Before and after
----------------

Base figures are release 1.3's for the same lane layout (flat_8, flat_9, signoff_lane_6,
lane_margin_1), and the base build's for the top (route_unit_buses_1). The after column is
route_lane_margin_10 with route_unit_margin_1 (flat_margin_1).

====================================  ==========================  ==========================
figure                                base                        after
====================================  ==========================  ==========================
flat setup at SS, lanes 0 to 3        +2.9, +28.5, +28.5, +23.8   +29.9, +37.4, +37.5, +39.8
flat setup at SS, top                 \-                          +35.8 ps
flat hold at FF, lanes and top        +8.6 ps                     +11.3 ps lanes, +10.1 ps top
lane sign-off setup at SS             +14.6 ps (``scan_in[10]``)  +22.4 ps (``scan_in[0]``)
lane sign-off hold at FF              +5.3 ps                     +6.0 ps (``scan_in[4]``)
lane port budgets, all placements     32 of 32                    32 of 32
lane placements against lane alone    32 of 32                    32 of 32
longest scan chain, lane and top      217, 217                    217, 217
SLVT share, lane and top              4.3%, 10.5%                 5.8%, 11.3%
insertion delay at SS                 407.3 ps                    402.3 ps
skew across the unit, SS and FF       64.6 ps, 31.7 ps            66.1 ps, 33.9 ps
lane cells as placed                  21,386                      21,236
====================================  ==========================  ==========================

The sign-off runs of route_lane_margin_10 report::

  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.02237 hold_slack_ns=0.006024

``scripts/clock_targets.py`` passed 16 of 16, including the H-tree taps (``make
build/vperm/clock_taps.txt``).

Not checked
-----------

- The top's own sign-off, CI and a whole ``make signoff`` were not run.
- The lane's sign-off hold of +6.0 ps lies 1 ps over its target, and the trim's floor of 6 ps is
  judged in the flow's extraction; sign-off read up to 1.4 ps less hold on an HB chain
  (route_lane_margin_7).
- The flow's own timing of ``test_mode`` into the SRAMs is +19.4 ps at SS in route_lane_margin_10,
  after the second hold repair padded it; sign-off times SRAM paths on their typical views and
  lists no such path among its worst.
- The top's flow slack against the lane's budget views is -29.7 ps (sub_x1_2); the flat timing
  above, which those views stand for, passes.
- The term for inputs that switch together, which makes lane 0 slower, is still in the timer;
  the repair only leaves room for it.
