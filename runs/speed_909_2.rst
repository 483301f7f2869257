Speed 909 2
===========

The fixes that speed_909_1 called for, one layout run of both levels each, every run from
synthesis at 909 ps. Each was read at the flow's final report with the test ports held as
sign-off holds them, with the sign-off command's ``--only slack,clocks`` at both levels, with the
flat timing, and from the fourth run on with the crosstalk bound (xtalk_bound_2). Flow figures
of the top are against the lane's budget views.

=====  ==============================================  ================  ================  ==============
run    change                                          lane sign-off     top, budgets      flat setup
                                                       setup, hold ps    setup, hold ps    top, lanes ps
=====  ==============================================  ================  ================  ==============
2      synthesis at 909 ps, scan_in setup in shift     +12.0, +7.7       -22.0, +10.0      +22.4, +25.5
       mode, src/stat 650 ps, rst_n least 0, trim
       keeps the fan-out's hold, lane trim floor 8 ps
3      rf_* 430 ps, rst_n 660 ps and least -10 ps      +17.4, +9.3       +1.3, -2.1        +20.2, +27.7
4      rst_n 670 and -15 ps, clock and status nets     -4.9 (spill       +2.1, +11.1       +24.6, +30.8
       at twice the spacing, window branch ceiling     outputs)
5      spill outputs 660 ps, top trim margin 20 ps     -2.5 (rst_n)      +18.6, +10.4      +25.6, +25.4
6      rst_n 655 ps                                    +6.0, +9.2        +19.7, +11.2      not read
7      rst_n 645 ps, spill outputs 650 ps              +19.4, +8.8       -5.9, +9.3        not read
8      top repairs keep 15 ps of setup in hand         as run 7          +10.7, +1.0       not read
9      top hold repaired again with setup allowed to   as run 7          -3.8, +10.9       not read
       fail
10     rf_* 440 ps, rst_n 650 ps                       +21.1, +6.1       +1.3, +13.8       +61.1, +24.8
11     top scan inputs padded for 15 ps more hold      as run 10         +1.4, +13.7       +60.4, +24.8
12     spare checks and clock leaves know CKINVDC,     +9.5, +9.3        -12.4, +10.5      not read
       shift budget 3.4 ns
13     top: a buffer of its own at single hold ends    as run 12         +16.3, -0.1       not read
       in place of run 9's repair
14     trim: output ports in its setup step, slower    +15.2, +9.3       +14.2, +5.1       +21.8, +24.9
       flavours for hold at the top
15     x1 drivers of nets spanning 50 um take x2       as run 14         -3.4, +10.2       +25.0, +24.9
16     30 um, top repairs keep 25 ps in hand           +16.2, +9.1       +8.5, +5.4        +35.6, +25.8
17     lane nets spanning 35 um at twice the spacing   not read          -3.3, +9.9        +20.9, n/r
18     lane trims hold to 8 ps by slower flavours      not read          +18.4, +5.5       +32.1, n/r
19     lane hold target 12 ps                          not read          +18.4, +5.5       not read
20     run 16's settings again                         +16.2, +9.1       +8.5, +5.4        +35.6, +25.8
=====  ==============================================  ================  ================  ==============

Causes and fixes:

- ``scan_in`` reaches SI pins alone, which no func-mode cycle reads, and the hold padding that
  shift mode needs behind it (about 240 ps at SS) cannot fit in a func cycle. Its setup is
  timed in shift mode alone (``set_false_path -setup`` in both func constraints, hold still
  timed), and the flat timing stops if any path from a ``scan_in`` port ends elsewhere
  (``make flat-scan-fault`` shows that check failing on ``rst_n``, 79 such endpoints).
- The lane's source and spill outputs missed their 700 ps budgets by 23.4 and 4.9 ps while the
  top and the next lane kept over 90 ps on their side: both are given 650 ps.
- The top's flow reads the register-file inputs with its reference register late and the lane's
  clock pin early, 45 ps more pessimistic than flat timing. At 400 ps the top ended 22 ps short
  of the budget views with nothing but a port buffer on the path; the lane keeps over 60 ps on
  these paths at 430 ps.
- ``rst_n`` clears lane registers from the pin, so it binds setup and hold at both levels, and
  hold padding on its trunk delays every path that it feeds: each 5 ps of its hold window moved
  about 10 ps of setup at SS from one level to the other. The final split (645 ps, -15 ps) leaves
  the lane +26.9 ps on its reset paths. The top's repairs keep 15 ps of setup in hand
  (``SETUP_SLACK_MARGIN``), because in run 7 the routed wires took the reset's path to the lanes
  from the global-route repair's 0 to -5.9 ps behind two BUFx3.
- The route trim's setup step had taken the lane's ``rst_n`` hold to -2.7 ps by speeding a cell
  that fed other registers too: a move now also keeps the hold through the cell's outputs.
- In run 3 the window branch's buffer, sized for FF alone, came out a BUFx2, which put the window
  registers 70 ps after the lanes at SS and the unit's skew at 119.1 ps. The balance now keeps
  that branch's mean at SS within 20 ps of the lanes' (``WINDOW_SLOW_CEILING``): skew 74.2 ps in
  run 4.
- The crosstalk bound named the status bus (couplings up to 86% of a net's load, 45 ps on one
  stage) and the lanes' clock nets. Both levels route their clock nets, and the top its status
  nets, at twice the layers' spacing (xtalk_bound_2).

Runs 17 to 19 tried to close the crosstalk bound inside the lanes. Twice the spacing on the
lane's long nets brought the bound's setup from -15.3 to +2.8 ps, but the detailed router then
gave a scan hop in the mask unit (``value[33]`` to ``value[52]``) 10 ps less hold than global
routing had estimated, 1.2 ps at FF in the lane alone and -1.9 ps under the bound, with no cell on
the hop for a slower flavour. Run 20 went back to run 16's settings and rebuilt its layouts byte
for byte (lane ``afc877191f74``, top ``be86165052af``): route_lane_13 and route_unit_24, with the
crosstalk bound's setup at -15.3 ps standing open (xtalk_bound_2).

Not read: the flat timing of runs 6 to 9, 12, 13 and 19 and the lane's sign-off of runs 8, 9, 11,
13 and 15 where the lane had not changed; the lane's own placement runs were read through the
flow's func figures only.
