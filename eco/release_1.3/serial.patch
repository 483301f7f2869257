--- a/rtl/vperm.sv
+++ b/rtl/vperm.sv
@@ -80,6 +80,8 @@
   logic                               tag_empty;
   logic                               in_flight;
   logic [MODE_BITS-1:0]               mode;
+  logic                               serial;
+  logic                               status_busy;
 
   vperm_issue u_issue (
     .clk             (clk),
@@ -89,6 +91,8 @@
     .uop_ready       (uop_ready),
     .uop_data        (uop_data),
     .mode            (mode),
+    .serial          (serial),
+    .busy            (status_busy),
     .accept          (accept),
     .accept_context  (accept_context),
     .context_busy    (context_busy),
@@ -352,11 +356,10 @@
 
   // STATUS
   // The tag leaves its queue when the wakeup register loads, so the micro-op counts as in flight until the wakeup cycle ends.
-  logic status_busy;
-
   assign status_busy = in_flight | wakeup_valid;
 
   vperm_axi u_axi (
+    .clk           (clk),
     .axi_clk       (axi_clk),
     .axi_rst_n     (axi_rst_n),
     .s_axi_awvalid (s_axi_awvalid),
@@ -383,7 +386,8 @@
     .windows       (count_windows),
     .stalls        (count_stalls),
     .refused       (count_refused),
-    .mode          (mode)
+    .mode          (mode),
+    .serial        (serial)
   );
 
   // LANES
@@ -672,7 +676,9 @@
   );
 
   // CHECKS
-  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) lane_src_valid == {LANES{capture_valid}})
+  // The lanes clear their slices on the pin and the top its commands on rst_q, so the check waits a
+  // cycle after either was low.
+  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) $past(rst_q) && $past(rst_n) |-> lane_src_valid == {LANES{capture_valid}})
     else $error("source slices out of step with the source commands");
 
 endmodule
--- a/rtl/vperm_axi.sv
+++ b/rtl/vperm_axi.sv
@@ -2,6 +2,7 @@
 module vperm_axi
   import vperm_pkg::*;
 (
+  input  logic                 clk,
   input  logic                 axi_clk,
   input  logic                 axi_rst_n,
 
@@ -32,7 +33,8 @@
   input  logic [31:0]          windows,
   input  logic [31:0]          stalls,
   input  logic [31:0]          refused,
-  output logic [MODE_BITS-1:0] mode
+  output logic [MODE_BITS-1:0] mode,
+  output logic                 serial
 );
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -122,6 +124,27 @@
     end
   end
 
+  // SERIAL
+  // MODE bit 2 is kept on clk. Its write data is taken at every clk edge of a data take, and only
+  // the take at the axi_clk edge is timed (a multicycle path from axi_clk), so the bit loads only
+  // while an OKAY write response is held, when no data can be taken. Bit 1 of the response tells
+  // SLVERR from OKAY.
+  logic serial_data;
+
+  always_ff @(posedge clk) begin
+    if (data_take) begin
+      serial_data <= s_axi_wdata[MODE_BITS];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!axi_rst_q) begin
+      serial <= 1'b0;
+    end else if (s_axi_bvalid && !s_axi_bresp[1]) begin
+      serial <= serial_data;
+    end
+  end
+
   // READ CHANNEL
   logic        read_take;
   logic        read_busy;
@@ -135,7 +158,7 @@
     read_data = '0;
     read_resp = OKAY;
     case (s_axi_araddr)
-      ADDR_MODE: read_data = 32'(mode);
+      ADDR_MODE: read_data = 32'({serial, mode});
       ADDR_STATUS: read_data = {30'd0, in_flight, core_reset};
       ADDR_UOPS: read_data = uops;
       ADDR_WAKEUPS: read_data = wakeups;
@@ -171,5 +194,7 @@
     else $error("second write address taken");
   assert property (@(posedge axi_clk) disable iff (!axi_rst_q || !axi_rst_n) s_axi_rvalid |-> !s_axi_arready)
     else $error("read taken while a response is pending");
+  assert property (@(posedge clk) disable iff (!axi_rst_q || !axi_rst_n) s_axi_bvalid |-> !data_take)
+    else $error("write data taken while a response is held");
 
 endmodule
--- a/rtl/vperm_issue.sv
+++ b/rtl/vperm_issue.sv
@@ -11,6 +11,8 @@
   output logic                             uop_ready,
   input  logic [63:0]                      uop_data,
   input  logic [MODE_BITS-1:0]             mode,
+  input  logic                             serial,
+  input  logic                             busy,
 
   // CONTEXTS
   output logic                             accept,
@@ -116,8 +118,14 @@
   assign context_free = !context_busy[allocate_next];
   assign tag_room = (tag_count + (TAG_BITS+1)'(accept)) < (TAG_BITS+1)'(TAG_DEPTH);
 
+  // With SERIAL set, ready stays low after a cycle with an acceptance or with STATUS[1] high (busy),
+  // so that a micro-op is taken only once the last one's wakeup cycle has passed.
+  logic serial_hold;
+
+  assign serial_hold = serial & (accept | busy);
+
   always_ff @(posedge clk) begin
-    uop_ready <= rst_n & rst_q & context_free & tag_room;
+    uop_ready <= rst_n & rst_q & context_free & tag_room & !serial_hold;
   end
 
   // CHECKS
@@ -129,5 +137,7 @@
     else $error("tag popped from an empty queue");
   assert property (@(posedge clk) disable iff (!rst_q || !rst_n) release_valid |-> context_busy[release_context])
     else $error("release of a free context");
+  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) $past(serial) && accept |-> !$past(accept) && !$past(busy))
+    else $error("micro-op accepted while another is in flight with SERIAL set");
 
 endmodule
--- a/tb/vperm_model.sv
+++ b/tb/vperm_model.sv
@@ -52,6 +52,14 @@
     return word;
   endfunction
 
+  // MODE REGISTER
+  // SERIAL sits above the mode bits that each micro-op takes with it.
+  localparam int MODE_SERIAL = MODE_BITS;
+
+  function automatic bit [31:0] mode_read(bit [MODE_BITS-1:0] mode, bit serial);
+    return 32'({serial, mode});
+  endfunction
+
   // REGISTER READS
   // Beats of vs1 read by the micro-op: 8, 1 (mask) or none.
   function automatic int vs1_beats(bit [63:0] word);
--- a/tb/vperm_stimulus.sv
+++ b/tb/vperm_stimulus.sv
@@ -126,6 +126,22 @@
                5'(first_source + $urandom % sources), 1'($urandom), random_amount(ew));
   endfunction
 
+  // Sources r0 to r7 or the previous destination. Indices r8 to r11, masks r12 to r15.
+  function automatic bit [63:0] chained_uop(bit [2:0] op, bit [4:0] previous);
+    /* verilator no_inline_task */
+    bit [1:0] ew;
+    bit [4:0] vs1;
+    bit [4:0] vs2;
+    ew = 2'($urandom);
+    vs2 = ($urandom % 2) ? previous : 5'($urandom % 8);
+    case (op)
+      OP_GATHER:              vs1 = 5'(8 + $urandom % 4);
+      OP_COMPRESS, OP_EXPAND: vs1 = 5'(12 + $urandom % 4);
+      default:                vs1 = ($urandom % 2) ? previous : 5'($urandom % 8);
+    endcase
+    return uop(op, ew, 5'(16 + $urandom % 16), vs1, vs2, 1'($urandom), random_amount(ew));
+  endfunction
+
   // mask with every element touching one of the given bytes
   function automatic vreg_t bytes_mask(bit [255:0] bytes, bit [1:0] ew);
     /* verilator no_inline_task */
@@ -247,6 +263,10 @@
     // no-op keeps everything
     compute(uop(OP_NOP, EW_32, 0, 0, 0), 2'b11, second, counting, old, result, enable);
     if (enable != 0 || result != old) failures.push_back("model: no-op");
+
+    // MODE reads
+    if (mode_read(2'b01, 1'b1) != 32'h5 || mode_read(2'b10, 1'b0) != 32'h2 || mode_read(2'b00, 1'b1) != 32'h4)
+      failures.push_back("model: MODE read");
   endfunction
 
 endpackage
--- a/tb/vperm_tb.sv
+++ b/tb/vperm_tb.sv
@@ -243,7 +243,6 @@
 
   // COUNTS
   bit [MODE_BITS-1:0] bench_mode;
-  longint mode_unsettled_until;
   longint cnt_uops;
   longint cnt_wakeups;
   longint cnt_windows;
@@ -255,6 +254,26 @@
   longint hist_refused [HIST];
   longint hist_unwoken [HIST];
 
+  // SERIAL
+  // SERIAL loads at the clk edge after the AXI edge that performs its write, so its value is
+  // kept per clk cycle, apart from the mode bits.
+  bit bench_serial;              // in the cycle that ends at the next rising edge
+  bit serial_pending;
+  bit serial_pending_value;
+  longint serial_pending_cycle;  // first cycle with the pending value
+  bit serial_hazards;            // the issuer leaves register dependences to SERIAL
+  longint reset_id;              // first micro-op taken after the last core reset
+  bit ready_known;               // uop_ready of the next cycle is predicted
+  bit ready_expected;
+  bit taken_before;              // acceptance, STATUS[1] and SERIAL in the last cycle
+  bit busy_before;
+  bit serial_before;
+
+  typedef struct packed {
+    longint written;             // cycle that ends at the edge performing the write
+    bit value;
+  } serial_write_t;
+
   // TRANSPOSE-BANK READS
   localparam int BANKS = 4;
   int bank_entry [BANKS];                      // place of each bank in the macro model's count
@@ -323,6 +342,7 @@
     longint stalls_low;
     longint cycles_since_clear;
     bit [MODE_BITS-1:0] mode;
+    bit serial;
     bit in_reset;
     bit out_of_reset;
     bit busy;
@@ -406,8 +426,11 @@
   task automatic step();
     /* verilator no_inline_task */
     bit axi_edge;
+    longint unwoken;
     axi_edge = axi_clk;
+    unwoken = tail_id - wake_id;
     rst_seen[hist_at(cycle)] = rst_n;
+    serial_update();
     if (axi_edge) begin
       axi_rst_seen[hist_at(acycle)] = axi_rst_n;
       take_snapshot();
@@ -423,6 +446,7 @@
       if (axi_edge) axi_channels();
     end
     accept();
+    serial_checks(unwoken);
     if (axi_edge) axi_master();
     outside_writes();
     reset_flush();
@@ -694,7 +718,6 @@
       discarded++;
       return;
     end
-    if (cycle <= mode_unsettled_until) fail("bench: micro-op taken while MODE is being reset");
     if (tail_id - wake_id >= longint'(TAG_DEPTH)) fail("micro-op taken with 16 wakeups outstanding");
     if (tail_id - head_id >= longint'(RING)) begin
       fail("bench: too many micro-ops in flight");
@@ -722,6 +745,58 @@
     end
   endtask
 
+  // SERIAL AND READY
+  task automatic serial_update();
+    /* verilator no_inline_task */
+    if (serial_pending && cycle >= serial_pending_cycle) begin
+      bench_serial = serial_pending_value;
+      serial_pending = 1'b0;
+    end
+  endtask
+
+  function automatic void serial_load(bit value, longint first_cycle);
+    /* verilator no_inline_task */
+    serial_pending = 1'b1;
+    serial_pending_value = value;
+    serial_pending_cycle = first_cycle;
+  endfunction
+
+  // The next micro-op takes the context of the one taken four before it, and none taken before the
+  // last core reset holds one. A context may stay taken for a few cycles after its micro-op's
+  // wakeup, as a compress pads its window phase, so it counts as free from eight cycles after.
+  function automatic bit context_known_free();
+    /* verilator no_inline_task */
+    longint owner;
+    owner = tail_id - longint'(CONTEXTS);
+    if (owner < reset_id) return 1'b1;
+    return rec_woken[ring_at(owner)] && rec_wake[ring_at(owner)] <= cycle - 8;
+  endfunction
+
+  // uop_ready is predicted from this cycle for the next. It is low after a cycle with the core
+  // reset at the pin or in its register, and with SERIAL after a cycle with an acceptance or with
+  // STATUS[1] high (unwoken, counted before this cycle's events). It is high otherwise when the
+  // next context is known to be free and the wakeup queue has room.
+  task automatic serial_checks(longint unwoken);
+    /* verilator no_inline_task */
+    bit taken;
+    bit hold;
+    taken = uop_valid === 1'b1 && uop_ready === 1'b1;
+    if (cycle >= SETTLE_CYCLES && ready_known && uop_ready !== ready_expected)
+      fail($sformatf("uop_ready %b, expected %b (SERIAL %b, %0d micro-ops unwoken)",
+                     uop_ready, ready_expected, serial_before, unwoken));
+    if (taken && serial_before && (taken_before || busy_before || unwoken > 0))
+      fail("micro-op taken with SERIAL set while another is in flight");
+
+    hold = bench_serial && (taken || unwoken > 0);
+    ready_known = 1'b1;
+    if (!rst_pin(cycle) || !rst_pin(cycle - 1) || hold) ready_expected = 1'b0;
+    else if (context_known_free() && unwoken + longint'(taken) < longint'(TAG_DEPTH)) ready_expected = 1'b1;
+    else ready_known = 1'b0;
+    taken_before = taken;
+    busy_before = unwoken > 0;
+    serial_before = bench_serial;
+  endtask
+
   // OUTSIDE WRITER
   task automatic outside_writes();
     /* verilator no_inline_task */
@@ -758,6 +833,7 @@
     if (!rst_n || in_reset) begin
       head_id = tail_id;
       wake_id = tail_id;
+      reset_id = tail_id;
       for (int l = 0; l < LANES; l++) begin
         lane_id[l] = tail_id;
         lane_beat[l] = 0;
@@ -824,7 +900,7 @@
       offering = 1'b0;
     end
     if (!offering && !issue_hold && issue_q.size() > 0 && issue_q[0].not_before <= cycle + 1 &&
-        issue_ready(issue_q[0].word))
+        (serial_hazards || issue_ready(issue_q[0].word)))
       offering = 1'b1;
     uop_valid_next = offering;
     uop_data_next = offering ? issue_q[0].word : {$urandom, $urandom};
@@ -939,6 +1015,7 @@
     snap.stalls_low = stalls_seen;
     snap.cycles_since_clear = cycle - last_clear;
     snap.mode = bench_mode;
+    snap.serial = bench_serial;
     snap.in_reset = !rst_pin(cycle - 1) && !rst_pin(cycle - 2) && !rst_pin(cycle - 3);
     snap.out_of_reset = rst_pin(cycle) && rst_pin(cycle - 1) && rst_pin(cycle - 2) &&
                         rst_pin(cycle - 3) && rst_pin(cycle - 4);
@@ -957,7 +1034,8 @@
     case (addr)
       A_MODE: begin
         if (resp != OKAY) fail($sformatf("%s: response %0d", where, resp));
-        if (data != 32'(s.mode)) fail($sformatf("%s: %08h, expected %08h", where, data, 32'(s.mode)));
+        if (data != mode_read(s.mode, s.serial))
+          fail($sformatf("%s: %08h, expected %08h", where, data, mode_read(s.mode, s.serial)));
       end
       A_STATUS: begin
         if (resp != OKAY) fail($sformatf("%s: response %0d", where, resp));
@@ -1074,6 +1152,7 @@
       if (b_expect == OKAY) begin
         mode_write = 1'b1;
         mode_write_value = aw_cur.data[MODE_BITS-1:0];
+        serial_load(aw_cur.data[MODE_SERIAL], cycle + 2);
       end
       aw_busy = 1'b0;
       aw_sent = 1'b0;
@@ -1131,13 +1210,14 @@
   endtask
 
   // AXI MASTER
-  // Runs after acceptance, so a micro-op taken at the edge of a MODE write uses the old mode.
+  // Runs after acceptance, so a micro-op taken at the edge of a MODE write uses the old mode. The
+  // mode bits clear at the AXI edge after the reset pin is first sampled low, and SERIAL at the clk
+  // edge before, so a write performed at that first edge still reaches the mode bits.
   task automatic axi_master();
     /* verilator no_inline_task */
-    if (mode_write) begin
-      bench_mode = mode_write_value;
-      mode_write = 1'b0;
-    end
+    if (!axi_rst_pin(acycle - 1)) bench_mode = '0;
+    else if (mode_write) bench_mode = mode_write_value;
+    mode_write = 1'b0;
 
     // responses still owed, and a write with only one half taken, are dropped by the AXI reset
     if (!axi_rst_n) begin
@@ -1160,8 +1240,7 @@
       r_pending = 1'b0;
       b_seen = 1'b0;
       r_seen = 1'b0;
-      bench_mode = '0;
-      if (axi_rst_pin(acycle - 1)) mode_unsettled_until = cycle + 4;
+      serial_load(1'b0, cycle + 2);
     end
 
     // next requests, the two write halves offered together or up to three cycles apart
@@ -1774,7 +1853,7 @@
     axi_write(A_STALLS, 32'h3);
     axi_write(A_REFUSED, 32'h3);
     axi_read(A_MODE, data, resp);
-    if (data != 1) fail($sformatf("MODE %08h after rejected writes, expected 1", data));
+    if (data != mode_read(2'b01, 1'b1)) fail($sformatf("MODE %08h after rejected writes, expected 5", data));
 
     // read and write of MODE at one edge return the old value
     split_writes = 1'b0;
@@ -1787,7 +1866,7 @@
     axi_idle();
     if (w_taken[8'(write_ticket)] != r_taken[8'(read_ticket)])
       fail("bench: MODE read and write not taken at one edge");
-    if (r_value[8'(read_ticket)] != 1) fail("MODE read at the edge of its write did not return the old value");
+    if (r_value[8'(read_ticket)] != mode_read(2'b01, 1'b1)) fail("MODE read at the edge of its write did not return the old value");
 
     // micro-ops taken one edge before, at, and after the edge that performs a MODE write, with
     // the address and data together or either one two AXI cycles behind
@@ -1908,6 +1987,383 @@
     $display("FIGURE gather_uop_cycles %0.3f", gather_cycles);
   endtask
 
+  // SERIAL RUNS
+  // A write of SERIAL performed at the edge that ends cycle written governs the micro-ops taken from
+  // written + 3 on. Streams start idle and, without SERIAL, hold at most four micro-ops in flight,
+  // so that each of their micro-ops is due at once or in the second cycle after the last wakeup.
+  function automatic bit serial_for(longint taken, serial_write_t writes [$], bit initial_value);
+    /* verilator no_inline_task */
+    bit value;
+    value = initial_value;
+    foreach (writes[k]) if (taken >= writes[k].written + 3) value = writes[k].value;
+    return value;
+  endfunction
+
+  function automatic void check_stream(bit [7:0] tags [$], serial_write_t writes [$], bit initial_value, string what);
+    /* verilator no_inline_task */
+    for (int k = 1; k < tags.size(); k++) begin
+      longint accepted;
+      longint woken;
+      longint due;
+      accepted = tag_accept[tags[k - 1]];
+      woken = tag_wake[tags[k - 1]];
+      due = accepted + 1;
+      while (serial_for(due, writes, initial_value) && due < woken + 2) due++;
+      if (tag_accept[tags[k]] != due)
+        fail($sformatf("%s: micro-op %0d taken in cycle %0d, expected %0d (the one before taken in %0d, woken in %0d)",
+                       what, k, tag_accept[tags[k]], due, accepted, woken));
+    end
+  endfunction
+
+  function automatic serial_write_t serial_write(longint written, bit value);
+    /* verilator no_inline_task */
+    serial_write_t item;
+    item.written = written;
+    item.value = value;
+    return item;
+  endfunction
+
+  // Independent micro-ops into r16 + k. The first, a compress at ew8, has the latency that rounds plan with.
+  function automatic bit [63:0] round_uop(int k);
+    /* verilator no_inline_task */
+    bit [1:0] ew;
+    ew = (k == 0) ? EW_8 : 2'($urandom);
+    case (k % 4)
+      0: return uop(OP_COMPRESS, ew, 5'(16 + k), 12, 5'($urandom % 8));
+      1: return uop(OP_GATHER, ew, 5'(16 + k), 5'(8 + ew), 5'($urandom % 8));
+      2: return uop(OP_SLIDEDOWN, ew, 5'(16 + k), 0, 5'($urandom % 8), 0, 8'(k + 1));
+      default: return uop(OP_ZIP, ew, 5'(16 + k), 5'($urandom % 8), 5'($urandom % 8), 1'($urandom));
+    endcase
+  endfunction
+
+  // write skews
+  function automatic int round_skew(int k);
+    /* verilator no_inline_task */
+    return (k % 3 == 0) ? 0 : (k % 3 == 1) ? 2 : -2;
+  endfunction
+
+  // indices r8 to r11, masks r12 to r15
+  task automatic serial_registers();
+    for (int r = 0; r < 32; r++) begin
+      rf[r] = (r >= 8 && r < 12) ? index_data(2'(r - 8)) : (r >= 12 && r < 16) ? mask_data() : random_bytes();
+      arch[r] = rf[r];
+    end
+    for (int i = 0; i < 256; i++) rf[12][i] = (i % 3) == 0;
+    arch[12] = rf[12];
+  endtask
+
+  task automatic round_latency(output longint latency);
+    bit [7:0] tag;
+    wait_idle();
+    tag = push(round_uop(0));
+    wait_tag(tag);
+    latency = tag_wake[tag] - tag_accept[tag];
+  endtask
+
+  // A MODE write performed at the edge that ends cycle written, and count micro-ops offered back to
+  // back from written + offset. SERIAL is first set opposite to the value written.
+  task automatic serial_round(bit [31:0] value, int offset, int skew, int count);
+    bit [7:0] tags [$];
+    serial_write_t writes [$];
+    bit old_serial;
+    bit [MODE_BITS-1:0] old_bits;
+    int lag;
+    int lead;
+    int write_ticket;
+    int read_ticket;
+    int later_ticket;
+    longint written;
+    longint write_edge;
+    if (bench_serial == value[MODE_SERIAL]) axi_write(A_MODE, value ^ (32'h1 << MODE_SERIAL));
+    wait_idle();
+    axi_idle();
+    cycles(8);
+    old_serial = bench_serial;
+    old_bits = bench_mode;
+    lag = (skew < 0) ? -skew : skew;
+    lead = (offset < 0) ? (1 - offset) / 2 : 0;
+    do @(negedge clk); while (axi_clk);
+    written = cycle + 2 * lead + 2 + 2 * lag;
+    write_edge = acycle + lead + 1 + lag;
+    for (int k = 0; k < count; k++) tags.push_back(push(round_uop(k), (k == 0) ? written + offset : 0));
+    repeat (2 * lead) @(negedge clk);
+    forced_skew = skew;
+    write_ticket = axi_write_nb(A_MODE, value);
+    if (skew == 0) begin
+      read_ticket = axi_read_nb(A_MODE);
+      later_ticket = axi_read_nb(A_MODE);
+    end
+    wait_idle();
+    axi_idle();
+
+    if (w_taken[8'(write_ticket)] != write_edge) fail("bench: MODE write not taken at the planned edge");
+    if (tag_accept[tags[0]] != written + offset) fail("bench: first micro-op of a SERIAL round not taken as planned");
+    if (skew == 0) begin
+      if (r_taken[8'(read_ticket)] != write_edge) fail("bench: MODE read not taken at the edge of the MODE write");
+      if (r_value[8'(read_ticket)] != mode_read(old_bits, old_serial))
+        fail($sformatf("MODE read at the edge of its write returned %08h, expected the old %08h",
+                       r_value[8'(read_ticket)], mode_read(old_bits, old_serial)));
+      if (r_value[8'(later_ticket)] != mode_read(value[MODE_BITS-1:0], value[MODE_SERIAL]))
+        fail($sformatf("MODE read after its write returned %08h, expected the new %08h",
+                       r_value[8'(later_ticket)], mode_read(value[MODE_BITS-1:0], value[MODE_SERIAL])));
+    end
+    writes.push_back(serial_write(written, value[MODE_SERIAL]));
+    check_stream(tags, writes, old_serial, $sformatf("SERIAL %0d to %0d by a write in cycle %0d, first micro-op in %0d",
+                                                 old_serial, value[MODE_SERIAL], written, written + offset));
+  endtask
+
+  task automatic run_serial();
+    bit [2:0] kinds [8];
+    string names [8];
+    real figures [8];
+    longint latency;
+    int clears [$];
+    bit [31:0] data;
+    bit [1:0] resp;
+    kinds = '{OP_GATHER, OP_SLIDEUP, OP_SLIDEDOWN, OP_COMPRESS, OP_EXPAND, OP_ZIP, OP_UNZIP, OP_NOP};
+    names = '{"gather", "slide_up", "slide_down", "compress", "expand", "zip", "unzip", "nop"};
+    set_grants(100);
+    set_slots(100);
+    expect_no_stalls = 1'b1;
+    serial_registers();
+
+    // back to back under SERIAL
+    serial_hazards = 1'b1;
+    foreach (kinds[k]) begin
+      bit [7:0] tags [$];
+      serial_write_t writes [$];
+      bit [4:0] previous;
+      axi_write(A_MODE, 32'h4 | 32'(k % 4));
+      previous = 16;
+      for (int n = 0; n < 20; n++) begin
+        bit [63:0] word;
+        word = chained_uop(kinds[k], previous);
+        previous = uop_vd(word);
+        tags.push_back(push(word));
+      end
+      wait_idle();
+      check_stream(tags, writes, 1'b1, $sformatf("%s stream under SERIAL", names[k]));
+      figures[k] = real'(tag_wake[tags[19]] - tag_wake[tags[0]]) / 19.0;
+      drain();
+    end
+    serial_hazards = 1'b0;
+    expect_no_stalls = 1'b0;
+
+    // setting writes
+    round_latency(latency);
+    for (int offset = -1; offset <= 3; offset++)
+      serial_round(32'h4 | 32'(offset & 3), offset, round_skew(offset + 1), 5);
+
+    // clearing writes, first wakeup from two cycles before
+    clears = '{-2, -1, 0, 1, 2, 3};
+    foreach (clears[k]) clears[k] = clears[k] - int'(latency);
+    clears.push_back(-3);
+    clears.push_back(0);
+    clears.push_back(1);
+    clears.push_back(2);
+    clears.push_back(3);
+    foreach (clears[k]) serial_round(32'(k & 3), clears[k], round_skew(k), 4);
+
+    // rejected writes, responses held
+    bready_pct = 20;
+    for (int round = 0; round < 2; round++) begin
+      bit [7:0] tags [$];
+      serial_write_t writes [$];
+      bit [31:0] other;
+      axi_write(A_MODE, round ? 32'h4 : 32'h0);
+      other = round ? 32'h3 : 32'h7;
+      axi_write(A_MODE, other, 4'h7);
+      axi_write(A_MODE, other, 4'hB);
+      axi_write(A_STATUS, other);
+      axi_write(12'h008, other);
+      axi_write(12'h800, other);
+      axi_read(A_MODE, data, resp);
+      if (data != mode_read(2'b00, 1'(round))) fail($sformatf("MODE %08h after rejected writes, expected %08h", data, mode_read(2'b00, 1'(round))));
+      wait_idle();
+      for (int k = 0; k < 4; k++) tags.push_back(push(round_uop(k)));
+      wait_idle();
+      check_stream(tags, writes, 1'(round), "after rejected writes");
+    end
+    bready_pct = 100;
+    drain();
+
+    // random SERIAL writes
+    random_policies();
+    pipeline_requests = 1'b1;
+    split_writes = 1'b1;
+    for (int k = 0; k < 160; k++) begin
+      void'(push(random_uop()));
+      if (k % 8 == 0) void'(axi_write_nb(A_MODE, $urandom));
+      if (k % 5 == 0) void'(axi_read_nb(($urandom % 2) ? A_MODE : A_STATUS));
+      throttle(4);
+    end
+    drain();
+    foreach (kinds[k]) $display("FIGURE serial_%s_uop_cycles %0.3f", names[k], figures[k]);
+  endtask
+
+  // Core reset with MODE written during it unless mode_value is negative, and a MODE read and a
+  // micro-op offered in the first cycle after it.
+  task automatic serial_core_reset(int length, int mode_value);
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit [7:0] tags [$];
+    serial_write_t writes [$];
+    longint released;
+    int read_ticket;
+    rst_n = 1'b0;
+    cycles(3);
+    axi_read(A_UOPS, data, resp);
+    if (resp != SLVERR) fail("UOPS read during core reset not answered SLVERR");
+    axi_read(A_MODE, data, resp);
+    if (mode_value >= 0) begin
+      // nothing survives the reset for a dependence to wait on, so the issuer may switch here
+      serial_hazards = mode_value[MODE_SERIAL];
+      axi_write(A_MODE, 32'(mode_value));
+      axi_read(A_MODE, data, resp);
+    end
+    cycles(length);
+    do @(negedge clk); while (axi_clk);
+    rst_n = 1'b1;
+    released = cycle;
+    read_ticket = axi_read_nb(A_MODE);
+    @(negedge clk);
+    if (!uop_valid_next || issue_q.size() < 2) begin
+      fail("bench: no two micro-ops offered in the first cycles after reset");
+      return;
+    end
+    tags.push_back(uop_data_next[F_TAG +: 8]);
+    tags.push_back(issue_q[1].word[F_TAG +: 8]);
+    wait_tag(tags[1]);
+    axi_idle();
+    if (tag_accept[tags[0]] != released + 2)
+      fail($sformatf("micro-op offered in the first cycle after reset taken in cycle %0d, expected %0d",
+                     tag_accept[tags[0]], released + 2));
+    if (r_taken_cycle[8'(read_ticket)] != released + 2)
+      fail($sformatf("MODE read offered in the first cycle after reset taken at the end of cycle %0d, expected %0d",
+                     r_taken_cycle[8'(read_ticket)], released + 2));
+    if (serial_hazards) check_stream(tags, writes, 1'b1, "first micro-ops after core reset");
+  endtask
+
+  // AXI reset with MODE at 7, first sampled low at the edge ending reset_cycle, for length AXI cycles
+  // or, with length 0, until every micro-op is woken and then with micro-ops offered in the first
+  // cycle after it. A write setting SERIAL and a read of MODE are held across it.
+  task automatic serial_axi_reset(int offset, int length);
+    bit [7:0] tags [$];
+    bit [7:0] later [$];
+    serial_write_t writes [$];
+    int lead;
+    int held_write;
+    int held_read;
+    longint reset_cycle;
+    longint released;
+    longint release_cycle;
+    axi_write(A_MODE, 32'h7);
+    wait_idle();
+    axi_idle();
+    cycles(8);
+    lead = (offset < 0) ? (1 - offset) / 2 + 1 : 1;
+    do @(negedge clk); while (axi_clk);
+    reset_cycle = cycle + 2 * lead;
+    for (int k = 0; k < 4; k++) tags.push_back(push(round_uop(k), (k == 0) ? reset_cycle + offset : 0));
+    while (cycle < reset_cycle) @(negedge clk);
+    axi_rst_n = 1'b0;
+    held_write = axi_write_nb(A_MODE, 32'h4);
+    held_read = axi_read_nb(A_MODE);
+    repeat (length) axi_cycle_start();
+    if (length == 0) wait_idle();
+    do @(negedge clk); while (axi_clk);
+    axi_rst_n = 1'b1;
+    released = acycle;
+    release_cycle = cycle;
+    if (length == 0)
+      for (int k = 0; k < 4; k++) later.push_back(push(round_uop(k + 4), (k == 0) ? release_cycle + 1 : 0));
+    wait_idle();
+    axi_idle();
+
+    if (tag_accept[tags[0]] != reset_cycle + offset) fail("bench: first micro-op around the AXI reset not taken as planned");
+    if (w_taken[8'(held_write)] != released + 2 || r_taken[8'(held_read)] != released + 2)
+      fail($sformatf("MODE write and read held across AXI reset taken in AXI cycles %0d and %0d, expected %0d",
+                     w_taken[8'(held_write)], r_taken[8'(held_read)], released + 2));
+    if (r_value[8'(held_read)] != 0)
+      fail($sformatf("MODE read at the edge of the first write after AXI reset returned %08h, expected 0", r_value[8'(held_read)]));
+    writes.push_back(serial_write(reset_cycle, 1'b0));
+    writes.push_back(serial_write(release_cycle + 4, 1'b1));
+    check_stream(tags, writes, 1'b1, $sformatf("AXI reset at the end of cycle %0d, first micro-op in %0d",
+                                             reset_cycle, reset_cycle + offset));
+    if (length == 0) begin
+      if (tag_accept[later[0]] != release_cycle + 1)
+        fail($sformatf("micro-op offered in the first cycle after AXI reset taken in cycle %0d, expected %0d",
+                       tag_accept[later[0]], release_cycle + 1));
+      check_stream(later, writes, 1'b1, "first micro-ops after AXI reset");
+    end
+  endtask
+
+  task automatic run_serial_reset();
+    longint latency;
+    int offsets [$];
+    int taken_at_reset;
+    serial_registers();
+
+    // core resets
+    set_grants(70, 2, 20);
+    set_slots(70, 1, 60);
+    taken_at_reset = 0;
+    for (int round = 0; round < 8; round++) begin
+      int point;
+      point = round % 6;
+      if (!bench_serial) axi_write(A_MODE, 32'h4 | 32'($urandom % 4));
+      serial_hazards = 1'b1;
+      for (int k = 0; k < 10; k++) void'(push(random_uop()));
+      case (point)
+        // micro-op taken at the reset edge
+        0, 5: begin
+          cycles(20 + $urandom % 40);
+          do @(negedge clk); while (!(uop_valid_next && uop_ready === 1'b1));
+        end
+        // wakeup in the reset cycle
+        1: do @(negedge clk); while (wakeup_valid !== 1'b1);
+        // writes under way
+        2: do @(negedge clk); while (rf_wr_en === '0);
+        // reads refused for a long time
+        3: begin
+          set_grants(5);
+          cycles(200);
+        end
+        default: cycles(100 + $urandom % 100);
+      endcase
+      if (point == 4) begin
+        rst_n = 1'b0;
+        @(negedge clk);
+        rst_n = 1'b1;
+        cycles(5);
+      end else begin
+        serial_core_reset(6 + $urandom % 6, (point == 1) ? int'(32'h4 | $urandom % 4) : (point == 3) ? 0 : -1);
+      end
+      if ((point == 0 || point == 5) && discarded != taken_at_reset + 1)
+        fail("bench: no micro-op was taken at the reset edge");
+      taken_at_reset = discarded;
+      set_grants(70, 2, 20);
+      cycles(50);
+    end
+    wait_idle();
+    serial_hazards = 1'b0;
+    drain();
+
+    // AXI resets around a wakeup
+    set_grants(100);
+    set_slots(100);
+    round_latency(latency);
+    offsets = '{-2, -1, 0, 2};
+    foreach (offsets[k]) offsets[k] = offsets[k] - int'(latency);
+    offsets.push_back(-3);
+    offsets.push_back(1);
+    offsets.push_back(2);
+    offsets.push_back(3);
+    foreach (offsets[k]) serial_axi_reset(offsets[k], (k % 3 == 2) ? 0 : k % 3 + 1);
+    serial_axi_reset(-3, 0);
+    drain();
+  endtask
+
   // RUN PROCESSES
   // Every run has a process of its own. The simulator copies each task into the process that
   // calls it, and a single process holding all runs is too large for the C++ build.
@@ -1986,6 +2442,22 @@
     end
   end
 
+  initial begin
+    wait (run_start);
+    if (test_name == "serial") begin
+      run_serial();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_start);
+    if (test_name == "serial_reset") begin
+      run_serial_reset();
+      run_done = 1'b1;
+    end
+  end
+
   // MAIN
   initial begin
     errors = 0;
@@ -2004,7 +2476,14 @@
     outside_done = 0;
     hazard_armed = 1'b0;
     bench_mode = '0;
-    mode_unsettled_until = -1;
+    bench_serial = 1'b0;
+    serial_pending = 1'b0;
+    serial_hazards = 1'b0;
+    reset_id = 0;
+    ready_known = 1'b0;
+    taken_before = 1'b0;
+    busy_before = 1'b0;
+    serial_before = 1'b0;
     bready_pct = 100;
     rready_pct = 100;
     audit_request = 1'b0;
@@ -2081,7 +2560,8 @@
     checks_on = 1'b1;
 
     case (test_name)
-      "basic", "random", "compress", "contention", "hazard", "reset_core", "reset_axi", "axi", "workload": begin
+      "basic", "random", "compress", "contention", "hazard", "reset_core", "reset_axi", "axi", "workload", "serial",
+      "serial_reset": begin
         run_start = 1'b1;
         wait (run_done);
       end
--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=reset_core",
       "+test=reset_axi",
       "+test=axi",
-      "+test=workload"
+      "+test=workload",
+      "+test=serial",
+      "+test=serial_reset"
     ]
   },
   "spec": "doc/plan.rst",
