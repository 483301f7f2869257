Agassiz-VPERM interface
=======================

This is what is seen at the ports and registers of the unit ``vperm`` and of
its lane partition ``vperm_lane``. Cycle numbers count ``clk`` cycles. "In
cycle ``c``" means the value that a register samples at the rising edge that
ends cycle ``c``. Every output of both levels is driven from a register.

Unit ports
----------

Lane ``l``'s slice of a north bus is bits [64l+63:64l] (data), [8l+7:8l]
(addresses and byte enables) or [l] (single bits).

Outputs are defined once ``rst_n`` has been low for two ``clk`` cycles and
``axi_rst_n`` for two ``axi_clk`` cycles. Before that the unit may drive any
value, since its registers start in any state.

==================  ===  =====  ======================================================
port                dir  width  meaning
==================  ===  =====  ======================================================
clk                 in   1      core clock, 909 ps (1.0 ns in the 1.0 GHz grade)
axi_clk             in   1      ``clk`` divided by two, edge-aligned, 1818 ps
                                (2.0 ns)
rst_n               in   1      core reset, active low, synchronous to ``clk``
axi_rst_n           in   1      AXI reset, active low, synchronous to ``axi_clk``
uop_valid           in   1      micro-op offered
uop_ready           out  1      micro-op taken when ``uop_valid`` is also high
uop_data            in   64     micro-op (specification, Micro-ops)
wakeup_valid        out  1      one micro-op's result is complete three cycles later
wakeup_tag          out  8      that micro-op's tag
rf_rd_req           out  4      read request, one per lane
rf_rd_addr          out  32     register address (register [7:3], beat [2:0])
rf_rd_gnt           in   4      request of the previous cycle granted
rf_rd_data          in   256    data of the read granted two cycles earlier
rf_wr_slot          in   4      write port offered six cycles later
rf_wr_en            out  4      write in this cycle
rf_wr_addr          out  32     register address
rf_wr_data          out  256    write data
rf_wr_be            out  32     byte enables
s_axi_awvalid       in   1      AXI4-Lite write address
s_axi_awready       out  1
s_axi_awaddr        in   12
s_axi_wvalid        in   1      AXI4-Lite write data
s_axi_wready        out  1
s_axi_wdata         in   32
s_axi_wstrb         in   4
s_axi_bvalid        out  1      AXI4-Lite write response
s_axi_bready        in   1
s_axi_bresp         out  2
s_axi_arvalid       in   1      AXI4-Lite read address
s_axi_arready       out  1
s_axi_araddr        in   12
s_axi_rvalid        out  1      AXI4-Lite read data
s_axi_rready        in   1
s_axi_rdata         out  32
s_axi_rresp         out  2
scan_en             in   1      scan shift enable, clock gates' test enable
test_mode           in   1      test mode, blocks SRAM enables
scan_in             in   76     scan chain inputs
scan_out            out  76     scan chain outputs
==================  ===  =====  ======================================================

Scan chains 0 to 63 are lane ``l``'s chains ``16l`` to ``16l+15``, chains 64
to 74 are the top's chains on ``clk`` and chain 75 is the top's chain on
``axi_clk``.

Micro-op issue
~~~~~~~~~~~~~~

A micro-op is taken in a cycle in which ``uop_valid`` and ``uop_ready`` are
both high, and ``uop_data`` is read at the edge at which it is taken. Before
that edge ``uop_data`` may change and ``uop_valid`` may fall, or the issuer
may hold both for any number of cycles. ``uop_ready`` is a register, high
when a context is free and the wakeup queue has room. A context is free from
cycle ``r`` of the last cycle of its window phase (specification, Stage
table, pad cycles included), and ``uop_ready`` is already high in that cycle
when the wakeup queue has room. The unit checks no dependence between
micro-ops (specification, Register file rules). Every register that a
micro-op reads must stay unchanged from its acceptance up to the cycle of its
``wakeup_valid``, and may be written from that cycle on.

SERIAL
~~~~~~

In release 1.3, MODE bit 2 (SERIAL) makes the unit take one micro-op at a
time. While it is in effect, ``uop_ready`` is low in the cycle after an
acceptance and in the cycle after any cycle in which STATUS[1] is high, on
top of the rules above. A micro-op is then never taken while another one is
taken and not yet woken, and the next one can be taken at the earliest in
cycle ``v+2``, where ``v`` is the cycle of the last one's ``wakeup_valid``.
SERIAL is kept on ``clk``. It takes a written value one ``clk`` cycle after
the ``axi_clk`` edge at which the write is performed, and ``uop_ready``, a
register, follows it one cycle later again. In the table the write is
performed at the edge that ends cycle ``w``, whatever the order in which its
address and data were taken, and whether or not ``s_axi_bready`` is high.

==========================================  ==============================================
case                                        outcome
==========================================  ==============================================
write of MODE                               SERIAL takes the new value at the edge ending
                                            ``w+1``. A micro-op taken in cycle ``w+2`` or
                                            earlier is taken under the old value, one taken
                                            in ``w+3`` or later under the new one. A read of
                                            MODE taken at the edge ending ``w`` returns the
                                            old value, one taken later the new one
write that changes OOB_KEEP or TAIL_KEEP    micro-ops taken in ``w+1`` and ``w+2`` carry the
and SERIAL                                  new OOB_KEEP and TAIL_KEEP under the old SERIAL
setting write with an acceptance in ``w``   micro-ops taken in ``w``, ``w+1`` and ``w+2`` may
                                            all be in flight. From ``w+3`` on, none is taken
                                            while STATUS[1] is high
clearing write with a micro-op in flight    ``uop_ready`` may rise in ``w+3``, and micro-ops
or taken in ``w``                           are taken as without SERIAL from then on
SLVERR write with bit 2 set                 SERIAL keeps its value
write while the core is in reset            takes effect as above
``rst_n`` low, SERIAL set                   SERIAL keeps its value. Work in flight is
                                            discarded, so STATUS[1] falls. With ``rst_n``
                                            first sampled high at the edge ending ``d``,
                                            ``uop_ready`` is high from ``d+2``, and the
                                            micro-op taken then holds the next back as above
``axi_rst_n`` low, SERIAL set               SERIAL clears at the ``clk`` edge after the
                                            ``axi_clk`` edge ``a`` at which ``axi_rst_n`` is
                                            first sampled low, as after a clearing write
                                            performed at ``a``. OOB_KEEP and TAIL_KEEP clear
                                            at the next ``axi_clk`` edge. Micro-ops in flight
                                            are unaffected
write of MODE performed at ``a``            OOB_KEEP and TAIL_KEEP take it at ``a`` and clear
                                            at the next ``axi_clk`` edge. SERIAL does not
                                            take it, since its response is dropped
==========================================  ==============================================

The release 1.2 layout of the top has no SERIAL: MODE bit 2 reads 0 there
and writing it has no effect.

Register file read port
~~~~~~~~~~~~~~~~~~~~~~~

=====  ====================================================================
cycle  event
=====  ====================================================================
c      ``rf_rd_req[l]`` high with ``rf_rd_addr``
c+1    ``rf_rd_gnt[l]`` high: granted. Low: refused, and nothing returns
c+3    ``rf_rd_data`` holds the granted read's data
=====  ====================================================================

A lane may request every cycle. A refused address is requested again in
``c+3``, and no other request goes ahead of it. Until the lane sees the
first grant of that staging word, it also requests the address again in
every cycle ``n`` that has no such retry and no pending read of the lane,
repeating the request of ``n-2`` if that was a retry or a repeat, or else
that of ``n-1`` if that was one (specification, Prefetch). A word's first
request is not repeated. An address is therefore requested again before the
answer to its earlier request is seen, and a lane requests in every cycle
from the retry in ``c+3`` until it sees the word's first grant: under turns
of any period and any phase, every refused address is granted in the end. Of two or more
grants of one word, the lane stages the data of the first it sees and drops
the data of the others. Requests of the word made after its first grant and
before the lane sees it are not retried when refused. The order of the reads of one
micro-op is free, and the register file may refuse any request, for any
number of cycles. ``rf_rd_gnt`` is ignored in a cycle after one without a
request. A read requested in cycle ``c`` returns the
register contents after every write performed before cycle ``c``.

Register file write port
~~~~~~~~~~~~~~~~~~~~~~~~

=====  ====================================================================
cycle  event
=====  ====================================================================
s      ``rf_wr_slot[l]`` high: the port is offered in ``s+6``
s+6    ``rf_wr_en[l]`` high with address, data and byte enables, if the lane
       committed the slot; low if the slot went unused
=====  ====================================================================

A lane never writes in a cycle that was not offered. A slot is unused only
when the lane has no announced beat waiting for one (specification,
Write-back and wakeup). Each lane writes the eight beats of each micro-op in
beat order, and micro-ops in acceptance order. A byte whose enable is clear
keeps its value, and a write with all enables clear changes nothing. Such a
byte is driven as zero on ``rf_wr_data``. While ``rf_wr_en`` is low,
``rf_wr_addr``, ``rf_wr_data`` and ``rf_wr_be`` hold the values of the lane's
last write, and before the lane's first write after power-up they hold their
value. The exception is the eight cycles after a cycle with ``rst_n`` low, in
which a write cut by the reset may have loaded them.

Wakeup
~~~~~~

``wakeup_valid`` is high for one cycle for each micro-op, in acceptance
order, with its tag on ``wakeup_tag``. Across the four lanes, the last write
of that micro-op's last beat (beat 7) falls exactly three cycles after
``wakeup_valid``, and no lane writes that micro-op after it.

AXI4-Lite
~~~~~~~~~

The slave handles one write and one read at a time, independently. It takes
the write address and the write data in either order or together, holds
each until the other has come, and performs the write at the edge at which
the second is taken. It answers on the B channel in the next ``axi_clk``
cycle. It takes a read address and answers on the R channel in the next
cycle. A response is held until it is taken. The ready signals are high
whenever the slave holds no request or response of their kind, and a new
request of a kind is taken at the earliest at the ``axi_clk`` edge after the
one at which its response is taken. Every register is 32 bits wide and
written whole, so a write with any strobe clear is answered SLVERR. The whole
12-bit address is decoded.

A read taken at the edge at which a write of the same register is performed
returns the old value. A micro-op taken at the edge at which a write of MODE
is performed, or earlier, uses the old OOB_KEEP and TAIL_KEEP, and one taken
later uses the new ones. SERIAL follows two ``clk`` cycles later (SERIAL).

Registers
---------

=======  ========  ======  ==================================================
address  name      access  contents
=======  ========  ======  ==================================================
0x000    MODE      RW      [0] OOB_KEEP, [1] TAIL_KEEP, [2] SERIAL (release
                           1.3), others read 0; zero after ``axi_rst_n``
0x004    STATUS    RO      [0] core in reset, [1] a micro-op taken and not yet
                           woken, cleared at the edge after the one at which
                           ``rst_n`` is sampled low
0x010    UOPS      RO      micro-ops taken
0x014    WAKEUPS   RO      wakeups raised
0x018    WINDOWS   RO      window-phase cycles, null windows and pad cycles
                           included, stalls excluded
0x01C    STALLS    RO      cycles in which a window phase waited for write
                           credit
0x020    REFUSED   RO      read requests refused, summed over the four lanes
=======  ========  ======  ==================================================

Counters are 32 bits, wrap, and are cleared by the core reset. A read taken at
the ``axi_clk`` edge ``E`` returns every event counted at a ``clk`` edge before
``E``, and none counted at ``E`` or later. UOPS counts an acceptance at the
edge at which the micro-op is taken, WAKEUPS a wakeup at the edge that ends
its ``wakeup_valid`` cycle, and REFUSED a refusal at the edge that ends
``c+3`` for a request of cycle ``c``, every request of a word asked for
again included. The edge at which WINDOWS and STALLS
count is free. STATUS is sampled at ``E`` in the same way.

Responses: OKAY, except SLVERR for a write to any address but MODE, a write
with any strobe clear, a read of an address not in the table, and a read of a
counter while STATUS[0] is 1. A
SLVERR read returns zero, and a SLVERR write changes nothing.

Resets
~~~~~~

Once the outputs are defined, a core reset of one cycle or more acts as the
table says.

=========================  ==========================================================
case                       outcome
=========================  ==========================================================
``rst_n`` low at edge      ``uop_ready``, ``wakeup_valid``, ``rf_rd_req`` and
ending cycle ``c``         ``rf_wr_en`` low from ``c+1``, and a slot offered in
                           ``c`` is not committed. A micro-op taken at that edge
                           is discarded, with all work in flight, and no wakeup is
                           raised for it. The writes still due from ``c+1`` on are
                           dropped, also those of a micro-op whose
                           ``wakeup_valid`` came in ``c-2``, ``c-1`` or ``c``
core in reset              ``uop_ready``, ``rf_rd_req``, ``rf_wr_en`` and
                           ``wakeup_valid`` low; offered slots and returned reads
                           ignored; counter reads get SLVERR; MODE reads and writes
                           work
``rst_n`` first high at    ``uop_ready`` high from the second cycle after that edge;
edge ending cycle ``d``    a micro-op offered in ``d+1`` is taken in ``d+2``
``axi_rst_n`` low          AXI ready and response valid signals low from the next
                           ``axi_clk`` cycle; a held address or data and pending
                           responses dropped; MODE cleared; micro-ops and counters
                           unaffected
``axi_rst_n`` first high   ready signals high from the second ``axi_clk`` cycle after
                           that edge
=========================  ==========================================================

Lane partition ports
--------------------

The lane is timed by the top's schedule, so its ports carry commands rather
than handshakes. All are on ``clk``. The ``rf_`` ports are the unit's north
ports, one lane wide.

=========================  ===  =====  =================================================
port                       dir  width  meaning
=========================  ===  =====  =================================================
clk                        in   1      lane clock, south edge
rst_n                      in   1      the unit's core reset pin
scan_en, test_mode         in   1      as at the unit
scan_in, scan_out          in   16     scan chains (out: output)
lane_index                 in   2      the lane's number, tied at the top
rf_rd_*, rf_wr_*           --   --     the lane's register-file ports
seq_pf_valid               in   1      prefetch command
seq_pf_slot                in   3      staging slot
seq_pf_reg                 in   5      register to read
seq_pf_full                in   1      1: beats 0 to 7, 0: beat 0 only
seq_stg_valid              in   1      staging read command
seq_stg_kind               in   2      0 source, 1 index, 2 mask
seq_stg_word               in   6      staging word {slot, beat}
seq_stg_ew                 in   2      element width (mask)
seq_stg_buf                in   1      index or mask register to load
seq_beat_valid             in   1      beat announcement
seq_beat_addr              in   8      destination register and beat
seq_beat_last              in   1      the micro-op's last beat
win_cmd_valid              in   1      window command, two cycles ahead of its data
win_cmd_op                 in   3      micro-op code
win_cmd_ew                 in   2      element width
win_cmd_mode               in   2      mode bits of the micro-op
win_cmd_variant            in   1      zip and unzip variant
win_cmd_null               in   1      null window: no row
win_cmd_operand            in   1      0: A (vs2), 1: B (vs1)
win_cmd_row                in   3      source row
win_cmd_target             in   3      result beat served
win_cmd_first              in   1      the beat's first window
win_cmd_last               in   1      the beat's last window
win_cmd_offset             in   11     slide offset in bytes, ``n*ewb``
win_cmd_buf                in   1      index or mask register to use
win_cmd_base               in   9      ``base(row)`` (compress), ``base(target)``
                                       (expand)
win_cmd_total              in   9      ``K``
win_data                   in   256    the window, two cycles after its command
src_valid                  out  1      source slice
src_data                   out  64
stat_staged_valid          out  1      a staging word was written
stat_staged_word           out  6
stat_mask_valid            out  1      mask counts of the lane's slice
stat_mask_count            out  48     eight 6-bit counts, row ``j`` in [6j+5:6j]
stat_commit                out  1      a slot was committed
stat_commit_last           out  1      to a micro-op's last beat
stat_written               out  1      a beat was written
stat_refused               out  1      a read request was refused
spill_inner_tx_valid       out  1      mask slice towards the top
spill_inner_tx_lane        out  2      its lane of origin
spill_inner_tx_mask        out  64
spill_inner_rx_*           in   --     the same, from the inner neighbour
spill_outer_tx_*           out  --     the same, away from the top
spill_outer_rx_*           in   --     the same, from the outer neighbour
=========================  ===  =====  =================================================

Lane timing
~~~~~~~~~~~

==========================  =======================================================
command at the pins in x    effect
==========================  =======================================================
seq_pf                      first read request no earlier than ``x+3``
read data at the pins in y  written to staging at the end of ``y+1``;
                            ``stat_staged`` in ``y+2``
seq_stg source              ``src_data`` in ``x+3``
seq_stg index               index register loaded at the end of ``x+2``, usable by a
                            window command at the pins in ``x+2`` or later
seq_stg mask                ``stat_mask`` in ``x+4``; own slice on both spill links in
                            ``x+3``; whole mask in every lane by the end of ``x+5``,
                            usable by a window command at the pins in ``x+6`` or later
win_cmd                     ``win_data`` expected in ``x+2``; crossbar output in
                            ``x+4``; buffer complete in ``x+5`` (last window)
seq_beat                    may take a slot offered in ``x+2`` or later
rf_wr_slot in s             ``stat_commit`` in ``s+1``; write in ``s+6``;
                            ``stat_written`` in ``s+7``
rf_rd_gnt low in c+1        ``stat_refused`` in ``c+2``
==========================  =======================================================

The lane holds no command queue. The top sends at most one ``seq_stg`` command
a cycle, mask commands at least three cycles apart (each spill link has one
transmit register), and never more announced beats than the lane's 64 queue
entries. A lane files a received mask slice in the mask register named by the
latest mask command. The outer links of lanes 0 and 3 pass on what they
receive like the others, and those two outputs are left open at the top.
