SERIAL mode bit
===============

SERIAL is MODE bit 2. While it is set the unit holds one micro-op at a time,
so that a core can run code whose micro-ops depend on each other without
tracking register hazards itself (the unit checks none, see Agassiz-VPERM
specification, Register file rules). Release 1.3 added it to the signed-off
top of release 1.2 as a metal-only change built from spare cells. Since
release 1.4 it is part of the RTL, the reference model and the bench, and the
base flow builds it, with release 1.3's behaviour and cycles. The cycles that
a core sees are given in the interface specification (Agassiz-VPERM
interface, SERIAL).

Function
--------

SERIAL is read and written over AXI4-Lite at MODE like OOB_KEEP and
TAIL_KEEP, and is cleared by the AXI reset. It stays in the top, because the
lanes take only bits 1:0 with each micro-op, and it is not captured with the
micro-op, because it acts on acceptance alone.

While SERIAL is set, ``uop_ready`` is low in the cycle after an acceptance
and in the cycle after any cycle in which STATUS[1] is high. STATUS[1] is high
from the cycle after an acceptance up to and including the cycle of that
micro-op's ``wakeup_valid``. The next micro-op can therefore be taken two
cycles after the last one's wakeup cycle, one cycle later than the Register
file rules need, which is the price of holding to STATUS[1].

SERIAL is kept on ``clk`` (the two clocks are synchronous and edge-aligned),
as release 1.3 built it from the spares, when no spare flop lay on
``axi_clk``. It loads from the write data while the write's OKAY response is
held, one ``clk`` cycle after the ``axi_clk`` edge at which the write is
performed, and ``uop_ready`` follows it one cycle later again. A write of
MODE therefore reaches OOB_KEEP and TAIL_KEEP two cycles before SERIAL. The
locked bench predicts ``uop_ready`` in every cycle, so these cycles stay.

RTL
---

- ``vperm_axi``: two registers on ``clk``. ``serial_data`` takes bit 2 of
  the write data at every ``clk`` edge with a data take. ``serial`` takes
  ``serial_data`` while ``s_axi_bvalid`` is high with OKAY (``s_axi_bresp[1]``
  low), and clears while ``axi_rst_q`` is low. A read of MODE returns
  ``{serial, mode}``.
- ``vperm_issue``: ``uop_ready`` takes the term ``!(serial & (accept |
  busy))``, where ``busy`` is STATUS[1] (``in_flight | wakeup_valid``). An
  assertion checks that no micro-op is taken in a cycle after an acceptance
  or after a cycle with STATUS[1] high while SERIAL was set.
- ``vperm``: ``clk`` and ``serial`` to and from the AXI slave, and STATUS[1]
  into the issue logic.

``serial_data`` is also captured at the middle ``clk`` edge of an
``axi_clk`` cycle, where ``s_axi_wvalid`` and ``s_axi_wdata`` may still move
(their input delay is 1.1 ns of 2 ns). A value taken there is taken again at
the next ``axi_clk`` edge, when the take is on. When it is off, the take is
held off by ``s_axi_wready``, a register whose path to ``serial_data`` stays
timed in one ``clk`` cycle. The unit's functional constraints (section
SERIAL) therefore give the paths from those two inputs to ``clk`` a
multicycle path of two cycles, with hold at the launch edge, and no other
``clk`` register reads them. ``serial`` reads ``serial_data`` only while a
response is held, and an RTL assertion checks that no data take falls in
such a cycle. The SERIAL capture check (Agassiz-VPERM verification plan)
drives both inputs wrong or unknown between ``axi_clk`` edges and shows that
MODE, the read-back and acceptance do not change (serial_capture_1).

Release 1.3
-----------

Release 1.3 (tag ``v1.3``) made the change as a patch to the RTL, model and
bench, applied to a copy, and as an edit script that rewired 19 spares of
release 1.2's routed top (route_unit_serial_1, eco_record_1), with a
sign-off configuration of its own that held cells added, removed, moved and
resized at zero (signoff_serial_1, release_4). Release 1.4 folded the patch
into the sources (fold_in_1) and retired the patch, the edit script and the
variant's configuration; the ECO stage stays in the flow for the next
change. SERIAL is now judged by the top's own sign-off.

Bench
-----

The bench gains runs with SERIAL set:

- back-to-back micro-ops of every kind, with a check in every cycle that
  ``uop_ready`` follows the rule above and that no micro-op is taken while
  another is in flight, and the cycles per micro-op of each kind reported as
  figures of their own;
- a write of SERIAL in mid-traffic, with both edges of the rule checked, and
  a read back;
- each reset alone in mid-traffic with SERIAL set, followed by an access in
  the first cycle after it ends.

The locked throughput goals are still measured with SERIAL clear.

Every mutant of the SERIAL logic that the mutant script builds (62: each
operator, condition, constant and register inverted or stuck, and each lost
reset) fails a bench run but two, which are listed as equivalent at the
ports with their reasons (serial_mutants_1).
