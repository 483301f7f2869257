// One 64-bit lane partition: read engine, staging, byte select, compress and expand, result queue and write-back.
module vperm_lane
  import vperm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                  lane_index,

  // REGISTER FILE PORTS
  output logic                        rf_rd_req,
  output logic [7:0]                  rf_rd_addr,
  input  logic                        rf_rd_gnt,
  input  logic [63:0]                 rf_rd_data,
  input  logic                        rf_wr_slot,
  output logic                        rf_wr_en,
  output logic [7:0]                  rf_wr_addr,
  output logic [63:0]                 rf_wr_data,
  output logic [7:0]                  rf_wr_be,

  // SEQUENCER COMMANDS
  input  logic                        seq_pf_valid,
  input  logic [2:0]                  seq_pf_slot,
  input  logic [4:0]                  seq_pf_reg,
  input  logic                        seq_pf_full,
  input  logic                        seq_stg_valid,
  input  logic [1:0]                  seq_stg_kind,
  input  logic [5:0]                  seq_stg_word,
  input  logic [1:0]                  seq_stg_ew,
  input  logic                        seq_stg_buf,
  input  logic                        seq_beat_valid,
  input  logic [7:0]                  seq_beat_addr,
  input  logic                        seq_beat_last,

  // WINDOW
  input  logic                        win_cmd_valid,
  input  logic [2:0]                  win_cmd_op,
  input  logic [1:0]                  win_cmd_ew,
  input  logic [MODE_BITS-1:0]        win_cmd_mode,
  input  logic                        win_cmd_variant,
  input  logic                        win_cmd_null,
  input  logic                        win_cmd_operand,
  input  logic [2:0]                  win_cmd_row,
  input  logic [2:0]                  win_cmd_target,
  input  logic                        win_cmd_first,
  input  logic                        win_cmd_last,
  input  logic [10:0]                 win_cmd_offset,
  input  logic                        win_cmd_buf,
  input  logic [8:0]                  win_cmd_base,
  input  logic [8:0]                  win_cmd_total,
  input  logic [255:0]                win_data,

  // SOURCE SLICES
  output logic                        src_valid,
  output logic [63:0]                 src_data,

  // STATUS
  output logic                        stat_staged_valid,
  output logic [5:0]                  stat_staged_word,
  output logic                        stat_mask_valid,
  output logic [47:0]                 stat_mask_count,
  output logic                        stat_commit,
  output logic                        stat_commit_last,
  output logic                        stat_written,
  output logic                        stat_refused,

  // SPILL LINKS
  output logic                        spill_inner_tx_valid,
  output logic [1:0]                  spill_inner_tx_lane,
  output logic [63:0]                 spill_inner_tx_mask,
  input  logic                        spill_inner_rx_valid,
  input  logic [1:0]                  spill_inner_rx_lane,
  input  logic [63:0]                 spill_inner_rx_mask,
  output logic                        spill_outer_tx_valid,
  output logic [1:0]                  spill_outer_tx_lane,
  output logic [63:0]                 spill_outer_tx_mask,
  input  logic                        spill_outer_rx_valid,
  input  logic [1:0]                  spill_outer_rx_lane,
  input  logic [63:0]                 spill_outer_rx_mask
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign scan_out = '0;

  // LANE NUMBER
  // The tie at the top is static, and a register keeps the pin out of the select paths.
  logic [1:0] lane_number;

  always_ff @(posedge clk) begin
    lane_number <= lane_index;
  end

  // READ ENGINE
  logic        stage_write_valid;
  logic [5:0]  stage_write_word;
  logic [63:0] stage_write_data;

  vperm_lane_read u_read (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_q             (rst_q),
    .seq_pf_valid      (seq_pf_valid),
    .seq_pf_slot       (seq_pf_slot),
    .seq_pf_reg        (seq_pf_reg),
    .seq_pf_full       (seq_pf_full),
    .rf_rd_req         (rf_rd_req),
    .rf_rd_addr        (rf_rd_addr),
    .rf_rd_gnt         (rf_rd_gnt),
    .rf_rd_data        (rf_rd_data),
    .stage_write_valid (stage_write_valid),
    .stage_write_word  (stage_write_word),
    .stage_write_data  (stage_write_data),
    .stat_staged_valid (stat_staged_valid),
    .stat_staged_word  (stat_staged_word),
    .stat_refused      (stat_refused)
  );

  // STAGING
  logic [63:0] index_reg [2];
  logic        mask_load_valid;
  logic        mask_load_buf;
  logic [1:0]  mask_load_ew;
  logic [63:0] mask_load_data;

  vperm_lane_staging u_staging (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_q             (rst_q),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .stage_write_valid (stage_write_valid),
    .stage_write_word  (stage_write_word),
    .stage_write_data  (stage_write_data),
    .seq_stg_valid     (seq_stg_valid),
    .seq_stg_kind      (seq_stg_kind),
    .seq_stg_word      (seq_stg_word),
    .seq_stg_ew        (seq_stg_ew),
    .seq_stg_buf       (seq_stg_buf),
    .src_valid         (src_valid),
    .src_data          (src_data),
    .index_reg         (index_reg),
    .mask_load_valid   (mask_load_valid),
    .mask_load_buf     (mask_load_buf),
    .mask_load_ew      (mask_load_ew),
    .mask_load_data    (mask_load_data)
  );

  // MASK AND SPILL LINKS
  logic [255:0] mask_reg [2];

  vperm_lane_mask u_mask (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_q                (rst_q),
    .scan_en              (scan_en),
    .lane_index           (lane_number),
    .mask_load_valid      (mask_load_valid),
    .mask_load_buf        (mask_load_buf),
    .mask_load_ew         (mask_load_ew),
    .mask_load_data       (mask_load_data),
    .stat_mask_valid      (stat_mask_valid),
    .stat_mask_count      (stat_mask_count),
    .spill_inner_tx_valid (spill_inner_tx_valid),
    .spill_inner_tx_lane  (spill_inner_tx_lane),
    .spill_inner_tx_mask  (spill_inner_tx_mask),
    .spill_inner_rx_valid (spill_inner_rx_valid),
    .spill_inner_rx_lane  (spill_inner_rx_lane),
    .spill_inner_rx_mask  (spill_inner_rx_mask),
    .spill_outer_tx_valid (spill_outer_tx_valid),
    .spill_outer_tx_lane  (spill_outer_tx_lane),
    .spill_outer_tx_mask  (spill_outer_tx_mask),
    .spill_outer_rx_valid (spill_outer_rx_valid),
    .spill_outer_rx_lane  (spill_outer_rx_lane),
    .spill_outer_rx_mask  (spill_outer_rx_mask),
    .mask_reg             (mask_reg)
  );

  // BYTE SELECT
  logic            window_load;
  logic            select_valid;
  logic            select_first;
  logic            select_last;
  logic [7:0]      select_hit;
  logic [7:0]      select_zero;
  logic [7:0][4:0] select_byte;

  vperm_lane_select u_select (
    .clk             (clk),
    .rst_q           (rst_q),
    .lane_index      (lane_number),
    .win_cmd_valid   (win_cmd_valid),
    .win_cmd_op      (win_cmd_op),
    .win_cmd_ew      (win_cmd_ew),
    .win_cmd_mode    (win_cmd_mode),
    .win_cmd_variant (win_cmd_variant),
    .win_cmd_null    (win_cmd_null),
    .win_cmd_operand (win_cmd_operand),
    .win_cmd_row     (win_cmd_row),
    .win_cmd_target  (win_cmd_target),
    .win_cmd_first   (win_cmd_first),
    .win_cmd_last    (win_cmd_last),
    .win_cmd_offset  (win_cmd_offset),
    .win_cmd_buf     (win_cmd_buf),
    .win_cmd_base    (win_cmd_base),
    .win_cmd_total   (win_cmd_total),
    .index_reg       (index_reg),
    .mask_reg        (mask_reg),
    .window_load     (window_load),
    .select_valid    (select_valid),
    .select_first    (select_first),
    .select_last     (select_last),
    .select_hit      (select_hit),
    .select_zero     (select_zero),
    .select_byte     (select_byte)
  );

  // CROSSBAR
  logic        xbar_valid;
  logic        xbar_first;
  logic        xbar_last;
  logic [63:0] xbar_data;
  logic [7:0]  xbar_byte_valid;

  vperm_lane_xbar u_xbar (
    .clk             (clk),
    .rst_q           (rst_q),
    .scan_en         (scan_en),
    .window_load     (window_load),
    .win_data        (win_data),
    .select_valid    (select_valid),
    .select_first    (select_first),
    .select_last     (select_last),
    .select_hit      (select_hit),
    .select_zero     (select_zero),
    .select_byte     (select_byte),
    .xbar_valid      (xbar_valid),
    .xbar_first      (xbar_first),
    .xbar_last       (xbar_last),
    .xbar_data       (xbar_data),
    .xbar_byte_valid (xbar_byte_valid)
  );

  // RESULT BUFFERS
  logic        done_valid;
  logic [63:0] done_data;
  logic [7:0]  done_enables;

  vperm_lane_result u_result (
    .clk             (clk),
    .rst_q           (rst_q),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .xbar_valid      (xbar_valid),
    .xbar_first      (xbar_first),
    .xbar_last       (xbar_last),
    .xbar_data       (xbar_data),
    .xbar_byte_valid (xbar_byte_valid),
    .done_valid      (done_valid),
    .done_data       (done_data),
    .done_enables    (done_enables)
  );

  // QUEUE AND WRITE-BACK
  vperm_lane_write u_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_q            (rst_q),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .seq_beat_valid   (seq_beat_valid),
    .seq_beat_addr    (seq_beat_addr),
    .seq_beat_last    (seq_beat_last),
    .done_valid       (done_valid),
    .done_data        (done_data),
    .done_enables     (done_enables),
    .rf_wr_slot       (rf_wr_slot),
    .rf_wr_en         (rf_wr_en),
    .rf_wr_addr       (rf_wr_addr),
    .rf_wr_data       (rf_wr_data),
    .rf_wr_be         (rf_wr_be),
    .stat_commit      (stat_commit),
    .stat_commit_last (stat_commit_last),
    .stat_written     (stat_written)
  );

endmodule
