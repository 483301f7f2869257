// Lane result buffers that merge the windows of one result beat before it enters the queue.
module vperm_lane_result
  import vperm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_q,
  input  logic        rst_n,
  input  logic        scan_en,

  // CROSSBAR OUTPUT
  input  logic        xbar_valid,
  input  logic        xbar_first,
  input  logic        xbar_last,
  input  logic [63:0] xbar_data,
  input  logic [7:0]  xbar_byte_valid,

  // COMPLETE BEAT
  output logic        done_valid,
  output logic [63:0] done_data,
  output logic [7:0]  done_enables
);

  localparam int POINTER_BITS = RESULT_BUFFERS > 1 ? $clog2(RESULT_BUFFERS) : 1;

  // BUFFER POINTER
  logic [POINTER_BITS-1:0] current;
  logic [POINTER_BITS-1:0] done_buffer;
  logic                    buffer_open;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      current <= '0;
      buffer_open <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= xbar_valid && xbar_last;
      if (xbar_valid) begin
        buffer_open <= !xbar_last;
      end
      if (xbar_valid && xbar_last) begin
        if (current == POINTER_BITS'(RESULT_BUFFERS - 1)) begin
          current <= '0;
        end else begin
          current <= current + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xbar_valid && xbar_last) begin
      done_buffer <= current;
    end
  end

  // RESULT BUFFERS
  logic [63:0] buffer_data [RESULT_BUFFERS];
  logic [7:0]  buffer_valid [RESULT_BUFFERS];

  for (genvar b = 0; b < RESULT_BUFFERS; b++) begin : g_buffer
    logic write;
    logic gated_clk;

    assign write = xbar_valid && current == POINTER_BITS'(b);

    vperm_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [63:0] data;
    logic [7:0]  valid;

    // The first window of a beat replaces the buffer, later ones overwrite only their valid bytes.
    always_ff @(posedge gated_clk) begin
      if (write) begin
        for (int j = 0; j < 8; j++) begin
          if (xbar_first || xbar_byte_valid[j]) begin
            data[8*j +: 8] <= xbar_data[8*j +: 8];
          end
        end
        if (xbar_first) begin
          valid <= xbar_byte_valid;
        end else begin
          valid <= valid | xbar_byte_valid;
        end
      end
    end

    assign buffer_data[b] = data;
    assign buffer_valid[b] = valid;
  end

  always_comb begin
    done_data = buffer_data[0];
    done_enables = buffer_valid[0];
    for (int b = 1; b < RESULT_BUFFERS; b++) begin
      if (done_buffer == POINTER_BITS'(b)) begin
        done_data = buffer_data[b];
        done_enables = buffer_valid[b];
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) xbar_valid && xbar_last |-> xbar_first || buffer_open)
    else $error("last window of a beat without an open buffer");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) xbar_valid && xbar_first |-> !buffer_open)
    else $error("first window of a beat while the previous beat is open");

endmodule
