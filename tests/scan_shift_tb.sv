`timescale 1ns/1ps

// Shifts its own random pattern into every scan chain of a placed netlist at once and checks
// each scan_out against it after exactly the chain's length.
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int CYCLES = LONGEST + 64;   // every chain shows at least 64 bits
  localparam real PERIOD_NS = 10.0;       // shift mode
  localparam int REPORTED = 3;            // mismatches printed per chain

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [1:CYCLES+1];

  always #(PERIOD_NS / 2) clk = ~clk;

  // DESIGN
  // Both resets are held inactive and every functional input low. The unit's clk and axi_clk run
  // from the same shift clock.
`ifdef SCAN_UNIT
  vperm dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .uop_valid     (1'b0),
    .uop_data      ('0),
    .rf_rd_gnt     ('0),
    .rf_rd_data    ('0),
    .rf_wr_slot    ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  vperm_lane dut (
    .clk                  (clk),
    .rst_n                (1'b1),
    .scan_en              (1'b1),
    .test_mode            (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .lane_index           ('0),
    .rf_rd_gnt            (1'b0),
    .rf_rd_data           ('0),
    .rf_wr_slot           (1'b0),
    .seq_pf_valid         (1'b0),
    .seq_pf_slot          ('0),
    .seq_pf_reg           ('0),
    .seq_pf_full          (1'b0),
    .seq_stg_valid        (1'b0),
    .seq_stg_kind         ('0),
    .seq_stg_word         ('0),
    .seq_stg_ew           ('0),
    .seq_stg_buf          (1'b0),
    .seq_beat_valid       (1'b0),
    .seq_beat_addr        ('0),
    .seq_beat_last        (1'b0),
    .win_cmd_valid        (1'b0),
    .win_cmd_op           ('0),
    .win_cmd_ew           ('0),
    .win_cmd_mode         ('0),
    .win_cmd_variant      (1'b0),
    .win_cmd_null         (1'b0),
    .win_cmd_operand      (1'b0),
    .win_cmd_row          ('0),
    .win_cmd_target       ('0),
    .win_cmd_first        (1'b0),
    .win_cmd_last         (1'b0),
    .win_cmd_offset       ('0),
    .win_cmd_buf          (1'b0),
    .win_cmd_base         ('0),
    .win_cmd_total        ('0),
    .win_data             ('0),
    .spill_inner_rx_valid (1'b0),
    .spill_inner_rx_lane  ('0),
    .spill_inner_rx_mask  ('0),
    .spill_outer_rx_valid (1'b0),
    .spill_outer_rx_lane  ('0),
    .spill_outer_rx_mask  ('0)
  );
`endif

  // SHIFT AND COMPARE
  // pattern[k] is on scan_in at rising edge k. After edge k the last flop of a chain of length L
  // holds the bit of edge k-L+1, inverted where the stitching left an odd count of inversions.
  int mismatches [CHAINS];
  int compared [CHAINS];
  int passed;
  int failed;

  initial begin
    for (int k = 1; k <= CYCLES + 1; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[k][c] = $urandom_range(1);
      end
    end
    scan_in = pattern[1];

    for (int k = 1; k <= CYCLES; k++) begin
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (k >= LENGTH[c]) begin
          logic expected;
          expected = pattern[k - LENGTH[c] + 1][c] ^ INVERT[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            if (mismatches[c] < REPORTED) begin
              $display("chain %0d, edge %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
      end
      scan_in = pattern[k + 1];
    end

    // VERDICT
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] > 0) begin
        passed++;
      end else begin
        failed++;
        $display("chain %0d of %0d flops failed: %0d of %0d bits wrong", c, LENGTH[c], mismatches[c], compared[c]);
      end
    end
    $display("scan shift: %0d chains passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
