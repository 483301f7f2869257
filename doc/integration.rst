Integration notes
=================

The unit is closed at two levels. The lane partition ``vperm_lane`` is
synthesized, placed and signed off once with its own constraints, and the top
``vperm`` is then timed with the four lanes as macros described by the lane's
timing views. The unit's port budgets are locked. The lane's are not, so we
derive them here from the unit budgets and from the paths that cross the lane
boundary.

Lane port budgets
-----------------

Every signal between the top and a lane, or between two lanes, leaves one
level from a register and is captured by a register in the other, with no
logic on the way. Each such path is therefore one cycle of 1000 ps shared by
the launching level, the wire between the levels and the capturing level.

The longest wires are those from the top region to lane 0, which cross lane 1
and a channel on M6. The top's window register sits about 130 um from lane
0's west pins, and the sequencer's command registers are no closer. The spill
link between lanes 1 and 2 crosses the top region (about 100 um). We timed
one such path at SS (0.63 V, 100 C) with the ASAP7 Liberty and a distributed
130 um M6 wire (11.9 ohm/um, 0.176 fF/um):

===================================  =======
stage                                ps
===================================  =======
DFFHQNx1 clock to QN                 65
BUFx4 driving the wire               69
wire and BUFx2 at the far end        67
DFFHQNx1 setup                       29
total                                230
===================================  =======

The 770 ps left over are shared out so that each level keeps room for
buffering inside it, and the wire keeps room for the clock:

- The launching level gets 300 ps for its clock to output, the buffering to
  its pin and its 30 ps of setup uncertainty.
- The wire gets 200 ps. That holds the 130 um run with a repeater (about 70
  ps), the 100 ps of clock skew allowed across the unit, and the hold buffers
  that the top adds on the lane 1 to lane 2 spill link.
- The capturing level gets 500 ps for its input buffer, any decode ahead of
  the first register, setup and its own 30 ps of uncertainty.

A lane input driven by the top is thus given an input delay of 500 ps
(launch and wire), and a lane output captured by the top an output delay of
700 ps (wire and capture). The spill links use the same split, with a lane at
both ends.

Ports that meet the unit's own pins take the unit's budget plus the top's
part of the path. The ``rf_`` pins of a lane lie straight below the unit's
north pins, so the top adds only its port buffer and a few microns of wire
(50 ps). The reset, lane number and test ports come from the south centre of
the unit across the top region, up to about 230 um with repeaters (150 ps).
In shift mode the top adds 200 ps to the unit's 3.0 ns.

==============================================  =====  ==========  ==============================
lane ports                                      dir    max (ns)    made of
==============================================  =====  ==========  ==============================
``rf_*``                                        both   0.40        unit 0.35, top 0.05
``seq_*``, ``win_*``                            in     0.50        top launch 0.30, wire 0.20
``src_*``, ``stat_*``                           out    0.70        wire 0.20, top capture 0.50
``spill_*_rx_*``                                in     0.50        lane launch 0.30, wire 0.20
``spill_*_tx_*``                                out    0.70        wire 0.20, lane capture 0.50
``rst_n``, ``lane_index``, ``scan_*``,          both   0.65        unit 0.50, top 0.15
``test_mode``
every port in shift mode                        both   3.2         unit 3.0, top 0.2
==============================================  =====  ==========  ==============================

The minimum delay is 0 on every port, and each input is driven by a
BUFx4_ASAP7_75t_R and each output loaded with 5 fF, as at the unit.

Note that these budgets bind the top as well. The top is timed against the
lane's views, so its window, command, source and report registers must fit
their side of each path into the 300 ps launch and 500 ps capture shares.

Outline
-------

The outline follows from the first synthesized areas at 54% partition
utilization. We count each register as the scan flop that replaces it after
the floorplan, and both SRAMs.

=================================  =====================================
item                               value
=================================  =====================================
lane cells and SRAMs, with scan    3,149 um2
lane core at 54%                   5,831 um2 (1,399 sites x 286 rows)
lane core                          75.55 x 77.22 um
lane outline (1.08 um margin)      77.706 x 79.38 um
top region                         68 um wide
channels                           9.94 um, the widest under 10 um that
                                   keeps every lane on the M5 pitch
die edge strips                    2.016 um at every edge
unit die                           422.696 x 83.412 um (5.07 to 1)
=================================  =====================================

The height of 286 rows holds the strip near five to one with four lanes and
the top region side by side. The top region is wider than its own cells need
at 54% (about 57 um), because placement adds about 650 um2 of repeaters on
the window and command buses that cross lanes 1 and 2 to reach lanes 0 and
3, and these sit in the top region and the channels.

With this outline lane 0's centre lies 170.5 um from the unit's centre and
its centre-facing pins 131.6 um, against the plan's estimate of 171 and 132
um, so the budgets above stand. A lane whose
starting utilization moves by more than 1.5 points fails the floorplan check,
and the outline is then derived again.
