SERIAL mode bit
===============

Release 1.3 adds one mode bit, SERIAL (MODE bit 2). While it is set the unit
holds one micro-op at a time, so that a core can run code whose micro-ops
depend on each other without tracking register hazards itself (the unit
checks none, see Agassiz-VPERM specification, Register file rules). The bit
is added to the signed-off top of release 1.2 as a metal-only change built
from its spare cells. The lanes keep release 1.2's layout and no port
changes. The cycles that a core sees are given in the interface
specification (Agassiz-VPERM interface, SERIAL).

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

Every spare flop of the top hangs on ``clk``, and no spare flop lies on
``axi_clk``, so SERIAL is kept on ``clk`` (the two clocks are synchronous and
edge-aligned). It loads from the write data while the write's OKAY response
is held, one ``clk`` cycle after the ``axi_clk`` edge at which the write is
performed, and ``uop_ready`` follows it one cycle later again. A write of
MODE therefore reaches OOB_KEEP and TAIL_KEEP two cycles before SERIAL.

RTL change
----------

The change is a patch to the RTL, the reference model and the bench of
release 1.2 (``eco/serial.patch``), which the build applies to a copy
(``make eco-sources``). rtl/ and tb/ stay as released in 1.2, so that its
layouts still rebuild.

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
timed in one ``clk`` cycle. The constraints of the variant
(``constraints/vperm_serial_func.sdc``) therefore give the paths from those
two inputs to ``clk`` a multicycle path of two cycles, with hold at the
launch edge, and no other ``clk`` register reads them. ``serial`` reads
``serial_data`` only while a response is held, and an RTL assertion checks
that no data take falls in such a cycle. Synthesis of the patched RTL reads
the same constraints.

Metal-only edit
---------------

The edit (``flow/vperm/eco_serial.tcl``, run by the ECO stage
``flow/eco.tcl``) starts from release 1.2's routed top (route_unit_18). It
takes the spares of group ``g02`` (x 209.4 to 212.8 um, y 14 um), about 12 um
north of the AXI registers and 5 um north of the ``uop_ready`` register, and
the read path from group ``g01`` (x 180.1 to 183.5 um, y 14 um). Every net it
reads exists in release 1.2's netlist. Each was found by its function over
random stimulus, and the equivalence check of the sign-off run proves the
result against the synthesis of the patched RTL. The flops stay on their
``clk`` leaves and their scan chains, and only their D pins, tied low as
spares, move to the new logic. ``spare_g02_01`` is ``serial_data`` (on
``clknet_leaf_24``) and ``spare_g02_02`` is ``serial`` (on
``clknet_leaf_19``).

=======================  =========  =====================================================
function                 spare      inputs
=======================  =========  =====================================================
``serial_data``          SDFHx1     D from the AOI22
``serial``               SDFHx1     D from the AO22
hold delay               BUFx2      ``s_axi_wdata[2]``, unread in release 1.2
hold delay               BUFx4      the BUFx2
hold delay               XOR2       the BUFx4, B input tied low
``!wdata[2]``            INVx1      the XOR2
data mux                 AOI22      data take, ``!wdata[2]``, its complement, own QN
OKAY response held       NOR2       ``s_axi_bvalid`` QN, ``s_axi_bresp[1]``
its complement           OR2        the same
load mux                 OAI22      complement, ``serial_data`` QN, response, ``serial`` QN
``serial`` D             AO22       ``axi_rst_q``, load mux, B inputs tied low
``serial``               INVx2      ``serial`` QN
STATUS[1]                XNOR2      !STATUS[1] (a net of the STATUS read), B tied low
ready term               OAI21      accept (``net5184``), STATUS[1], ``serial``
ready gate input         AND2       tag room, ready term
MODE read decode         OR2        the shared MODE and STATUS decode, ``araddr[2]``
read and serial          NAND2      read taken, ``serial``
read term                AOI21      both A inputs on the decode, B on the NAND2
``rdata[2]`` D           XOR2       the old D net, read term
=======================  =========  =====================================================

The last four cells come from ``g01``, and the rest from ``g02``, which
keeps only its AOI21 and NAND2 free and no buffer. The ECO record
(``make eco-record``) lists each cell with the nets it reads and drives and
its distance to its loads.

Some choices in the table are not the obvious ones:

- The old ``rdata[2]`` input is 0 whenever the read term is 1 (a read of
  MODE returned 0 in bit 2 before), so an XOR2 serves as the OR.
- The last gate of the ``uop_ready`` register is an OA211, ``(A1 | A2) & B &
  C``. The ready term joins its C input, tag room, which settles about 5 ps
  ahead of the accept path on B at SS. An AND2 after the OA211 instead took
  37 ps from that path, which then kept 15.4 ps at SS.
- The write data port reaches ``serial_data`` through two gates alone, which
  missed hold by 17 ps at FF in shift mode, so it passes the group's two
  buffers and its XOR2 first.
- ``net772``, which the response gates read, also feeds the output buffer of
  ``s_axi_bresp[1]``, which gains about 20 um of wire and two pins.

New timing paths:

- ``s_axi_wvalid`` and ``s_axi_wdata[2]`` to ``serial_data`` (two ``clk``
  cycles by the multicycle path), and ``s_axi_wready`` to it (one cycle).
- The write response registers to ``serial`` (``axi_clk`` to ``clk``, 1 ns,
  like ``mode`` to the context registers).
- ``serial`` to ``uop_ready`` and ``accept`` to it through the OAI21 and the
  AND2 (``clk``, 1 ns).
- ``serial`` and the read-taken term to ``rdata[2]`` (``clk`` and ``axi_clk``
  to ``axi_clk``, 1 ns and 2 ns).

Sign-off
--------

The change has a sign-off configuration of its own (``signoff/vperm_serial.toml``,
``make signoff-eco``) that includes the top's locked limits. Its ``[frozen]``
table starts at route_unit_18's DEF and keeps ``base_layers``, ``pins`` and
``outline``. Its ``files.synth`` is the synthesis of the patched RTL, and its
design and bench are the patched copy, so that the bench, coverage,
mutants, ``rtl`` and ``equiv`` judge the changed design. Its goals hold cells
added, removed, moved and resized at zero. The macros, inserted ports and
allowed names that both top configurations need lie in one unlocked file
that each includes (``signoff/vperm.common.toml``). Each keeps its own modes,
since the variant's functional mode reads its own constraints too. The own
scan shift, four-state, source-slice, flat timing, port budget and clock
checks of ``make signoff`` run on the variant and the patched sources.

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
