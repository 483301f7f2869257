// Per-lane count of result beats started and not yet written.
module vperm_credit
  import vperm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_q,
  input  logic             rst_n,
  input  logic             reserve,
  input  logic [LANES-1:0] lane_written,
  output logic             credit_ok
);

  logic [LANES-1:0]      written_q;
  logic [LANES-1:0][6:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      written_q <= '0;
      outstanding <= '0;
    end else begin
      written_q <= lane_written;
      for (int l = 0; l < LANES; l++) begin
        outstanding[l] <= outstanding[l] + 7'(reserve) - 7'(written_q[l]);
      end
    end
  end

  always_comb begin
    credit_ok = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      credit_ok &= outstanding[l] < 7'(QUEUE_DEPTH);
    end
  end

  // CHECKS
  for (genvar l = 0; l < LANES; l++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_q || !rst_n) outstanding[l] <= 7'(QUEUE_DEPTH))
      else $error("write credit above the queue depth");
    assert property (@(posedge clk) disable iff (!rst_q || !rst_n) written_q[l] |-> outstanding[l] != '0)
      else $error("beat written that was never started");
  end

endmodule
