// Compress and expand plans built from the lanes' mask counts, one per mask register.
module vperm_plan
  import vperm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_q,
  input  logic                         rst_n,

  // MASK COMMAND AT THE LANE PINS
  input  logic                         mask_command_valid,
  input  logic                         mask_command_buf,
  input  logic [1:0]                   mask_command_ew,
  input  logic [1:0]                   mask_release,

  // LANE COUNTS
  input  logic [LANES-1:0]             lane_mask_valid,
  input  logic [LANES-1:0][47:0]       lane_mask_count,

  // PLANS
  output logic [1:0]                   plan_ready,
  output logic [1:0][7:0][8:0]         plan_base,
  output logic [1:0][8:0]              plan_total,
  output logic [1:0][7:0][2:0]         plan_beat,
  output logic [1:0][7:0]              plan_cross
);

  // COMMAND DELAY
  // Stage k holds the command k cycles after it was at the pins, counts arrive registered in stage 5.
  logic [6:1]      stage_valid;
  logic [6:1]      stage_buf;
  logic [6:1][1:0] stage_ew;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], mask_command_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_buf <= {stage_buf[5:1], mask_command_buf};
    stage_ew <= {stage_ew[5:1], mask_command_ew};
  end

  // LANE COUNT REGISTERS
  logic [LANES-1:0]       count_valid_q;
  logic [LANES-1:0][47:0] count_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_valid_q <= '0;
    end else begin
      count_valid_q <= lane_mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_mask_valid) begin
      count_q <= lane_mask_count;
    end
  end

  // ROW COUNTS
  logic [7:0][5:0] row_count;
  logic [7:0][5:0] row_count_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row_count[j] = '0;
      for (int l = 0; l < LANES; l++) begin
        row_count[j] += count_q[l][6*j +: 6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      row_count_q <= row_count;
    end
  end

  // BASES AND BEATS
  // A row crosses into the next beat when its kept bytes run past the end of the beat it starts in.
  logic [8:0][8:0]  base;
  logic [7:0][7:0]  base_bytes;
  logic [7:0][9:0]  row_bytes;
  logic [7:0][2:0]  first_beat;
  logic [7:0]       crossing;

  always_comb begin
    logic [8:0] sum;
    sum = '0;
    for (int j = 0; j <= 8; j++) begin
      base[j] = sum;
      if (j < 8) begin
        sum += 9'(row_count_q[j]);
      end
    end
    for (int j = 0; j < 8; j++) begin
      base_bytes[j] = 8'(12'(base[j]) << stage_ew[6]);
      row_bytes[j] = 10'(row_count_q[j]) << stage_ew[6];
      first_beat[j] = base_bytes[j][7:5];
      crossing[j] = row_count_q[j] != '0 && 10'(base_bytes[j][4:0]) + row_bytes[j] > 10'd32;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (stage_valid[6] && stage_buf[6] == b[0]) begin
        plan_base[b] <= base[7:0];
        plan_total[b] <= base[8];
        plan_beat[b] <= first_beat;
        plan_cross[b] <= crossing;
      end
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      plan_ready <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (stage_valid[6] && stage_buf[6] == b[0]) begin
          plan_ready[b] <= 1'b1;
        end else if (mask_release[b]) begin
          plan_ready[b] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) count_valid_q == {LANES{stage_valid[5]}})
    else $error("mask counts out of step with the mask command");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) stage_valid[6] |-> !plan_ready[stage_buf[6]])
    else $error("mask plan written over a plan in use");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) stage_valid[6] |-> base[8] <= 9'(256 >> stage_ew[6]))
    else $error("mask count above the element count");

endmodule
