// Event counters on the core clock.
module vperm_counters
  import vperm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_q,
  input  logic             accept,
  input  logic             wakeup,
  input  logic             window,
  input  logic             stall,
  input  logic [LANES-1:0] lane_refused,
  output logic [31:0]      uops,
  output logic [31:0]      wakeups,
  output logic [31:0]      windows,
  output logic [31:0]      stalls,
  output logic [31:0]      refused
);

  // Window events come late in the cycle and are counted one cycle later.
  logic             window_q;
  logic             stall_q;
  logic [LANES-1:0] refused_q;
  logic [2:0]       refused_sum;

  always_comb begin
    refused_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      refused_sum += 3'(refused_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      window_q <= 1'b0;
      stall_q <= 1'b0;
      refused_q <= '0;
      uops <= '0;
      wakeups <= '0;
      windows <= '0;
      stalls <= '0;
      refused <= '0;
    end else begin
      window_q <= window;
      stall_q <= stall;
      refused_q <= lane_refused;
      uops <= uops + 32'(accept);
      wakeups <= wakeups + 32'(wakeup);
      windows <= windows + 32'(window_q);
      stalls <= stalls + 32'(stall_q);
      refused <= refused + 32'(refused_sum);
    end
  end

endmodule
