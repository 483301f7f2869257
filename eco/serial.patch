diff -ruN a/rtl/vperm.sv b/rtl/vperm.sv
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
diff -ruN a/rtl/vperm_axi.sv b/rtl/vperm_axi.sv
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
diff -ruN a/rtl/vperm_issue.sv b/rtl/vperm_issue.sv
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
