// Micro-op acceptance, context storage and the wakeup tag queue.
module vperm_issue
  import vperm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_q,

  // MICRO-OP PORT
  input  logic                             uop_valid,
  output logic                             uop_ready,
  input  logic [63:0]                      uop_data,
  input  logic [MODE_BITS-1:0]             mode,
  input  logic                             serial,
  input  logic                             busy,

  // CONTEXTS
  output logic                             accept,
  output logic [1:0]                    accept_context,
  output logic [CONTEXTS-1:0]              context_busy,
  output logic [CONTEXTS-1:0][2:0]         context_op,
  output logic [CONTEXTS-1:0][1:0]         context_ew,
  output logic [CONTEXTS-1:0][4:0]         context_vd,
  output logic [CONTEXTS-1:0][4:0]         context_vs1,
  output logic [CONTEXTS-1:0][4:0]         context_vs2,
  output logic [CONTEXTS-1:0]              context_variant,
  output logic [CONTEXTS-1:0][7:0]         context_amount,
  output logic [CONTEXTS-1:0][MODE_BITS-1:0] context_mode,
  input  logic                             release_valid,
  input  logic [1:0]                    release_context,

  // TAG QUEUE
  input  logic                             tag_pop,
  output logic [7:0]                       tag_head,
  output logic                             tag_empty,
  output logic                             in_flight
);

  localparam int TAG_BITS = $clog2(TAG_DEPTH);

  logic [1:0]          allocate;
  logic [TAG_BITS:0]   tag_count;
  logic [TAG_BITS-1:0] tag_write;
  logic [TAG_BITS-1:0] tag_read;
  logic [7:0]          tag_queue [TAG_DEPTH];

  assign accept = uop_valid & uop_ready;
  assign accept_context = allocate;

  // CONTEXT STATE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      allocate <= '0;
      context_busy <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (accept && allocate == 2'(c)) begin
          context_busy[c] <= 1'b1;
        end else if (release_valid && release_context == 2'(c)) begin
          context_busy[c] <= 1'b0;
        end
      end
      if (accept) begin
        allocate <= allocate + 1'b1;
      end
    end
  end

  // CONTEXT FIELDS
  // Mode comes straight from the AXI register, so a MODE write taken at this edge is not seen yet.
  always_ff @(posedge clk) begin
    if (accept) begin
      context_op[allocate] <= uop_data[F_OP +: 3];
      context_ew[allocate] <= uop_data[F_EW +: 2];
      context_vd[allocate] <= uop_data[F_VD +: 5];
      context_vs1[allocate] <= uop_data[F_VS1 +: 5];
      context_vs2[allocate] <= uop_data[F_VS2 +: 5];
      context_variant[allocate] <= uop_data[F_VARIANT];
      context_amount[allocate] <= uop_data[F_AMOUNT +: 8];
      context_mode[allocate] <= mode;
    end
  end

  // TAG QUEUE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tag_count <= '0;
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      tag_count <= tag_count + (TAG_BITS+1)'(accept) - (TAG_BITS+1)'(tag_pop);
      if (accept) begin
        tag_write <= tag_write + 1'b1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_queue[tag_write] <= uop_data[F_TAG +: 8];
    end
  end

  assign tag_head = tag_queue[tag_read];
  assign tag_empty = tag_count == '0;
  assign in_flight = !tag_empty;

  // READY
  // A release or a pop in this cycle is seen one cycle later, which only delays the rise.
  logic [1:0] allocate_next;
  logic          context_free;
  logic          tag_room;

  assign allocate_next = allocate + 2'(accept);
  assign context_free = !context_busy[allocate_next];
  assign tag_room = (tag_count + (TAG_BITS+1)'(accept)) < (TAG_BITS+1)'(TAG_DEPTH);

  // With SERIAL set, ready stays low after a cycle with an acceptance or with STATUS[1] high (busy),
  // so that a micro-op is taken only once the last one's wakeup cycle has passed.
  logic serial_hold;

  assign serial_hold = serial & (accept | busy);

  always_ff @(posedge clk) begin
    uop_ready <= rst_n & rst_q & context_free & tag_room & !serial_hold;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) accept |-> !context_busy[allocate])
    else $error("micro-op accepted into a busy context");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) accept |-> tag_count < (TAG_BITS+1)'(TAG_DEPTH))
    else $error("tag queue overflow");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) tag_pop |-> !tag_empty)
    else $error("tag popped from an empty queue");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) release_valid |-> context_busy[release_context])
    else $error("release of a free context");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) $past(serial) && accept |-> !$past(accept) && !$past(busy))
    else $error("micro-op accepted while another is in flight with SERIAL set");

endmodule
