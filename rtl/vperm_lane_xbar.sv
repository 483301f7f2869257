// Lane window register and the byte crossbar from the broadcast window to the lane's eight result bytes.
module vperm_lane_xbar (
  input  logic            clk,
  input  logic            rst_q,
  input  logic            scan_en,

  // WINDOW
  input  logic            window_load,
  input  logic [255:0]    win_data,

  // SELECTS
  input  logic            select_valid,
  input  logic            select_first,
  input  logic            select_last,
  input  logic [7:0]      select_hit,
  input  logic [7:0]      select_zero,
  input  logic [7:0][4:0] select_byte,

  // CROSSBAR OUTPUT
  output logic            xbar_valid,
  output logic            xbar_first,
  output logic            xbar_last,
  output logic [63:0]     xbar_data,
  output logic [7:0]      xbar_byte_valid
);

  // WINDOW REGISTER
  logic         window_clk;
  logic [255:0] window;

  vperm_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= win_data;
  end

  // CROSSBAR
  logic [63:0] xbar_next;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      xbar_next[8*j +: 8] = select_hit[j] ? window[8*select_byte[j] +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      xbar_valid <= 1'b0;
    end else begin
      xbar_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    xbar_first <= select_first;
    xbar_last <= select_last;
    xbar_data <= xbar_next;
    xbar_byte_valid <= select_hit | select_zero;
  end

endmodule
