Agassiz-VPERM specification
===========================

Agassiz-VPERM is the vector permute unit of one long-vector core. It takes
decoded permute micro-ops (gather, slide up, slide down, compress, expand,
zip and unzip), reads their sources from the register file of each of four
64-bit lanes, permutes bytes through a 256-bit window broadcast from the
centre, and writes the result beats back to each lane's register file.

The unit is built on ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), the
controller clock of DDR5-8800 channels, as two levels, and the same layout is
the 1.0 GHz grade for DDR5-8000 parts. The
lane partition ``vperm_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). The shared top ``vperm`` holds the sequencer,
the transpose buffer, the AXI4-Lite slave and the four lanes. Ports and
registers are listed in the interface specification (Agassiz-VPERM interface,
all sections).

Registers and beats
-------------------

A vector register is 2048 bits (256 bytes). Byte ``k`` of a register sits in
lane ``(k / 8) mod 4``, beat ``k / 32``, at byte ``k mod 8`` of that lane's
64-bit slice. One beat across the four lanes is therefore 32 consecutive
bytes, called a row. A register address is 8 bits, with the register number
in bits [7:3] and the beat in bits [2:0].

Elements are 8, 16, 32 or 64 bits wide (``ewb`` = 1, 2, 4 or 8 bytes), stored
little-endian, so element ``i`` occupies bytes ``i*ewb`` to ``i*ewb+ewb-1``.
A register holds ``VLMAX = 256 / ewb`` elements, and a row holds
``E = 32 / ewb`` of them. Every micro-op works on the whole register.

Micro-ops
---------

A micro-op is one 64-bit word on ``uop_data``.

============  =======  ==========================================================
field         bits     meaning
============  =======  ==========================================================
op            [2:0]    0 gather, 1 slide up, 2 slide down, 3 compress, 4 expand,
                       5 zip, 6 unzip, 7 no-op
ew            [4:3]    element width: 0 is 8 bits, 1 is 16, 2 is 32, 3 is 64
vd            [9:5]    destination register
vs1           [14:10]  index (gather), mask (compress, expand), second source
                       (zip, unzip)
vs2           [19:15]  data source
variant       [20]     zip: upper halves; unzip: odd elements
amount        [28:21]  slide amount in elements, 0 to 255
tag           [39:32]  returned on ``wakeup_tag``
reserved      others   ignored
============  =======  ==========================================================

The result ``vd`` is defined element by element below. ``keep`` means that the
element's bytes are written with their byte enables clear, so the register
keeps its old value. Two mode bits, captured when the micro-op is accepted,
change two cases (Mode bits below).

============  ==================================================================
op            result element ``i`` (``0 <= i < VLMAX``)
============  ==================================================================
gather        ``v = vs1[i]``; ``vs2[v]`` if ``v < VLMAX``, else 0 (keep when
              OOB_KEEP is set)
slide up      ``vs2[i - n]`` if ``i >= n``, else keep (``n`` = amount)
slide down    ``vs2[i + n]`` if ``i + n < VLMAX``, else 0
compress      ``vs2[s_i]`` if ``i < K``, else 0 (keep when TAIL_KEEP is set),
              where ``s_i`` is the element number of the ``i``-th set bit of the
              mask and ``K`` the number of set mask bits
expand        ``vs2[p_i]`` if mask bit ``i`` is set, else keep, where ``p_i`` is
              the number of set mask bits below ``i``
zip           even ``i``: ``vs2[i/2 + h]``; odd ``i``: ``vs1[(i-1)/2 + h]``,
              with ``h = VLMAX/2`` when variant is set, else 0
unzip         element ``2i + variant`` of the concatenation of ``vs2`` (elements
              0 to ``VLMAX-1``) and ``vs1`` (elements ``VLMAX`` up)
no-op         keep
============  ==================================================================

Mask bit ``i`` is bit ``i mod 8`` of byte ``i / 8`` of register ``vs1``, for
``i < VLMAX``. Only beat 0 of a mask register is read, since 256 mask bits fit
in one row.

Every micro-op writes all eight beats of ``vd`` in every lane, in beat order,
whatever it keeps. A beat in which nothing changes is written with all byte
enables clear. Every micro-op therefore ends with a last write beat in every
lane and raises exactly one wakeup.

Data flow
---------

Contexts
~~~~~~~~

An accepted micro-op takes one of four contexts, in order. Context ``c`` owns
staging slots ``2c`` and ``2c+1`` in every lane and transpose-buffer slots
``2c`` and ``2c+1`` at the top. Operand A (``vs2``) uses the even slot and
operand B (``vs1``) the odd one. A context is freed when its last window has
been read. A micro-op is accepted only when a context is free and its tag has
room in the wakeup queue (16 entries).

====================  ===================  =================================
op                    operand A (vs2)      operand B (vs1)
====================  ===================  =================================
gather                8 beats, loaded      8 beats, index, stays in the lane
slide up, slide down  8 beats, loaded      none
compress, expand      8 beats, loaded      beat 0, mask, stays in the lane
zip, unzip            8 beats, loaded      8 beats, loaded
no-op                 none                 none
====================  ===================  =================================

Prefetch
~~~~~~~~

The cycle after acceptance the micro-op is decoded, and from the next cycle
the sequencer sends each operand to all four lanes as one prefetch command
(register, staging slot, eight beats or beat 0). Prefetch commands go out one
a cycle in acceptance order, so operand A leaves in ``a+2`` and operand B in
``a+3`` when nothing is waiting ahead of them. Each lane's read engine holds
a pending bit for each of the 64 staging words and issues one register-file
read a cycle, lowest pending word first. A read requested in cycle ``c`` is
granted or refused by ``rf_rd_gnt`` in ``c+1`` and its data arrives on
``rf_rd_data`` in ``c+3``. The lane registers the grant and sees it in
``c+2``. The returned data is registered in ``c+4`` and written into the
staging SRAM at the end of that cycle. The lane then reports the staged word
to the sequencer on ``stat_staged``.

A refused read is requested again in ``c+3``, ahead of any pending word, so
the loop from the registered grant to the next request is one cycle and
stays inside the lane. A refused word therefore stays among the lane's three
requests in flight until it is granted. A request in cycle ``n`` with no
such retry and no pending word asks again for a refused word in flight: it
repeats the request of ``n-2`` if that was a retry or a repeat, or else that
of ``n-1`` if that was one, before the answer to it is seen; a word's first
request is not repeated. A lane with a refused word thus requests in every
cycle from its retry on, so under a read port shared in fixed turns each of
its turns from then on grants it a read, whatever the period and the phase.

A word asked for again can be granted more than once. Once the lane sees a
word's first grant, in ``c+2``, its requests of ``c+1`` and ``c+2`` are
stale: the data of their grants is dropped, their refusals are not retried,
and they are not repeated. A word thus takes at most three grants, and while
a lane has a refused word each turn either stages a word or repeats one of
those at most two grants, so every word is staged in the end. With every
read granted, nothing is repeated and the reads are those of a lane without
the rule.

A micro-op accepted at the edge that ends cycle ``a`` makes its first read
request in cycle ``a+4`` at the earliest.

Transpose-buffer load
~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps a staged bit for each staging word of each lane. When beat
``b`` of a loaded operand is staged in all four lanes, it sends one source
command to all lanes, so the four lanes always deliver the same beat in the
same cycle. Each lane reads the word from its staging SRAM and drives it on
``src_data``. The top registers the 256 bits and writes lane ``l``'s slice to
bank ``(l + b) mod 4`` at address ``{slot, b}``. A lane whose reads are
refused more often than the others only delays the load, and never makes two
lanes deliver different beats.

The staging SRAM has one read port. Source, index and mask commands share it,
and the sequencer sends at most one of them a cycle, with index and mask
commands ahead of source commands.

Transpose-buffer skew
~~~~~~~~~~~~~~~~~~~~~

The four banks are skewed so that a row (one beat of all lanes) and a column
(four consecutive beats of one lane) can each be read in one cycle. The window
reads only rows, which unskewed banks (bank = lane) would serve equally well,
and no access of this unit uses the column form. The skew costs a 4-way
rotation of 256 bits on the write side and on the read side. Because the
sequencer loads whole rows, lanes can never deliver beats out of step, so the
skew causes no bank conflict.

Windows
~~~~~~~

In its window phase a micro-op reads one row of its transpose-buffer slots a
cycle, in the order of the window schedule below. The row is unskewed and
registered as the 256-bit window, once for the lanes on each side, and is
broadcast to all four lanes. The window command, which names the row and the
result beat it serves, reaches the lanes two cycles ahead of the window data,
so each lane computes its byte selects over two register stages while the
data travels.

Each micro-op's window phase starts when all its loaded operands are in the
transpose buffer, its first index slice is in the lanes (gather) or its mask
is complete in every lane (compress, expand). Gather takes 64 window cycles;
every other micro-op takes 16. A window cycle may carry a null window, which
reads no bank but still serves a result beat.

=============  ===================================================================
op             windows for result beat ``t`` (source row, operand)
=============  ===================================================================
gather         rows 0 to 7 of A, in order
slide down     rows ``a`` and ``a+1`` of A, ``a = (32t + n*ewb) / 32``; rows above 7
               are null
slide up       rows ``a`` and ``a+1`` of A, ``a = floor((32t - n*ewb) / 32)``; rows
               outside 0 to 7 are null
zip            row ``t/2 + 4*variant`` of A, then the same row of B
unzip          rows ``2t mod 8`` and ``2t+1 mod 8`` of A for ``t < 4``, of B for
               ``t >= 4``
expand         rows ``a`` and ``a+1`` of A, ``a = base(t)*ewb / 32``; a row above 7
               is null
compress       see below
no-op          two null windows
=============  ===================================================================

``base(j)`` is the number of set mask bits in rows 0 to ``j-1``, where row
``j`` of the mask covers elements ``j*E`` to ``j*E+E-1``; ``K = base(8)``.

Compress reads each source row ``j`` once, targeted at result beat
``r0(j) = base(j)*ewb / 32``, and a second time, targeted at ``r0(j)+1``, only
if its kept bytes cross into that beat (``cnt(j) > 0`` and
``(base(j+1)*ewb - 1) / 32 > r0(j)``). Result beats above the last one targeted
then get one null window each, and the window phase is padded with idle
cycles to 16. Targets never decrease along this schedule, so every result
beat's windows are consecutive, and the count is at most 15.

A window that is the last one of its result beat carries the beat's
announcement, which gives the lanes its destination address and whether it is
the micro-op's last beat.

Byte select
~~~~~~~~~~~

For each of its eight result bytes (global byte ``P = 32t + 8l + j``) a lane
decides, per window, whether the window supplies the byte (``hit``, with a
5-bit select into the window), sets it to zero, or leaves it alone. A hit
requires the source byte's row and operand to equal the window's. Source byte
``S`` follows from the table of results above: for example a slide down has
``S = P + n*ewb`` and hits in row ``S / 32`` at select ``S mod 32``. Zeros
are decided on any window of the beat, so they need no particular row.

Gather indices come from the lane's own staging SRAM: the index slice of
result beat ``t`` is the lane's own slice of beat ``t`` of ``vs1``, loaded into
one of two index registers before the beat's first window. An index register
is loaded again only after the last window of the beat that uses it, and a
beat whose index has not arrived waits, which takes neither a window nor a
stall cycle. An index slice has arrived once it is staged in all four lanes
and loaded into a free index register. Only the low ``log2(VLMAX)`` bits of
an index select; an index with any higher bit set is out of range.

Compress and expand
~~~~~~~~~~~~~~~~~~~

When the mask word is staged in all lanes the sequencer sends a mask command.
Each lane loads its 64-bit slice of the mask row, counts the set bits that it
holds for each mask row ``j`` at the micro-op's element width, and reports the
eight counts on ``stat_mask``. The top adds the four lanes' counts to get
``cnt(j)``, ``base(j)`` and ``K``, and sends ``base`` and ``K`` with each
window command. At the same time the lanes exchange their mask slices over
the spill links: each lane sends its own slice both ways, and forwards what
it receives from one side to the other for two more cycles. After three hops
every lane holds the whole mask. Each lane has two mask registers, used by
alternate mask micro-ops, so one mask is exchanged while the previous mask
micro-op is in its window phase.

No data byte crosses a spill link. Each lane takes its own result bytes from
the broadcast window, using the whole mask and the base counts.

Spill links
~~~~~~~~~~~

Lane 0's inner link joins lane 1's outer link, lane 1's inner link joins lane
2's inner link across the top, and lane 2's outer link joins lane 3's inner
link. The outer inputs of lanes 0 and 3 are tied to zero at the top, which
reads as an idle link. Each message carries its lane of origin
(``lane_index``), so a lane files a received slice by that field and does not
need to know which neighbour is lower. Every spill signal leaves one lane from
a register and is captured by a register in the other.

Result buffers and queue
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has ``RESULT_BUFFERS`` result buffers (4 in this build; the package
accepts 2 to 4), used in turn, one a result beat. A buffer holds 64 data bits
and 8 byte valids. It is opened by the beat's first crossbar output, which
replaces its contents, and a byte's valid is set by a hit or a zero. After
the beat's last window the buffer is complete and is written into the result
queue SRAM in the next cycle. At that point the byte enables are the valids.

The result queue holds 64 beats in write order: data in the SRAM, and byte
enables and destination in flop arrays beside it, indexed by the same
pointer. Every beat passes through the queue, and a beat written into it can
be read out in the next cycle, so an empty queue adds no delay to the stage
table below. The sequencer counts each lane's announced beats that are not yet
written and announces a new beat only while every lane has fewer than 64.

Buffer lifetime. A beat whose first window is read in cycle ``r1`` and last in
``r2`` holds its buffer from ``r1+4`` to ``r2+4``. The next beat's first window
is read no earlier than ``r2+1``, so it needs its buffer from ``r2+5``, and
one buffer would already carry every schedule. The queue decouples the
buffers from the write slots, so no write-slot pattern makes two buffers
stall, and the workload can not tell two, three and four buffers apart. The
count is set by the size rule at the first synthesis (Floorplan and sizes).

Write-back and wakeup
~~~~~~~~~~~~~~~~~~~~~

The register file offers a lane's write port six cycles ahead: ``rf_wr_slot``
in cycle ``s`` offers the port in cycle ``s+6``. The lane commits each offered
slot to the oldest announced beat that has no slot yet, whether that beat is
queued or still in flight, provided its announcement was at the lane's pins in
cycle ``s-2`` or earlier. A slot that finds no such beat goes unused, and the
lane leaves ``rf_wr_en`` low in ``s+6``. ``rf_wr_slot`` feeds the commit
register directly, because the wakeup chain has no spare stage.

The commitment of a micro-op's last beat is reported on ``stat_commit``
(registered, ``s+1``). The top registers all four lanes' reports (``s+2``) and
counts, for each lane, the micro-ops whose last beat it has committed. When
every lane has committed the oldest waiting micro-op's last beat, the wakeup
register drives ``wakeup_valid`` with that micro-op's tag in the next cycle.
Wakeup is therefore raised in ``s+3`` for the latest lane's commitment in
``s``, exactly three cycles before that lane writes the micro-op's last beat,
under any pattern of refused reads and withheld slots. Wakeups follow
acceptance order, at most one a cycle.

Stage table
~~~~~~~~~~~

Cycle ``r`` is the cycle in which the transpose-buffer banks return the
window's row, so the bank address was registered at the edge that ends
``r-1``. Each row below gives the state at the start of a cycle, after the
edge that ends the previous one. The rows for ``r+5`` to ``r+7`` hold for a
beat whose last window is read in ``r`` and whose slot is offered in ``r+1``.

=====  ======================================================================
cycle  state of a beat whose last window is read in cycle ``r``
=====  ======================================================================
r-1    sequencer window register: bank address, window command and the
       beat's announcement at the top's outputs
r      banks return the row; lanes hold the window command and announcement
r+1    top window register (each side) drives ``win_data``; lane select
       stage 1; the announced beat may take the slot offered in this cycle
r+2    lane window register and select stage 2
r+3    lane crossbar register (8 bytes, 8 valids, 8 zeros)
r+4    result buffer complete; queue SRAM write and byte-enable array write
       at the end of the cycle
r+5    queue read address (slot offered in ``s = r+1``, read in ``s+4``)
r+6    queue read data; write output register loaded at the end
r+7    ``rf_wr_en``, ``rf_wr_addr``, ``rf_wr_data``, ``rf_wr_be`` driven
       (``s+6``)
=====  ======================================================================

From transpose-buffer read to the lane's write port is therefore seven cycles
when a slot is offered in ``r+1``, and longer only when slots are withheld.
``wakeup_valid`` for the micro-op whose last beat this is comes in ``r+4``
when that lane is the latest.

Register file rules
-------------------

A read requested in cycle ``c`` returns the register contents after every
write performed in a cycle before ``c``. A micro-op's first read follows its
acceptance by at least four cycles, and ``wakeup_valid`` leads the last write
by three, so a micro-op that reads the result of an earlier one and is issued
in the cycle after that one's wakeup reads after its last write.

The unit does not check dependences between micro-ops. The issuer must hold
a micro-op until the wakeup of every earlier micro-op whose result it reads,
and must leave every register that a micro-op reads (``vs2``, and ``vs1`` for
all but slides and no-op) unchanged until that micro-op's ``wakeup_valid``,
because refused reads can delay the unit's last read of them by any number of
cycles. A register that a micro-op writes must not be written by other units
from its acceptance up to and including cycle ``v+3``, where ``v`` is the cycle of its
``wakeup_valid``. Write-after-read and write-after-write between micro-ops
inside the unit are safe: each lane reads all sources of a micro-op before
its window phase and writes in acceptance order.

Mode bits and event counters
----------------------------

The AXI4-Lite slave on ``axi_clk`` holds the mode register and reads the
event counters. Mode bits are captured with each micro-op at acceptance and
travel with its window commands, so a change of mode, or a reset of the AXI
side, changes no micro-op in flight.

===========  =====================================================================
mode bit     effect when set
===========  =====================================================================
OOB_KEEP     gather keeps the destination element for an out-of-range index
TAIL_KEEP    compress keeps destination elements ``K`` and above
SERIAL       one micro-op at a time (release 1.3, Agassiz-VPERM interface, SERIAL)
===========  =====================================================================

SERIAL stays in the top and is not captured with the micro-op, since it
acts on acceptance alone.

The counters run on ``clk`` and are cleared by the core reset. Their
addresses, widths and the order rules of a read that meets a count are given
in the interface specification (Registers).

Resets
------

Both resets are active low and synchronous to their own clock. Each level
registers its reset pin and resets its logic from that copy.

Core reset alone (``rst_n``). If ``rst_n`` is sampled low at the edge that
ends cycle ``c``, ``uop_ready`` is low from cycle ``c+1``, and a micro-op
accepted at that edge is discarded with every other micro-op in flight. All
state on ``clk`` is cleared at the next edge: contexts, staged and pending
reads, result buffers, the result queue, credits, the wakeup queue and the
event counters. Read requests, write enables, source and window traffic stay
low while the registered reset is low, read data and grants that return for
requests made before the reset are ignored, and slots offered then are not
committed. A wakeup that was due is not raised. The mode register keeps its
value. When ``rst_n`` is first sampled high at the edge that ends cycle
``d``, ``uop_ready`` rises in ``d+2``.

AXI reset alone (``axi_rst_n``). ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low from the cycle after ``axi_rst_n`` is sampled low,
and a pending response is dropped. The mode register returns to zero.
Micro-ops in flight keep the mode they were accepted with, and the counters
keep counting. The ready signals rise in the second ``axi_clk`` cycle after
``axi_rst_n`` is first sampled high.

While the core is in reset the AXI slave answers a counter access with
SLVERR (Registers in the interface specification).

Scan and clock gating
---------------------

Every flop is a scan flop. Chains hold at most 250 flops, stay within one
level and one clock, and their count is declared by RTL ports: 16 chains in
each lane and 12 at the top (11 on ``clk``, one on ``axi_clk``). The RTL ties
the scan outputs low, and the flops are swapped and stitched by location in
the layout flow. ``scan_en`` is the clock gates' test enable, and
``test_mode`` blocks every SRAM read and write enable so that shifting never
disturbs the SRAMs. The clock gates (ICG with SE on ``scan_en``) and the
SRAMs sit behind the wrappers ``vperm_clock_gate`` and ``vperm_sram_64x64``.

In ``shift`` mode both clock pins run at 10 ns, ``scan_en`` and ``test_mode``
are 1, and both resets are held inactive by case analysis.

SRAM clock gates
----------------

The SRAM's Liberty puts 1.345 pJ on every edge of ``rclk`` and ``wclk``,
whether or not the port is enabled. At 1.0 GHz that was 2.69 mW for each
port and about 5.4 mW of each SRAM's 5.52 to 5.57 mW, so an idle port costs
almost as much as a busy one. Each port's clock is therefore gated with its
own enable inside ``vperm_sram_64x64``:

=========  ================  ======================  ================
macro pin  clock gate        gate enable (ENA)       test enable (SE)
=========  ================  ======================  ================
``rclk``   ``u_read_gate``   ``rd_en & ~test_mode``  ``scan_en``
``wclk``   ``u_write_gate``  ``wr_en & ~test_mode``  ``scan_en``
=========  ================  ======================  ================

Both gates are instances of ``vperm_sram_clock_gate``, which holds the
library's strongest gate (ICGx8DC) because the macro's clock pin loads about
25 fF, and the x1 gate of ``vperm_clock_gate`` would drive it with 220 ps of
slew at TT. The macro's ``ren_in`` and ``wen_in`` keep the same enables, so
the macro behaves exactly as before: its read data changes only after an
enabled read and holds otherwise, and a write needs both the enable and the
edge. The wrapper gains a ``scan_en`` input, which the staging, queue and
transpose-buffer modules pass down from their own.

- The ICG latches ENA while its clock is low, so the enable must be stable
  before the rising edge at the gate's CLK pin. That check is the gate's own
  clock-gating setup and hold in the Liberty, timed at the gate at both
  corners like any register input. Every enable is a register output, and
  the gate's CLK pin sits one leaf above the registers that launch it, so
  the enable path has a cycle less that leaf's delay.
- In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) the gates pass the
  clock and both enables are low, so shifting never changes the array, as
  before. In capture (``scan_en`` = 0, ``test_mode`` = 1) ENA is 0 and the
  SRAMs get no edge. Note that the timer passes no edge through a gate
  whose SE is held at 1, so the flow's own shift-mode reports leave the
  SRAM pins out. Sign-off times them in shift mode.
- Clock tree. The tree stage takes the gates' CLK pins, not the macro's
  clock pins, off the clock before the tree is built, and the tree builder
  builds nothing under a gate. After the tree each gate is placed beside
  its macro pin and its CLK pin takes a net of the tree chosen by arrival
  (Clocking, SRAM clocks). The top's gated branch near the root, which
  serves the other clock gates, leaves the SRAM gates out.
- Hold at the SRAM's inputs (50 ps at every corner) is judged from the
  gated clock, whose arrival is the gate's output.
- Power. Gating saves ``(1 - d) x 2.69 mW`` on a port whose enable is high a
  share ``d`` of the cycles in the sign-off workload, less about 2.5 uW for
  the gate. In that workload the staging SRAMs are enabled in 32.9% of the
  cycles at each port, the queue SRAMs in 20.3%, and the transpose banks in
  93.6% (read) and 22.9% (write), which predicts about 10.5 mW for a lane
  and 69.9 mW for the unit, as estimates on the macro's typical Liberty
  (sram_duty_1).

Spare cells
-----------

Both levels carry spare groups in their base layers, so that a change of
function after the base layers are frozen can be made in metal only. The
flow places them after the first global placement, on a regular grid, and
fixes them before detailed placement, so that every build has them at the
same places (``flow/spares.tcl``; the mix of each kind is in
``flow/spare_groups.txt``, the sites in each level's ``spare_sites.tcl``).
Each group is a block of about 4.4 by 1.1 um in two to four rows. Its inputs
are tied low through TIELOx1 cells of the group, one for every 16 input
pins, and its outputs are left open. Spares, their tie cells and tie nets
are dont_touch, so that repair, sizing and hold fixing never use them; the
spare flops are freed only while the chains are stitched and the clock tree
is built, and held again before timing repair.

=========  =========================================  ==============================
kind       cells of a group                           sites
=========  =========================================  ==============================
lane       35 spares and 5 ties: 3 INVx1, 2 INVx2,    nine, a three by three grid
           2 BUFx2, 2 BUFx4, 3 NAND2x1, 3 NOR2x1,     over the lane's core
           2 AND2x2, 2 OR2x2, 2 XOR2x1, 2 XNOR2x1,
           2 AOI21x1, 2 OAI21x1, 2 AOI22x1,
           2 OAI22x1, 2 AO22x1, 2 SDFHx1
top        17 spares and 3 ties: one of each gate     nine, a three by three grid
           above, and 2 SDFHx1                        over the top region
axi        7 spares and 1 tie: INVx1, NAND2x1,        one at the centre of the AXI
           AOI21x1 and 4 SDFHx1 on ``axi_clk``        slave's registers
channel    15 spares and 3 ties: the top group's      two in each channel between
           gates, no flop                             lanes 0 and 1 and lanes 2 and 3
strip      6 spares and 1 tie: INVx2, BUFx2, BUFx4,   one in each edge strip, and up
           NAND2x1, NOR2x1, AO22x1                    to sixteen over and under the
                                                      lanes
=========  =========================================  ==============================

All spares are RVT (``_R``) cells, the library's middle flavour: the flow
builds both levels RVT first, so a spare has about the delay of the cells
it stands in for, and leaks less than the LVT and SLVT cells that repair
puts on the critical paths. A late change in the control logic of the top
(the AXI4-Lite slave, issue, wakeup and credit) or in a lane's write and
result logic reaches a few loads near the group, which x1 and x2 drives
serve at the least area and input load; BUFx4 and INVx2 drive a longer net
or a fanout of several. The flow's dont-use list names the library's sub-x1
cells (``*xp*``, ``*x1p*``), every step that sizes or adds cells applies it,
and no routed level holds a listed cell (sub_x1_2). The delay cells HB2xp67,
HB3xp67 and HB4xp67 are left off the list for hold padding. At FF they give
26, 35 and 44 ps against 20, 18 and 26 ps for the BUFx2, BUFx3 and BUFx4 of
the same areas (the mean of rise and fall in the Liberty, at 20 ps input
slew and 0.72 fF), so the lane's hold padding takes 1,565 cells in place of
2,513 and its cells as placed fall from 22,325 to 21,236, with setup and
hold at sign-off +22.4 and +6.0 ps against +26.3 and +6.1 ps
(route_lane_margin_10, route_lane_margin_11). HB1xp67 stays listed, since
it gives less delay than a BUFx2. The spares keep to the list, so x1 is their smallest
drive; AND2 and OR2 start at x2 in the library. ASAP7 has no 2:1 mux cell: an AO22x1 with one of
the group's inverters on the select forms one. The spare flop is SDFHx1,
the scan flop that the design's own flops use; like every scan flop of the
library it has no asynchronous reset, as none of the design's flops has.

Two neighbouring lane groups hold 66 gates and 4 flops, and two neighbouring
top groups 30 gates and 4 flops, enough for a change of about 30 gates and 4
registers. The channel and strip groups hold gates only. The top's clock tree
serves the top region alone, and spare flops in the channels drew it out
across them, which clocked the transpose-buffer SRAMs one level later and
took the top's hold buffers over their limit (route_unit_16); the strips are
three to four rows high, or a column 0.81 um wide at the die's west and east
edges, and hold the outer lanes' port buffers and ties. A strip group over or
under a lane is kept only where the design has cells that no other group
reaches. Every placed standard cell lies within 25 um of a group, which
``scripts/spares.py coverage`` measures on each routed DEF.

Each spare flop has its D pin tied low and its SE pin on ``scan_en``. It
joins the scan chain stitched by location. The tree builder hangs its clock
pin on a leaf of its level's clock tree, and the flow then moves it to the
nearest leaf buffer of that clock where its own lies more than 2 um further,
before timing repair, so that using it needs no new clock wire. ``scripts/spares.py integrity`` checks every spare
of a routed DEF: inputs on a tie net of the group, open outputs, no other
cell on a tie net, and for each flop SE on ``scan_en``, the clock pin on a
buffer of the tree that leads back to a clock port and lies within 2 um of
the nearest leaf buffer of that clock, SI driven and QN with a load, so that
it lies on a chain. A spare that an ECO took is named in the ECO stage's
report, and the check then holds it only to its place, its scan and clock
connections and a use of at least one input (``--used``).

The AXI slave's registers are the top's only ``axi_clk`` registers, so one
group sits at their centre with four spare flops on ``axi_clk``, on that
tree's nearest leaf and on the ``axi_clk`` chain. A change of MODE or another
AXI register then needs no crossing to ``clk``, which release 1.3's SERIAL
bit had to make (SERIAL mode bit). Every other spare flop hangs on ``clk``.
``scripts/spares.py coverage`` also checks that every ``axi_clk`` flop lies
within 25 um of a spare flop of its own clock, and lists the flops of other
clocks that lie beyond that reach without failing on them. Nine ``clk``
registers of the top lay 45 to 96 um from the nearest spare flop in one
intermediate build, beside lane pins in a channel and a strip (spares_2); in
route_unit_23 every ``clk`` flop of the top lies within 18.7 um of one. The
spare tables give each flop's clock.

Floorplan and sizes
-------------------

The unit is a strip about five to one between the register file above and
the load-store unit below. From west to east it holds lane 0, lane 1, the top
region, lane 2 and lane 3, with channels of at most 10 um between them and
2 um strips of top area at every die edge. Lanes 2 and 3 are placed R0 and
lanes 0 and 1 MY, so a lane's centre-facing (west) edge always faces the top.
Partitions start at 54% utilization, counting their macros. The outline is
derived from the synthesized areas in the integration notes (Outline).

In each lane both SRAMs lie along the north edge with their pins (M4, on the
macro's west side) facing the logic, in R0 or MY only. The window register
bank lies along the west edge, with the crossbar and result buffers between.
The top region holds the transpose-buffer banks along its north half, the
window and source registers towards the lanes, and the sequencer, AXI slave
and counters along its south half beside their pins.

Partitions route signals on M1 to M5, the top on M1 to M7, and M8 and M9
carry power. M6 runs east-west and M7 north-south, so the window to lanes 0
and 3 crosses lanes 1 and 2 on M6.

Static drop is held to 3% per rail, shared as 1% in each lane and 2% at the
top, with 1.5 mW per SRAM. Each lane's drop run is fed only where the top's via
stacks land on its M5 straps, so the strap between two landings counts in the
lane's share. The top's run is fed at bump positions on M9 and carries each
lane as a macro with that lane's measured workload power, drawn at the
landings, so that its current is the whole unit's.

The bump map over the unit, for the top's drop run, is two rows at one
quarter and three quarters of the die's height, with bumps 25 um apart along
each row and centred on the die. VDD and VSS alternate along a row, and the
second row starts with the other net. Each rail thus has a bump every 50 um in
each row, 16 in all on a 422.7 um die. A bump's pad is 16 um square and joins
the M9 straps of its net that lie under it. The drop runs take each strap
under a pad as fed at points 2 um apart along the pad.

Wide-pitch outline. A second product, ``vperm_wide``, places the same lane
netlist at a lane pitch of 109.3 um in a lower strip. The lane is hardened
again as ``vperm_wide_lane``, with its width set by the pitch less one
channel and its rows chosen to keep the lane's core area at 54%, and the top
region is widened so that the unit keeps its area. Strips, channels, layers,
lane orientations and the supply grid are as above, and the bump rows are
laid over the wider die by the same rule.

===================  =====================  =====================
figure               ``vperm``              ``vperm_wide``
===================  =====================  =====================
lane outline         77.706 x 79.38 um      99.306 x 62.1 um
lane core            1,399 sites, 286 rows  1,799 sites, 222 rows
lane pitch           87.648 um              109.248 um
top region           68 um                  92 um
unit die             422.696 x 83.412 um    533.096 x 66.132 um
unit area            35,258 um2             35,254 um2
===================  =====================  =====================

The wide lane's inner edge is 62.1 um high, and with 2 um kept clear at each
corner it holds 604 pins on M4 at two tracks apart, fewer than the 633 that
the lane has on that edge. The groups that the south half of the top region
serves (``seq_*``, ``stat_*``, ``rst_n``, ``test_mode``, ``scan_en``,
``lane_index``, ``scan_in`` and ``scan_out``, 129 pins) are therefore placed
on the lane's south edge on M5, within 25 um of the inner corner, with
``rst_n`` nearest it. The top reaches them on M6 over the lane, since the
2 um south strip cannot carry them. The window, source and inner spill pins
stay on the inner edge, the register-file pins on the north edge below the
unit's own, and the outer spill pins on the outer edge.

At this pitch the top's reset crosses up to 264 um to the far end of lane 3,
and still reaches the lanes within the lane's 650 ps after their mean clock
arrival, so the wide lane takes every budget of the lane, from the same
constraints. The figures of this product are given in
the integration notes (Wide-pitch outline).

Clocking
--------

``clk`` is 909 ps. ``axi_clk`` is 1818 ps, ``clk`` divided by two outside the
unit and delivered edge-aligned on its own pin, so every path between the two
is timed and nothing needs a synchronizer. The lanes see only ``clk``. In the
1.0 GHz grade the same layout runs ``clk`` at 1.0 ns and ``axi_clk`` at
2.0 ns, with every port delay unchanged. Scan shift runs at 10 ns on both
pins in both grades.

The top clock is a scripted H-tree on M6 and M7. The root buffer sits in the
top region above the ``clk`` pin. Two branch buffers sit at the centres of the
lane 0/1 and lane 2/3 channels, each feeding two equal M6 arms to the
south-edge ``clk`` pins of its lanes, and a fifth branch feeds the top's own
tree. The top's ``clk`` sinks are balanced to the lanes' sinks as seen from
the ``clk`` pin (arm plus the lane's own insertion) at SS and FF. The window
registers launch into the lanes, and their hold binds at FF, where the top's
branches, mostly cells, run ahead of the lanes' arms, mostly wire. Their
clock gates therefore hang on a branch of their own, ``clk_branch_window``,
which is padded to the lanes' sinks at FF, while the fifth branch and the
other gates' branch are padded at SS. The
``axi_clk`` tree starts at its own pin and is padded so that its sinks arrive
within 30 ps of the top's ``clk`` sinks at both corners. Tap arrival spread is
at most 10 ps with extracted parasitics, insertion from a pin to any sink at
most 595 ps, and skew across the unit at most 100 ps, for both clocks.

SRAM clocks. An SRAM input needs 50 ps of hold at every corner, and its
data comes from registers a few gates away, so each SRAM is clocked ahead of
the registers that feed it. Among the ancestors of its nearest leaf the tree
stage takes the net on which the SRAM's clock lands nearest to
``SRAM_CLOCK_LEAD`` (40 ps) before the mean late arrival at SS of the
registers in the fan-in of its data pins, and hangs the SRAM's two clock
gates there. The top's tree has one level above its leaves, so the four
transpose banks hang on an H-tree branch of their own,
``clk_branch_banks``, which the balance pads to the same target. The paths
into the SRAM's pins lose those 40 ps of setup, and its read data gains them
(hold_buffers_1).

Budgets across the boundaries
-----------------------------

===================  ================================  ==============================
path                 launch and capture                plan
===================  ================================  ==============================
window               top window register to lane       no logic, one register copy
                     window register                   for each side
window command       sequencer window register to      no logic
                     lane command register
source slice         lane source register to top       no logic
                     source register
lane 1 to 2 spill    lane 1 register to lane 2         opposite halves of the
                     register, across the top          H-tree; hold delay added at
                                                       the top
read loop            lane grant register to lane       one cycle, inside the lane
                     request register
commit report        lane commit register to top       no logic
                     report register
wakeup               top wakeup register to pin        registered output
===================  ================================  ==============================

Performance
-----------

With every read granted and a write slot offered every cycle, back-to-back
micro-ops other than gather take 16 cycles each and gathers 64, once the
pipeline is full. The workload prints ``FIGURE short_uop_cycles`` and
``FIGURE gather_uop_cycles``, each the mean cycles per micro-op over at least
128 back-to-back micro-ops, which must not exceed 16.5 and 64.5.
