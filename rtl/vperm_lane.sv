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

endmodule
