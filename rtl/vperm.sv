// Vector permute unit: sequencer, transpose buffer, AXI4-Lite slave and four lane partitions.
module vperm
  import vperm_pkg::*;
(
  input  logic                        clk,
  input  logic                        axi_clk,
  input  logic                        rst_n,
  input  logic                        axi_rst_n,

  // MICRO-OP ISSUE AND WAKEUP
  input  logic                        uop_valid,
  output logic                        uop_ready,
  input  logic [63:0]                 uop_data,
  output logic                        wakeup_valid,
  output logic [7:0]                  wakeup_tag,

  // REGISTER FILE PORTS
  output logic [LANES-1:0]            rf_rd_req,
  output logic [8*LANES-1:0]          rf_rd_addr,
  input  logic [LANES-1:0]            rf_rd_gnt,
  input  logic [64*LANES-1:0]         rf_rd_data,
  input  logic [LANES-1:0]            rf_wr_slot,
  output logic [LANES-1:0]            rf_wr_en,
  output logic [8*LANES-1:0]          rf_wr_addr,
  output logic [64*LANES-1:0]         rf_wr_data,
  output logic [8*LANES-1:0]          rf_wr_be,

  // AXI4-LITE
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  // TEST
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [UNIT_SCAN_CHAINS-1:0] scan_in,
  output logic [UNIT_SCAN_CHAINS-1:0] scan_out
);

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // The top's own chains are stitched in the layout.
  assign scan_out[UNIT_SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // ISSUE
  logic                               accept;
  logic [1:0]                         accept_context;
  logic [CONTEXTS-1:0]                context_busy;
  logic [CONTEXTS-1:0][2:0]           context_op;
  logic [CONTEXTS-1:0][1:0]           context_ew;
  logic [CONTEXTS-1:0][4:0]           context_vd;
  logic [CONTEXTS-1:0][4:0]           context_vs1;
  logic [CONTEXTS-1:0][4:0]           context_vs2;
  logic [CONTEXTS-1:0]                context_variant;
  logic [CONTEXTS-1:0][7:0]           context_amount;
  logic [CONTEXTS-1:0][MODE_BITS-1:0] context_mode;
  logic                               release_valid;
  logic [1:0]                         release_context;
  logic                               tag_pop;
  logic [7:0]                         tag_head;
  logic                               tag_empty;
  logic                               in_flight;
  logic [MODE_BITS-1:0]               mode;
  logic                               serial;
  logic                               status_busy;

  vperm_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_q           (rst_q),
    .uop_valid       (uop_valid),
    .uop_ready       (uop_ready),
    .uop_data        (uop_data),
    .mode            (mode),
    .serial          (serial),
    .busy            (status_busy),
    .accept          (accept),
    .accept_context  (accept_context),
    .context_busy    (context_busy),
    .context_op      (context_op),
    .context_ew      (context_ew),
    .context_vd      (context_vd),
    .context_vs1     (context_vs1),
    .context_vs2     (context_vs2),
    .context_variant (context_variant),
    .context_amount  (context_amount),
    .context_mode    (context_mode),
    .release_valid   (release_valid),
    .release_context (release_context),
    .tag_pop         (tag_pop),
    .tag_head        (tag_head),
    .tag_empty       (tag_empty),
    .in_flight       (in_flight)
  );

  // LANE STATUS
  logic [LANES-1:0]        lane_src_valid;
  logic [64*LANES-1:0]     lane_src_data;
  logic [LANES-1:0]        lane_staged_valid;
  logic [LANES-1:0][5:0]   lane_staged_word;
  logic [LANES-1:0]        lane_mask_valid;
  logic [LANES-1:0][47:0]  lane_mask_count;
  logic [LANES-1:0]        lane_commit;
  logic [LANES-1:0]        lane_commit_last;
  logic [LANES-1:0]        lane_written;
  logic [LANES-1:0]        lane_refused;

  // PREFETCH AND STAGING COMMANDS
  logic [CONTEXTS-1:0] context_armed;
  logic [CONTEXTS-1:0] context_landed;
  logic [CONTEXTS-1:0] context_mask_sent;
  logic [CONTEXTS-1:0] context_mask_buf;
  logic [1:0]          pf_valid;
  logic [1:0][2:0]     pf_slot;
  logic [1:0][4:0]     pf_reg;
  logic [1:0]          pf_full;
  logic [1:0]          stg_valid;
  logic [1:0][1:0]     stg_kind;
  logic [1:0][5:0]     stg_word;
  logic [1:0][1:0]     stg_ew;
  logic [1:0]          stg_buf;
  logic [1:0]          index_ready;
  logic [1:0]          index_release;
  logic [1:0]          mask_release;
  logic                mask_command_valid;
  logic                mask_command_buf;
  logic [1:0]          mask_command_ew;
  logic                capture_valid;
  logic                write_valid;
  logic [5:0]          write_word;
  logic                read_valid;
  logic [5:0]          read_address;

  vperm_load u_load (
    .clk                (clk),
    .rst_q              (rst_q),
    .rst_n              (rst_n),
    .accept             (accept),
    .accept_context     (accept_context),
    .context_busy       (context_busy),
    .context_op         (context_op),
    .context_ew         (context_ew),
    .context_vs1        (context_vs1),
    .context_vs2        (context_vs2),
    .release_valid      (release_valid),
    .release_context    (release_context),
    .context_armed      (context_armed),
    .context_landed     (context_landed),
    .context_mask_sent  (context_mask_sent),
    .context_mask_buf   (context_mask_buf),
    .lane_staged_valid  (lane_staged_valid),
    .lane_staged_word   (lane_staged_word),
    .pf_valid           (pf_valid),
    .pf_slot            (pf_slot),
    .pf_reg             (pf_reg),
    .pf_full            (pf_full),
    .stg_valid          (stg_valid),
    .stg_kind           (stg_kind),
    .stg_word           (stg_word),
    .stg_ew             (stg_ew),
    .stg_buf            (stg_buf),
    .index_ready        (index_ready),
    .index_release      (index_release),
    .mask_release       (mask_release),
    .mask_command_valid (mask_command_valid),
    .mask_command_buf   (mask_command_buf),
    .mask_command_ew    (mask_command_ew),
    .capture_valid      (capture_valid),
    .write_valid        (write_valid),
    .write_word         (write_word),
    .read_valid         (read_valid),
    .read_address       (read_address)
  );

  // MASK PLANS
  logic [1:0]           plan_ready;
  logic [1:0][7:0][8:0] plan_base;
  logic [1:0][8:0]      plan_total;
  logic [1:0][7:0][2:0] plan_beat;
  logic [1:0][7:0]      plan_cross;

  vperm_plan u_plan (
    .clk                (clk),
    .rst_q              (rst_q),
    .rst_n              (rst_n),
    .mask_command_valid (mask_command_valid),
    .mask_command_buf   (mask_command_buf),
    .mask_command_ew    (mask_command_ew),
    .mask_release       (mask_release),
    .lane_mask_valid    (lane_mask_valid),
    .lane_mask_count    (lane_mask_count),
    .plan_ready         (plan_ready),
    .plan_base          (plan_base),
    .plan_total         (plan_total),
    .plan_beat          (plan_beat),
    .plan_cross         (plan_cross)
  );

  // WINDOWS
  logic                       credit_ok;
  logic                       reserve;
  logic                       window_event;
  logic                       stall_event;
  logic [1:0]                 win_valid;
  logic [1:0][2:0]            win_op;
  logic [1:0][1:0]            win_ew;
  logic [1:0][MODE_BITS-1:0]  win_mode;
  logic [1:0]                 win_variant;
  logic [1:0]                 win_null;
  logic [1:0]                 win_operand;
  logic [1:0][2:0]            win_row;
  logic [1:0][2:0]            win_target;
  logic [1:0]                 win_first;
  logic [1:0]                 win_last;
  logic [1:0][10:0]           win_offset;
  logic [1:0]                 win_buf;
  logic [1:0][8:0]            win_base;
  logic [1:0][8:0]            win_total;
  logic [1:0]                 beat_valid;
  logic [1:0][7:0]            beat_addr;
  logic [1:0]                 beat_last;

  vperm_window u_window (
    .clk               (clk),
    .rst_q             (rst_q),
    .rst_n             (rst_n),
    .context_busy      (context_busy),
    .context_op        (context_op),
    .context_ew        (context_ew),
    .context_vd        (context_vd),
    .context_variant   (context_variant),
    .context_amount    (context_amount),
    .context_mode      (context_mode),
    .context_armed     (context_armed),
    .context_landed    (context_landed),
    .context_mask_sent (context_mask_sent),
    .context_mask_buf  (context_mask_buf),
    .release_valid     (release_valid),
    .release_context   (release_context),
    .index_ready       (index_ready),
    .index_release     (index_release),
    .plan_ready        (plan_ready),
    .plan_base         (plan_base),
    .plan_total        (plan_total),
    .plan_beat         (plan_beat),
    .plan_cross        (plan_cross),
    .mask_release      (mask_release),
    .credit_ok         (credit_ok),
    .reserve           (reserve),
    .window_event      (window_event),
    .stall_event       (stall_event),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .win_valid         (win_valid),
    .win_op            (win_op),
    .win_ew            (win_ew),
    .win_mode          (win_mode),
    .win_variant       (win_variant),
    .win_null          (win_null),
    .win_operand       (win_operand),
    .win_row           (win_row),
    .win_target        (win_target),
    .win_first         (win_first),
    .win_last          (win_last),
    .win_offset        (win_offset),
    .win_buf           (win_buf),
    .win_base          (win_base),
    .win_total         (win_total),
    .beat_valid        (beat_valid),
    .beat_addr         (beat_addr),
    .beat_last         (beat_last)
  );

  vperm_credit u_credit (
    .clk          (clk),
    .rst_q        (rst_q),
    .rst_n        (rst_n),
    .reserve      (reserve),
    .lane_written (lane_written),
    .credit_ok    (credit_ok)
  );

  // TRANSPOSE BUFFER
  logic [255:0] win_data_west;
  logic [255:0] win_data_east;

  vperm_tbuf u_tbuf (
    .clk           (clk),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .capture_valid (capture_valid),
    .src_data      (lane_src_data),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .win_data_west (win_data_west),
    .win_data_east (win_data_east)
  );

  // WAKEUP
  vperm_wakeup u_wakeup (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_q            (rst_q),
    .lane_commit      (lane_commit),
    .lane_commit_last (lane_commit_last),
    .tag_head         (tag_head),
    .tag_empty        (tag_empty),
    .tag_pop          (tag_pop),
    .wakeup_valid     (wakeup_valid),
    .wakeup_tag       (wakeup_tag)
  );

  // COUNTERS AND AXI
  logic [31:0] count_uops;
  logic [31:0] count_wakeups;
  logic [31:0] count_windows;
  logic [31:0] count_stalls;
  logic [31:0] count_refused;

  vperm_counters u_counters (
    .clk          (clk),
    .rst_q        (rst_q),
    .accept       (accept),
    .wakeup       (wakeup_valid),
    .window       (window_event),
    .stall        (stall_event),
    .lane_refused (lane_refused),
    .uops         (count_uops),
    .wakeups      (count_wakeups),
    .windows      (count_windows),
    .stalls       (count_stalls),
    .refused      (count_refused)
  );

  // STATUS
  // The tag leaves its queue when the wakeup register loads, so the micro-op counts as in flight until the wakeup cycle ends.
  assign status_busy = in_flight | wakeup_valid;

  vperm_axi u_axi (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_reset    (!rst_q),
    .in_flight     (status_busy),
    .uops          (count_uops),
    .wakeups       (count_wakeups),
    .windows       (count_windows),
    .stalls        (count_stalls),
    .refused       (count_refused),
    .mode          (mode),
    .serial        (serial)
  );

  // LANES
  // Lane 1 and lane 2 meet across the top on their inner links, lanes 0 and 3 see an idle outer link.
  logic [LANES-1:0]       inner_valid;
  logic [LANES-1:0][1:0]  inner_lane;
  logic [LANES-1:0][63:0] inner_mask;
  logic [LANES-1:0]       outer_valid;
  logic [LANES-1:0][1:0]  outer_lane;
  logic [LANES-1:0][63:0] outer_mask;

  vperm_lane u_lane0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:0]),
    .scan_out             (scan_out[15:0]),
    .lane_index           (2'd0),
    .rf_rd_req            (rf_rd_req[0]),
    .rf_rd_addr           (rf_rd_addr[7:0]),
    .rf_rd_gnt            (rf_rd_gnt[0]),
    .rf_rd_data           (rf_rd_data[63:0]),
    .rf_wr_slot           (rf_wr_slot[0]),
    .rf_wr_en             (rf_wr_en[0]),
    .rf_wr_addr           (rf_wr_addr[7:0]),
    .rf_wr_data           (rf_wr_data[63:0]),
    .rf_wr_be             (rf_wr_be[7:0]),
    .seq_pf_valid         (pf_valid[0]),
    .seq_pf_slot          (pf_slot[0]),
    .seq_pf_reg           (pf_reg[0]),
    .seq_pf_full          (pf_full[0]),
    .seq_stg_valid        (stg_valid[0]),
    .seq_stg_kind         (stg_kind[0]),
    .seq_stg_word         (stg_word[0]),
    .seq_stg_ew           (stg_ew[0]),
    .seq_stg_buf          (stg_buf[0]),
    .seq_beat_valid       (beat_valid[0]),
    .seq_beat_addr        (beat_addr[0]),
    .seq_beat_last        (beat_last[0]),
    .win_cmd_valid        (win_valid[0]),
    .win_cmd_op           (win_op[0]),
    .win_cmd_ew           (win_ew[0]),
    .win_cmd_mode         (win_mode[0]),
    .win_cmd_variant      (win_variant[0]),
    .win_cmd_null         (win_null[0]),
    .win_cmd_operand      (win_operand[0]),
    .win_cmd_row          (win_row[0]),
    .win_cmd_target       (win_target[0]),
    .win_cmd_first        (win_first[0]),
    .win_cmd_last         (win_last[0]),
    .win_cmd_offset       (win_offset[0]),
    .win_cmd_buf          (win_buf[0]),
    .win_cmd_base         (win_base[0]),
    .win_cmd_total        (win_total[0]),
    .win_data             (win_data_west),
    .src_valid            (lane_src_valid[0]),
    .src_data             (lane_src_data[63:0]),
    .stat_staged_valid    (lane_staged_valid[0]),
    .stat_staged_word     (lane_staged_word[0]),
    .stat_mask_valid      (lane_mask_valid[0]),
    .stat_mask_count      (lane_mask_count[0]),
    .stat_commit          (lane_commit[0]),
    .stat_commit_last     (lane_commit_last[0]),
    .stat_written         (lane_written[0]),
    .stat_refused         (lane_refused[0]),
    .spill_inner_tx_valid (inner_valid[0]),
    .spill_inner_tx_lane  (inner_lane[0]),
    .spill_inner_tx_mask  (inner_mask[0]),
    .spill_inner_rx_valid (outer_valid[1]),
    .spill_inner_rx_lane  (outer_lane[1]),
    .spill_inner_rx_mask  (outer_mask[1]),
    .spill_outer_tx_valid (outer_valid[0]),
    .spill_outer_tx_lane  (outer_lane[0]),
    .spill_outer_tx_mask  (outer_mask[0]),
    .spill_outer_rx_valid (1'b0),
    .spill_outer_rx_lane  (2'd0),
    .spill_outer_rx_mask  (64'd0)
  );

  vperm_lane u_lane1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[31:16]),
    .scan_out             (scan_out[31:16]),
    .lane_index           (2'd1),
    .rf_rd_req            (rf_rd_req[1]),
    .rf_rd_addr           (rf_rd_addr[15:8]),
    .rf_rd_gnt            (rf_rd_gnt[1]),
    .rf_rd_data           (rf_rd_data[127:64]),
    .rf_wr_slot           (rf_wr_slot[1]),
    .rf_wr_en             (rf_wr_en[1]),
    .rf_wr_addr           (rf_wr_addr[15:8]),
    .rf_wr_data           (rf_wr_data[127:64]),
    .rf_wr_be             (rf_wr_be[15:8]),
    .seq_pf_valid         (pf_valid[0]),
    .seq_pf_slot          (pf_slot[0]),
    .seq_pf_reg           (pf_reg[0]),
    .seq_pf_full          (pf_full[0]),
    .seq_stg_valid        (stg_valid[0]),
    .seq_stg_kind         (stg_kind[0]),
    .seq_stg_word         (stg_word[0]),
    .seq_stg_ew           (stg_ew[0]),
    .seq_stg_buf          (stg_buf[0]),
    .seq_beat_valid       (beat_valid[0]),
    .seq_beat_addr        (beat_addr[0]),
    .seq_beat_last        (beat_last[0]),
    .win_cmd_valid        (win_valid[0]),
    .win_cmd_op           (win_op[0]),
    .win_cmd_ew           (win_ew[0]),
    .win_cmd_mode         (win_mode[0]),
    .win_cmd_variant      (win_variant[0]),
    .win_cmd_null         (win_null[0]),
    .win_cmd_operand      (win_operand[0]),
    .win_cmd_row          (win_row[0]),
    .win_cmd_target       (win_target[0]),
    .win_cmd_first        (win_first[0]),
    .win_cmd_last         (win_last[0]),
    .win_cmd_offset       (win_offset[0]),
    .win_cmd_buf          (win_buf[0]),
    .win_cmd_base         (win_base[0]),
    .win_cmd_total        (win_total[0]),
    .win_data             (win_data_west),
    .src_valid            (lane_src_valid[1]),
    .src_data             (lane_src_data[127:64]),
    .stat_staged_valid    (lane_staged_valid[1]),
    .stat_staged_word     (lane_staged_word[1]),
    .stat_mask_valid      (lane_mask_valid[1]),
    .stat_mask_count      (lane_mask_count[1]),
    .stat_commit          (lane_commit[1]),
    .stat_commit_last     (lane_commit_last[1]),
    .stat_written         (lane_written[1]),
    .stat_refused         (lane_refused[1]),
    .spill_inner_tx_valid (inner_valid[1]),
    .spill_inner_tx_lane  (inner_lane[1]),
    .spill_inner_tx_mask  (inner_mask[1]),
    .spill_inner_rx_valid (inner_valid[2]),
    .spill_inner_rx_lane  (inner_lane[2]),
    .spill_inner_rx_mask  (inner_mask[2]),
    .spill_outer_tx_valid (outer_valid[1]),
    .spill_outer_tx_lane  (outer_lane[1]),
    .spill_outer_tx_mask  (outer_mask[1]),
    .spill_outer_rx_valid (inner_valid[0]),
    .spill_outer_rx_lane  (inner_lane[0]),
    .spill_outer_rx_mask  (inner_mask[0])
  );

  vperm_lane u_lane2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[47:32]),
    .scan_out             (scan_out[47:32]),
    .lane_index           (2'd2),
    .rf_rd_req            (rf_rd_req[2]),
    .rf_rd_addr           (rf_rd_addr[23:16]),
    .rf_rd_gnt            (rf_rd_gnt[2]),
    .rf_rd_data           (rf_rd_data[191:128]),
    .rf_wr_slot           (rf_wr_slot[2]),
    .rf_wr_en             (rf_wr_en[2]),
    .rf_wr_addr           (rf_wr_addr[23:16]),
    .rf_wr_data           (rf_wr_data[191:128]),
    .rf_wr_be             (rf_wr_be[23:16]),
    .seq_pf_valid         (pf_valid[1]),
    .seq_pf_slot          (pf_slot[1]),
    .seq_pf_reg           (pf_reg[1]),
    .seq_pf_full          (pf_full[1]),
    .seq_stg_valid        (stg_valid[1]),
    .seq_stg_kind         (stg_kind[1]),
    .seq_stg_word         (stg_word[1]),
    .seq_stg_ew           (stg_ew[1]),
    .seq_stg_buf          (stg_buf[1]),
    .seq_beat_valid       (beat_valid[1]),
    .seq_beat_addr        (beat_addr[1]),
    .seq_beat_last        (beat_last[1]),
    .win_cmd_valid        (win_valid[1]),
    .win_cmd_op           (win_op[1]),
    .win_cmd_ew           (win_ew[1]),
    .win_cmd_mode         (win_mode[1]),
    .win_cmd_variant      (win_variant[1]),
    .win_cmd_null         (win_null[1]),
    .win_cmd_operand      (win_operand[1]),
    .win_cmd_row          (win_row[1]),
    .win_cmd_target       (win_target[1]),
    .win_cmd_first        (win_first[1]),
    .win_cmd_last         (win_last[1]),
    .win_cmd_offset       (win_offset[1]),
    .win_cmd_buf          (win_buf[1]),
    .win_cmd_base         (win_base[1]),
    .win_cmd_total        (win_total[1]),
    .win_data             (win_data_east),
    .src_valid            (lane_src_valid[2]),
    .src_data             (lane_src_data[191:128]),
    .stat_staged_valid    (lane_staged_valid[2]),
    .stat_staged_word     (lane_staged_word[2]),
    .stat_mask_valid      (lane_mask_valid[2]),
    .stat_mask_count      (lane_mask_count[2]),
    .stat_commit          (lane_commit[2]),
    .stat_commit_last     (lane_commit_last[2]),
    .stat_written         (lane_written[2]),
    .stat_refused         (lane_refused[2]),
    .spill_inner_tx_valid (inner_valid[2]),
    .spill_inner_tx_lane  (inner_lane[2]),
    .spill_inner_tx_mask  (inner_mask[2]),
    .spill_inner_rx_valid (inner_valid[1]),
    .spill_inner_rx_lane  (inner_lane[1]),
    .spill_inner_rx_mask  (inner_mask[1]),
    .spill_outer_tx_valid (outer_valid[2]),
    .spill_outer_tx_lane  (outer_lane[2]),
    .spill_outer_tx_mask  (outer_mask[2]),
    .spill_outer_rx_valid (inner_valid[3]),
    .spill_outer_rx_lane  (inner_lane[3]),
    .spill_outer_rx_mask  (inner_mask[3])
  );

  vperm_lane u_lane3 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[63:48]),
    .scan_out             (scan_out[63:48]),
    .lane_index           (2'd3),
    .rf_rd_req            (rf_rd_req[3]),
    .rf_rd_addr           (rf_rd_addr[31:24]),
    .rf_rd_gnt            (rf_rd_gnt[3]),
    .rf_rd_data           (rf_rd_data[255:192]),
    .rf_wr_slot           (rf_wr_slot[3]),
    .rf_wr_en             (rf_wr_en[3]),
    .rf_wr_addr           (rf_wr_addr[31:24]),
    .rf_wr_data           (rf_wr_data[255:192]),
    .rf_wr_be             (rf_wr_be[31:24]),
    .seq_pf_valid         (pf_valid[1]),
    .seq_pf_slot          (pf_slot[1]),
    .seq_pf_reg           (pf_reg[1]),
    .seq_pf_full          (pf_full[1]),
    .seq_stg_valid        (stg_valid[1]),
    .seq_stg_kind         (stg_kind[1]),
    .seq_stg_word         (stg_word[1]),
    .seq_stg_ew           (stg_ew[1]),
    .seq_stg_buf          (stg_buf[1]),
    .seq_beat_valid       (beat_valid[1]),
    .seq_beat_addr        (beat_addr[1]),
    .seq_beat_last        (beat_last[1]),
    .win_cmd_valid        (win_valid[1]),
    .win_cmd_op           (win_op[1]),
    .win_cmd_ew           (win_ew[1]),
    .win_cmd_mode         (win_mode[1]),
    .win_cmd_variant      (win_variant[1]),
    .win_cmd_null         (win_null[1]),
    .win_cmd_operand      (win_operand[1]),
    .win_cmd_row          (win_row[1]),
    .win_cmd_target       (win_target[1]),
    .win_cmd_first        (win_first[1]),
    .win_cmd_last         (win_last[1]),
    .win_cmd_offset       (win_offset[1]),
    .win_cmd_buf          (win_buf[1]),
    .win_cmd_base         (win_base[1]),
    .win_cmd_total        (win_total[1]),
    .win_data             (win_data_east),
    .src_valid            (lane_src_valid[3]),
    .src_data             (lane_src_data[255:192]),
    .stat_staged_valid    (lane_staged_valid[3]),
    .stat_staged_word     (lane_staged_word[3]),
    .stat_mask_valid      (lane_mask_valid[3]),
    .stat_mask_count      (lane_mask_count[3]),
    .stat_commit          (lane_commit[3]),
    .stat_commit_last     (lane_commit_last[3]),
    .stat_written         (lane_written[3]),
    .stat_refused         (lane_refused[3]),
    .spill_inner_tx_valid (inner_valid[3]),
    .spill_inner_tx_lane  (inner_lane[3]),
    .spill_inner_tx_mask  (inner_mask[3]),
    .spill_inner_rx_valid (outer_valid[2]),
    .spill_inner_rx_lane  (outer_lane[2]),
    .spill_inner_rx_mask  (outer_mask[2]),
    .spill_outer_tx_valid (outer_valid[3]),
    .spill_outer_tx_lane  (outer_lane[3]),
    .spill_outer_tx_mask  (outer_mask[3]),
    .spill_outer_rx_valid (1'b0),
    .spill_outer_rx_lane  (2'd0),
    .spill_outer_rx_mask  (64'd0)
  );

  // CHECKS
  // The lanes clear their slices on the pin and the top its commands on rst_q, so the check waits a
  // cycle after either was low.
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) $past(rst_q) && $past(rst_n) |-> lane_src_valid == {LANES{capture_valid}})
    else $error("source slices out of step with the source commands");

endmodule
