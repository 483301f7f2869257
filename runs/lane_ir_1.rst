Lane drop 1
===========

The lane's static drop, fed only where the top's via stacks land on its M5 straps, on the layout
of ``route_lane_2``::

  signoff run signoff/vperm_lane.toml --only ir -j 4 --out build/signoff/vperm_lane_ir

The feed points are ``signoff/vperm_lane.sources.toml``, written by ``scripts/lane_sources.py``
from the routed top's DEF (``route_unit_2``). It takes every M5-to-M6 cut of the top's grid inside
each lane instance and turns it into the lane's own coordinates: 196 points on VDD and 196 on VSS,
the same in all four lanes. The script fails when one lane's points differ from the others'; it
was seen to fail on a copy of the DEF with one cut over lane 3 moved by 0.576 um.

Result
------

::

  FAIL  ir           0 of 2 items passed, 450 s
          fail drop/VDD: 1.2909 % (at most 1), 9.04 mV at u_write.u_queue_ram.u_macro (45.033, 64.176)
          fail drop/VSS: 1.0839 % (at most 1), 7.59 mV at u_write.u_queue_ram.u_macro (45.033, 64.176)
          note: static, with ideal supplies: VDD at the 196 points of power.sources; VSS at the 196 points of power.sources

Fed over all of its M5 pins, the same layout had read 0.98% (signoff_lane_1).

The drop on VDD, worst instance pin in each 8 um square of the lane (mV, north up):

::

   y\x   0    8   16   24   32   40   48   56   64   72
   72  0.8  0.8  1.4  3.1  0.0  0.0  7.5  2.2  0.4  0.1
   64  1.2  1.3  1.1  0.7  7.6  9.0  2.1  0.7  0.3  0.1
   56  1.3  0.6  0.6  0.6  0.0  0.0  0.8  0.2  0.1  0.0
   48  1.3  0.6  0.6  0.3  0.0  0.0  0.7  0.6  0.4  0.0
   40  1.2  0.7  0.6  0.7  1.3  0.7  0.3  0.4  0.2  0.1
    0..32  at most 1.6

Only the two SRAMs and the row piece east of the queue SRAM, where the SRAMs' clock buffers sit,
exceed 7 mV (1%); the rest of the lane stays under 3.1 mV. The M5 straps stood 5.4 um apart, so
the queue SRAM (8.36 um wide, x 40.85 to 49.21 um) had one VDD and one VSS strap across it, and its
whole current reached it through one column of M4-to-M5 cuts. Each SRAM draws 5.5 mW in the power
run, from its Liberty view, against the 1.5 mW per SRAM that the specification assumes for the
drop budget, so this run is pessimistic there.

Change
------

``flow/vperm_lane/pdn.tcl`` adds a second set of M5 straps at the same 5.4 um pitch, offset by
half a pitch, from 2.7 um west of the SRAMs to 5.4 um east of them. These straps are lane pins like
the others, so the top lands its via stacks on them too. The lane and the top were rebuilt with
it (``route_lane_3``).
