Grade 1000 1
============

The 1.0 GHz grade is the same layout as the 1.1 GHz one (route_lane_13, route_unit_24). ``make
flat-grade`` times it flat in func mode with ``clk`` at 1000 ps and ``axi_clk`` at 2000 ps and
every other constraint as the 909 ps grade has it: a copy of the unit's func constraints with the
two ``create_clock`` lines changed, which the target checks before it runs. Every setup and hold
figure of both corners must be 0 or more::

  $ make flat-grade
  1.0 GHz grade: 92 figures, 0 below 0

===========================  ===============  ===============
figure                       909 ps (flat_14)  1000 ps
===========================  ===============  ===============
setup at SS, each lane       +25.8 ps         +116.8 ps
setup at SS, inside the top  +35.6 ps         +126.6 ps
hold at FF                   +9.6 ps          +9.6 ps
hold at SS                   +6.3 ps          +6.3 ps
skew at SS                   89.6 ps          89.6 ps
===========================  ===============  ===============

Setup gains the 91 ps of the longer cycle on every path timed in one cycle; hold and the clock do
not move. Shift mode runs at 10 ns in both grades and is the same run (flat_14). The sign-off
command was run at 909 ps only; at 1000 ps only this flat timing was run.
