SERIAL mode bit
===============

Release 1.3 adds one mode bit, SERIAL (MODE bit 2). While it is set the unit
holds one micro-op at a time, so that a core can run code whose micro-ops
depend on each other without tracking register hazards itself (the unit
checks none, see Agassiz-VPERM specification, Register file rules). The bit
is added to the signed-off top of release 1.2 as a metal-only change built
from its spare cells. The lanes keep release 1.2's layout and no port
changes.

Function
--------

SERIAL is read and written over AXI4-Lite at MODE like OOB_KEEP and
TAIL_KEEP, and is cleared by the AXI reset. It stays in the top, because the
lanes take only bits 1:0 with each micro-op.

While SERIAL is set, ``uop_ready`` is low in the cycle after an acceptance
and in the cycle after any cycle in which STATUS[1] is high. STATUS[1] is high
from the cycle after an acceptance up to and including the cycle of that
micro-op's ``wakeup_valid``. A micro-op is therefore never taken while
another is in flight, and the next one can be taken at the earliest two
cycles after the last one's wakeup cycle.

Every spare flop of the top hangs on ``clk``, so SERIAL is kept on ``clk``
(the two clocks are synchronous and edge-aligned). It loads from the write
data while the write's OKAY response is held, one ``clk`` cycle after the
``axi_clk`` edge at which the write is performed, and ``uop_ready`` is a
register that follows it one cycle later again. Cycle numbers below count
``clk`` cycles, and "in cycle ``c``" means the value that a register samples
at the edge that ends cycle ``c`` (Agassiz-VPERM interface).

==========================================  ==============================================
case                                        outcome
==========================================  ==============================================
write of SERIAL performed at the edge       SERIAL takes the new value at the edge ending
ending cycle ``w``                          ``w+1``. A micro-op taken in cycle ``w+2`` or
                                            earlier is taken under the old value, one taken
                                            in ``w+3`` or later under the new one. A read of
                                            MODE taken at the edge ending ``w`` returns the
                                            old value, one taken later the new one
setting write in cycle ``w`` with an        micro-ops taken in ``w``, ``w+1`` and ``w+2``
acceptance in the same cycle                may all be in flight. From ``w+3`` on, no
                                            micro-op is taken while STATUS[1] is high
clearing write in cycle ``w`` with a        ``uop_ready`` may rise in ``w+3``, and further
micro-op in flight                          micro-ops are taken as without SERIAL
``rst_n`` low, SERIAL set                   SERIAL keeps its value. Work in flight is
                                            discarded as without SERIAL, so STATUS[1] falls
                                            and ``uop_ready`` is high from the second cycle
                                            after ``rst_n`` first rises, as without SERIAL
``axi_rst_n`` low, SERIAL set               SERIAL clears at the ``clk`` edge after the
                                            ``axi_clk`` edge ``a`` at which ``axi_rst_n`` is
                                            first sampled low, which acts as a clearing
                                            write performed at ``a``. OOB_KEEP and TAIL_KEEP
                                            clear one ``clk`` cycle later. Micro-ops in
                                            flight are unaffected
==========================================  ==============================================

RTL change
----------

The change is a patch to the RTL, the reference model and the bench of
release 1.2 (``eco/``), which the build applies to a copy. The RTL of release
1.2 stays as it is, so that its layouts still rebuild.

- ``vperm_axi``: two registers on ``clk``. ``serial_data`` takes bit 2 of
  the write data at every ``clk`` edge with a data take, and ``serial`` takes
  ``serial_data`` while ``s_axi_bvalid`` is high with OKAY (``s_axi_bresp[1]``
  low), and clears while ``axi_rst_q`` is low. A read of MODE returns
  ``{serial, mode}``.
- ``vperm_issue``: ``uop_ready`` takes the term ``!(serial & (accept |
  busy))``, where ``busy`` is STATUS[1] (``in_flight | wakeup_valid``). An
  assertion checks that no micro-op is taken in a cycle after an acceptance
  or after a cycle with STATUS[1] high while SERIAL was set.
- ``vperm``: ``clk`` and ``serial`` to and from the AXI slave, and STATUS[1]
  into the issue logic.

The patched top has two more registers than release 1.2, both on ``clk``.

``serial_data`` is captured at the middle ``clk`` edge of an ``axi_clk``
cycle too, when the AXI inputs may still move (their input delay is 1.1 ns
of 2 ns). Only its capture at the ``axi_clk`` edge is timed, by a multicycle
path of two ``clk`` cycles from ``axi_clk`` to its D pin (hold at the launch
edge). The value taken at the middle edge is never read: ``serial`` reads
``serial_data`` only while a write response is held, ``s_axi_wready`` is low
in every such cycle, so no data take falls in it, and the response rises at
the ``axi_clk`` edge of the write, after the timed capture. An RTL assertion
checks that no data take falls in a cycle with ``s_axi_bvalid`` high.

Metal-only edit
---------------

The edit starts from release 1.2's routed top (route_unit_18) and uses spare
group ``g02`` of the top region (x 209.4 to 212.8 um, y 14 um), about 12 um
north of the AXI registers and 5 um north of the ``uop_ready`` register. Every
net it reads exists in release 1.2's netlist, found by function over random
stimulus and proved by the equivalence check of the sign-off run. Both spare
flops of the group stay on their ``clk`` leaves and their scan chains. Their
D pins, tied low as spares, are moved to the new logic.

=======================  =========  =====================================================
function                 spare      inputs
=======================  =========  =====================================================
``serial_data``          SDFHx1     D from the AOI22
``serial``               SDFHx1     D from the AO22
hold delay               BUFx2      ``s_axi_wdata[2]``, unread in release 1.2
hold delay               BUFx4      the BUFx2
hold delay               XOR2       the BUFx4, B input tied low
``!wdata[2]``            INVx1      the XOR2
data mux                 AOI22      data_take, ``!wdata[2]``, !data_take, own QN
OKAY response held       NOR2       ``s_axi_bvalid`` QN, ``s_axi_bresp[1]``
its complement           OR2        the same
load mux                 OAI22      complement, ``serial_data`` QN, response, ``serial`` QN
``serial`` D             AO22       ``axi_rst_q``, load mux, B inputs tied low
``serial``               INVx2      ``serial`` QN
STATUS[1]                XNOR2      !STATUS[1] (an existing net of the STATUS read), tie
ready term               OAI21      accept, STATUS[1], ``serial``
ready gate input         AND2       the tag-count input of the ready register's OA211, ready term
MODE read decode         OR2        the shared MODE and STATUS decode, ``araddr[2]``
read and serial          NAND2      read taken, ``serial``
read term                AOI21      both A inputs on the decode, B on the NAND2
``rdata[2]`` D           XOR2       the old D net, read term
=======================  =========  =====================================================

All but the read path come from group ``g02``, which gives every cell it
holds but its AOI21 and NAND2. The read path (OR2, NAND2, AOI21, XOR2) comes
from group ``g01`` (x 180.1 to 183.5 um, y 14 um), since ``g02`` has one cell
of each kind. The old ``rdata[2]`` input is 0 whenever the read term is 1 (a
read of MODE returned 0 in bit 2), so an XOR2 serves as the OR.

The last gate of the ``uop_ready`` register is an OA211, ``(A1 | A2) & B &
C``. The ready term joins its C input, from the tag count, which settles
long before the accept path on B. An AND2 after the OA211 took 37 ps from
the accept path, which then kept 15.4 ps at SS. The write data port reaches
``serial_data`` through two gates alone, which missed hold by 17 ps at FF in
shift mode, so it passes the group's two buffers and its XOR2 first.

New timing paths:

- ``s_axi_wdata[2]`` and the data take to ``serial_data`` (``axi_clk`` to
  ``clk``, two cycles by the multicycle path). Its hold rests on the port's
  wire and two gates.
- The write response registers to ``serial`` (``axi_clk`` to ``clk``, 1 ns,
  like ``mode`` to the context registers today).
- ``serial`` to ``uop_ready`` (``clk``, 1 ns).
- ``accept`` to ``uop_ready`` through two more gates. This is the tightest
  new path, on ``uop_valid``'s budget.
- ``serial`` and the read-taken term to ``rdata[2]`` (``clk`` and ``axi_clk``
  to ``axi_clk``, 1 ns and 2 ns).

Sign-off
--------

The change has a sign-off configuration of its own that includes the top's
locked limits. Its ``[frozen]`` table starts at route_unit_18's DEF and keeps
``base_layers``, ``pins`` and ``outline``. Its ``files.synth`` is the
synthesis of the patched RTL, and its design and bench are the patched copy,
so that the bench, coverage, mutants, ``rtl`` and ``equiv`` judge the changed
design. Its goals hold cells added, removed and moved at zero. The modes,
macros, inserted ports and allowed names that both configurations need lie
in one unlocked file that each includes.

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
