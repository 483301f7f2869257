`timescale 1ns/1ps

// Holds the resets for a few cycles from an unknown start, releases them with every input idle,
// and requires every control output to stay known from then on.
module four_state_tb;

  localparam int RESET_CYCLES = 8;        // clk cycles, four of axi_clk
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // axi_clk rises with every other rising edge of clk, in the same time step.
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1.0;
    end
  end

  // DESIGN
`ifdef FOUR_STATE_UNIT
  logic       uop_ready;
  logic       wakeup_valid;
  logic [3:0] rf_rd_req;
  logic [3:0] rf_wr_en;
  logic       s_axi_awready;
  logic       s_axi_wready;
  logic       s_axi_arready;
  logic       s_axi_bvalid;
  logic       s_axi_rvalid;

  vperm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .uop_valid     (1'b0),
    .uop_ready     (uop_ready),
    .uop_data      ('0),
    .wakeup_valid  (wakeup_valid),
    .wakeup_tag    (),
    .rf_rd_req     (rf_rd_req),
    .rf_rd_addr    (),
    .rf_rd_gnt     ('0),
    .rf_rd_data    ('0),
    .rf_wr_slot    ('0),
    .rf_wr_en      (rf_wr_en),
    .rf_wr_addr    (),
    .rf_wr_data    (),
    .rf_wr_be      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"uop_ready", "wakeup_valid", "rf_rd_req", "rf_wr_en", "s_axi_awready",
                             "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};

  function automatic logic [OUTPUTS-1:0] unknown();
    return {$isunknown(s_axi_rvalid), $isunknown(s_axi_bvalid), $isunknown(s_axi_arready),
            $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(rf_wr_en),
            $isunknown(rf_rd_req), $isunknown(wakeup_valid), $isunknown(uop_ready)};
  endfunction
`else
  logic rf_rd_req;
  logic rf_wr_en;
  logic src_valid;
  logic stat_staged_valid;
  logic stat_mask_valid;
  logic stat_commit;
  logic stat_commit_last;
  logic stat_written;
  logic stat_refused;
  logic spill_inner_tx_valid;
  logic spill_outer_tx_valid;

  vperm_lane dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              ('0),
    .scan_out             (),
    .lane_index           ('0),
    .rf_rd_req            (rf_rd_req),
    .rf_rd_addr           (),
    .rf_rd_gnt            (1'b0),
    .rf_rd_data           ('0),
    .rf_wr_slot           (1'b0),
    .rf_wr_en             (rf_wr_en),
    .rf_wr_addr           (),
    .rf_wr_data           (),
    .rf_wr_be             (),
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
    .src_valid            (src_valid),
    .src_data             (),
    .stat_staged_valid    (stat_staged_valid),
    .stat_staged_word     (),
    .stat_mask_valid      (stat_mask_valid),
    .stat_mask_count      (),
    .stat_commit          (stat_commit),
    .stat_commit_last     (stat_commit_last),
    .stat_written         (stat_written),
    .stat_refused         (stat_refused),
    .spill_inner_tx_valid (spill_inner_tx_valid),
    .spill_inner_tx_lane  (),
    .spill_inner_tx_mask  (),
    .spill_inner_rx_valid (1'b0),
    .spill_inner_rx_lane  ('0),
    .spill_inner_rx_mask  ('0),
    .spill_outer_tx_valid (spill_outer_tx_valid),
    .spill_outer_tx_lane  (),
    .spill_outer_tx_mask  (),
    .spill_outer_rx_valid (1'b0),
    .spill_outer_rx_lane  ('0),
    .spill_outer_rx_mask  ('0)
  );

  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"rf_rd_req", "rf_wr_en", "src_valid", "stat_staged_valid", "stat_mask_valid",
                             "stat_commit", "stat_commit_last", "stat_written", "stat_refused",
                             "spill_inner_tx_valid", "spill_outer_tx_valid"};

  function automatic logic [OUTPUTS-1:0] unknown();
    return {$isunknown(spill_outer_tx_valid), $isunknown(spill_inner_tx_valid), $isunknown(stat_refused),
            $isunknown(stat_written), $isunknown(stat_commit_last), $isunknown(stat_commit),
            $isunknown(stat_mask_valid), $isunknown(stat_staged_valid), $isunknown(src_valid),
            $isunknown(rf_wr_en), $isunknown(rf_rd_req)};
  endfunction
`endif

  // RESET AND CHECK
  // The resets are released at a falling edge of clk in the low phase of axi_clk, away from
  // every rising edge, so both clocks sample them high at their next rising edge.
  int unknown_cycles [OUTPUTS];
  int passed;
  int failed;

  initial begin
    // A start with every output known would prove nothing, so it fails too.
    #0.25;
    if (unknown() == '0) begin
      $display("four-state reset: 0 outputs passed, %0d failed (every output known before the first edge)", OUTPUTS);
      $fatal(1, "the run did not start from unknown values");
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int o = 0; o < OUTPUTS; o++) begin
        if (unknown()[o]) begin
          if (unknown_cycles[o] == 0) begin
            $display("%s first unknown in cycle %0d after the reset release", names[o], cycle);
          end
          unknown_cycles[o]++;
        end
      end
    end

    // VERDICT
    for (int o = 0; o < OUTPUTS; o++) begin
      if (unknown_cycles[o] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("%s unknown in %0d of %0d cycles", names[o], unknown_cycles[o], CHECK_CYCLES);
      end
    end
    $display("four-state reset: %0d outputs passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "four-state reset check failed");
    end
    $finish;
  end

endmodule
