// Wakeup register fed by per-lane counts of committed last beats.
module vperm_wakeup
  import vperm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_q,
  input  logic [LANES-1:0] lane_commit,
  input  logic [LANES-1:0] lane_commit_last,
  input  logic [7:0]       tag_head,
  input  logic             tag_empty,
  output logic             tag_pop,
  output logic             wakeup_valid,
  output logic [7:0]       wakeup_tag
);

  localparam int COUNT_BITS = $clog2(TAG_DEPTH) + 1;

  // COMMIT REPORTS
  logic [LANES-1:0] last_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      last_q <= '0;
    end else begin
      last_q <= lane_commit & lane_commit_last;
    end
  end

  // LANE COUNTS
  logic [LANES-1:0][COUNT_BITS-1:0] done;
  logic [LANES-1:0][COUNT_BITS-1:0] done_now;
  logic                             every_lane;

  always_comb begin
    every_lane = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      done_now[l] = done[l] + COUNT_BITS'(last_q[l]);
      every_lane &= done_now[l] != '0;
    end
  end

  assign tag_pop = every_lane;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        done[l] <= done_now[l] - COUNT_BITS'(every_lane);
      end
    end
  end

  // WAKEUP REGISTER
  // The pin term drops a wakeup that falls due at the edge where the core reset is first sampled.
  always_ff @(posedge clk) begin
    wakeup_valid <= every_lane & rst_n & rst_q;
  end

  always_ff @(posedge clk) begin
    if (every_lane) begin
      wakeup_tag <= tag_head;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) every_lane |-> !tag_empty)
    else $error("wakeup with an empty tag queue");
  for (genvar l = 0; l < LANES; l++) begin : g_count_check
    assert property (@(posedge clk) disable iff (!rst_q || !rst_n) done_now[l] <= COUNT_BITS'(TAG_DEPTH))
      else $error("more last beats committed than micro-ops in flight");
  end

endmodule
