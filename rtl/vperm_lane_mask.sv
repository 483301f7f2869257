// Lane mask registers, mask row counts and the spill links that spread the mask over all lanes.
module vperm_lane_mask (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic [1:0]   lane_index,

  // OWN SLICE
  input  logic         mask_load_valid,
  input  logic         mask_load_buf,
  input  logic [1:0]   mask_load_ew,
  input  logic [63:0]  mask_load_data,

  // COUNTS
  output logic         stat_mask_valid,
  output logic [47:0]  stat_mask_count,

  // SPILL LINKS
  output logic         spill_inner_tx_valid,
  output logic [1:0]   spill_inner_tx_lane,
  output logic [63:0]  spill_inner_tx_mask,
  input  logic         spill_inner_rx_valid,
  input  logic [1:0]   spill_inner_rx_lane,
  input  logic [63:0]  spill_inner_rx_mask,
  output logic         spill_outer_tx_valid,
  output logic [1:0]   spill_outer_tx_lane,
  output logic [63:0]  spill_outer_tx_mask,
  input  logic         spill_outer_rx_valid,
  input  logic [1:0]   spill_outer_rx_lane,
  input  logic [63:0]  spill_outer_rx_mask,

  // WHOLE MASKS
  output logic [255:0] mask_reg [2]
);

  // TRANSMIT VALIDS
  // A message from one side is sent on to the other side in the next cycle, so it crosses
  // the four lanes in three hops and falls off the end at lanes 0 and 3.
  logic       count_valid;
  logic [1:0] count_ew;
  logic       exchange_buf;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      spill_inner_tx_valid <= 1'b0;
      spill_outer_tx_valid <= 1'b0;
      count_valid <= 1'b0;
      stat_mask_valid <= 1'b0;
      exchange_buf <= 1'b0;
    end else begin
      spill_inner_tx_valid <= rst_n && (mask_load_valid || spill_outer_rx_valid);
      spill_outer_tx_valid <= rst_n && (mask_load_valid || spill_inner_rx_valid);
      count_valid <= mask_load_valid;
      stat_mask_valid <= rst_n && count_valid;
      if (mask_load_valid) begin
        exchange_buf <= mask_load_buf;
      end
    end
  end

  // TRANSMIT REGISTERS
  logic inner_tx_clk;
  logic outer_tx_clk;

  vperm_clock_gate u_gate_inner_tx (
    .clk       (clk),
    .enable    (mask_load_valid || spill_outer_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (inner_tx_clk)
  );

  vperm_clock_gate u_gate_outer_tx (
    .clk       (clk),
    .enable    (mask_load_valid || spill_inner_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (outer_tx_clk)
  );

  always_ff @(posedge inner_tx_clk) begin
    if (mask_load_valid) begin
      spill_inner_tx_lane <= lane_index;
      spill_inner_tx_mask <= mask_load_data;
    end else begin
      spill_inner_tx_lane <= spill_outer_rx_lane;
      spill_inner_tx_mask <= spill_outer_rx_mask;
    end
  end

  always_ff @(posedge outer_tx_clk) begin
    if (mask_load_valid) begin
      spill_outer_tx_lane <= lane_index;
      spill_outer_tx_mask <= mask_load_data;
    end else begin
      spill_outer_tx_lane <= spill_inner_rx_lane;
      spill_outer_tx_mask <= spill_inner_rx_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_load_valid) begin
      count_ew <= mask_load_ew;
    end
  end

  // MASK REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_mask
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic own_write;
      logic inner_write;
      logic outer_write;
      logic write;
      logic gated_clk;
      logic [63:0] value;

      assign own_write = mask_load_valid && mask_load_buf == 1'(b) && lane_index == 2'(s);
      assign inner_write = spill_inner_rx_valid && exchange_buf == 1'(b) && spill_inner_rx_lane == 2'(s);
      assign outer_write = spill_outer_rx_valid && exchange_buf == 1'(b) && spill_outer_rx_lane == 2'(s);
      assign write = own_write || inner_write || outer_write;

      vperm_clock_gate u_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (own_write) begin
          value <= mask_load_data;
        end else if (inner_write) begin
          value <= spill_inner_rx_mask;
        end else if (outer_write) begin
          value <= spill_outer_rx_mask;
        end
      end
    end

    assign mask_reg[b] = {g_slice[3].value, g_slice[2].value, g_slice[1].value, g_slice[0].value};
  end

  // ROW COUNTS
  // The own slice is still in the transmit registers in the cycle after the load.
  logic [2:0] nibble_count [16];
  logic [3:0] byte_count [8];
  logic [4:0] half_count [4];
  logic [5:0] word_count [2];
  logic [5:0] row_count [8];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      nibble_count[n] = 3'(spill_inner_tx_mask[4*n]) + 3'(spill_inner_tx_mask[4*n+1])
                      + 3'(spill_inner_tx_mask[4*n+2]) + 3'(spill_inner_tx_mask[4*n+3]);
    end
    for (int b = 0; b < 8; b++) begin
      byte_count[b] = 4'(nibble_count[2*b]) + 4'(nibble_count[2*b+1]);
    end
    for (int h = 0; h < 4; h++) begin
      half_count[h] = 5'(byte_count[2*h]) + 5'(byte_count[2*h+1]);
    end
    for (int w = 0; w < 2; w++) begin
      word_count[w] = 6'(half_count[2*w]) + 6'(half_count[2*w+1]);
    end
    for (int j = 0; j < 8; j++) begin
      row_count[j] = '0;
      case (count_ew)
        2'd0: begin
          if (lane_index == 2'(j / 2)) begin
            row_count[j] = word_count[j % 2];
          end
        end
        2'd1: begin
          if (lane_index == 2'(j / 4)) begin
            row_count[j] = 6'(half_count[j % 4]);
          end
        end
        2'd2: begin
          if (lane_index == 2'd0) begin
            row_count[j] = 6'(byte_count[j]);
          end
        end
        default: begin
          if (lane_index == 2'd0) begin
            row_count[j] = 6'(nibble_count[j]);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      for (int j = 0; j < 8; j++) begin
        stat_mask_count[6*j +: 6] <= row_count[j];
      end
    end
  end

  // ASSERTIONS
  // Forwarded slices stay in the transmit registers for two cycles after the own slice.
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) mask_load_valid |-> !$past(mask_load_valid) && !$past(mask_load_valid, 2))
    else $error("mask commands closer than three cycles");

endmodule
