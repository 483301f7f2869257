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

======================================================  =====  ========  ========  ==============================
lane ports                                              dir    max (ns)  min (ns)  made of
======================================================  =====  ========  ========  ==============================
``rf_*``                                                in     0.40      -0.05     unit 0.35, top 0.05
``rf_*``                                                out    0.40      -0.04     unit 0.35, top 0.05
``seq_*``, ``win_*``                                    in     0.50      0         top launch 0.30, wire 0.20
``src_*``, ``stat_*``                                   out    0.70      -0.04     wire 0.20, top capture 0.50
``spill_*_rx_*``                                        in     0.50      0         lane launch 0.30, wire 0.20
``spill_*_tx_*``                                        out    0.70      -0.04     wire 0.20, lane capture 0.50
``rst_n``                                               in     0.65      -0.05     unit 0.50, top 0.15
``lane_index``, ``scan_*``, ``test_mode``               in     0.65      0         unit 0.50, top 0.15
``scan_out``                                            out    0.65      -0.04     unit 0.50, top 0.15
every port in shift mode                                both   3.2       as func   unit 3.0, top 0.2
======================================================  =====  ========  ========  ==============================

Each input is driven by a BUFx4_ASAP7_75t_R and each output loaded with 5 fF,
as at the unit. The least delays split hold between the levels as the
largest delays split setup:

- Every output holds its value for 40 ps after the lane's mean clock arrival
  (a least output delay of -0.04 ns). The lane's own paths to its outputs
  give 55 to 90 ps at FF, so few of them need a hold buffer, and the top pads
  its capturing registers that clock later than that, as behind the
  transpose-buffer gate. A hold of 70 ps cost the lane 917 hold buffers at its
  outputs and 9.0% of its cell area in hold buffers, over the 8% allowed.
- Inputs take their data from the mean clock arrival on, but the
  register-file inputs and ``rst_n``, which come straight from the unit's
  pins, take it from 50 ps before. The unit's port delays count from the top's own
  registers, because the top is timed with the lanes as macros, and the clock
  balance that matches those registers to the lanes at SS leaves them about
  18 ps early at FF, and more on their early clock paths. Without the early
  window the top had to pad these inputs for hold, and the padding spent the
  top's 50 ps share of the ``rf_*`` budget (port_budgets_1).

These budgets bind the top as well. Its flow therefore reads budget views of
the lane (``scripts/budget_views.py``) in place of the lane's own: copies of the
lane's views whose setup checks ask each input for its data by the budget, whose
hold checks take it from the least delay, and whose outputs switch at the
budget's latest and least times. They count from the lane's mean register
clock arrival, which the session that writes each view measures on the routed
lane (205.0 ps from the ``clk`` pin at SS, 114.3 ps at FF, route_lane_4), with
10 ps in hand for setup and 5 ps for hold. The views' clock tree paths move to
that mean too, so that the top's clock balance aims at it. The top's repair then keeps its window, command, source and report
registers within their side of each path. Sign-off reads the lane's own views,
and ``scripts/port_budgets.py`` checks every budget in each of the four
placements on the flat timing.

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

Hand-off views
--------------

The core integrates the unit as one hard block. ``make handoff`` builds its
views into ``build/handoff`` (``HANDOFF_DIR``) from the final files of both
routed levels, and ``make handoff-check`` reads them back. The layouts, the
lane's views, the top's tap reports and the flat timing must be made first
(``make unit-gds lane-views flat-inputs flat-timing``), because the hand-off
rules never start a layout stage.

=====================  ================================================  ==========================
file or folder         contents                                          made from
=====================  ================================================  ==========================
``vperm.gds``          routed top with the four lanes merged             top's final GDS
``vperm.lef``          outline, signal pins, obstructions on M1 to M7,   top's final database
                       VDD and VSS on M8 and M9
``vperm_*.lib``        timing model of the unit at SS (``slow``), TT     both netlists and SPEFs
                       (``typical``) and FF (``fast``)
``netlist/``           ``vperm.v`` (top) and ``vperm_lane.v`` (lane)     final netlists
``spef/``              ``vperm.spef`` (top) and ``vperm_lane.spef``,     final SPEFs
                       read for each of ``u_lane0`` to ``u_lane3``
``sdc/``               unit constraints, func and shift                  constraints/
``lane/``              lane budget SDCs, ``budgets.csv``, lane LEF and   constraints/, this note,
                       timing views                                      lane's views
``htree/``             H-tree scripts, tap reports at SS and FF          flow/vperm/, top's reports
``flat/``              flat timing summaries and paths                   flat timing
``notes.txt``          corners, SPEF paths, what the SDCs need           hand-off rules
``manifest.csv``       sha1 and source layouts of every file             hand-off rules
``readback.txt``       record of the read-back                           ``make handoff-check``
=====================  ================================================  ==========================

The Makefile passes both targets to a make of ``handoff.mk`` alone. That make
holds no layout rule, so a final file that is missing stops it, and a source
that looks newer than the layouts (as after a checkout) starts no synthesis or
placement. The sessions run on four threads.

The LEF starts from the router's abstract of the top's final database. The
abstract gives the supply pins on M9 alone and obstructs M8 and M9 over the
whole die, which would hide them. ``scripts/handoff_lef.py`` therefore adds
the M8 straps of the top's grid as VDD and VSS ports and drops the M8 and M9
obstructions. It fails if a signal pin lies off the die edge, if a layer from
M1 to M7 is not obstructed over the die, or if the top's DEF routes a signal
on M8 or M9.

Each Liberty file is written in a session of its own, since with a second
corner loaded the model takes the first corner's delays. The session links
the top netlist with the lane netlist and reads the top SPEF and the lane SPEF
on each lane instance, as the flat timing does. The constraints are the func
SDC without its ``set_driving_cell`` line, which would add the clock port's
driver to every arc. As for the lane's views, ``scan_en`` and ``test_mode``
stay free, so the scan arcs are kept, and the SDC's derates are in the arcs.
The TT corner reads the kit's ``_TT_`` cell libraries. ``fakeregfile_64x64``
has one Liberty view, which every corner reads.

``budgets.csv`` is taken from the table of lane ports in Lane port budgets and
checked against both lane SDCs, value by value. The script finds the table by
its first three column titles (lane ports, dir, max (ns)).

The manifest lists every file with its size, sha1, origin and the sha1 of
each level's ``6_final.def`` it comes from, and the commit, marked
``+modified`` when the work tree differs from it. It is written only if the
layout files are unchanged since the start of the build, the flat timing read
the same two DEFs, the tap reports are newer than the top's DEF and every
copy equals its source.

The read-back runs in fresh sessions and fails on any read that fails:

- the manifest, file by file, against the folder and the current layouts
- the top netlist linked with the lane's LEF and Liberty views and the SRAM,
  beside the unit's LEF and its three Liberty files, the top SPEF and the func
  SDC, where the ports must match the LEF pins and each Liberty cell's pins
- both netlists linked as one, with the lane SPEF on each lane, and the shift
  SDC
- the GDS cell tree in KLayout: one top cell ``vperm``, four lanes and as many
  SRAMs as the netlists hold (four in the top, two in each lane)
- the three Liberty files, with the same arcs and their clock-to-output
  delays falling from SS to FF
- ``budgets.csv`` against the two lane SDCs in the folder

A driver without parasitics fails the SPEF reads only if its net has a load.
The record in ``readback.txt`` lists what was read and what was not.
