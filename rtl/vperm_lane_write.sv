// Lane result queue, slot commitment and register-file write-back.
module vperm_lane_write
  import vperm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,
  input  logic        scan_en,
  input  logic        test_mode,

  // BEAT ANNOUNCEMENT
  input  logic        seq_beat_valid,
  input  logic [7:0]  seq_beat_addr,
  input  logic        seq_beat_last,

  // COMPLETE BEAT
  input  logic        done_valid,
  input  logic [63:0] done_data,
  input  logic [7:0]  done_enables,

  // REGISTER FILE WRITE PORT
  input  logic        rf_wr_slot,
  output logic        rf_wr_en,
  output logic [7:0]  rf_wr_addr,
  output logic [63:0] rf_wr_data,
  output logic [7:0]  rf_wr_be,

  // STATUS
  output logic        stat_commit,
  output logic        stat_commit_last,
  output logic        stat_written
);

  localparam int GROUPS = QUEUE_DEPTH / 8;

  // Pointers carry one bit above the queue index so that a full queue differs from an empty one.
  logic [6:0] announce_count;
  logic [6:0] commit_count;
  logic [6:0] write_count;

  // ANNOUNCEMENT REGISTER
  logic       announce_valid;
  logic [7:0] announce_addr;
  logic       announce_last;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      announce_valid <= 1'b0;
    end else begin
      announce_valid <= seq_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    announce_addr <= seq_beat_addr;
    announce_last <= seq_beat_last;
  end

  // DESTINATION AND BYTE-ENABLE ARRAYS
  logic [5:0] commit_index;
  logic [5:0] read_index;
  logic [7:0] group_addr [GROUPS];
  logic [7:0] group_enables [GROUPS];
  logic       group_last [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic       destination_write;
    logic       enables_write;
    logic       destination_clk;
    logic       enables_clk;
    logic [7:0] addr [8];
    logic       last [8];
    logic [7:0] enables [8];

    assign destination_write = announce_valid && announce_count[5:3] == 3'(g);
    assign enables_write = done_valid && write_count[5:3] == 3'(g);

    vperm_clock_gate u_gate_destination (
      .clk       (clk),
      .enable    (destination_write),
      .scan_en   (scan_en),
      .gated_clk (destination_clk)
    );

    vperm_clock_gate u_gate_enables (
      .clk       (clk),
      .enable    (enables_write),
      .scan_en   (scan_en),
      .gated_clk (enables_clk)
    );

    always_ff @(posedge destination_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (destination_write && announce_count[2:0] == 3'(i)) begin
          addr[i] <= announce_addr;
          last[i] <= announce_last;
        end
      end
    end

    always_ff @(posedge enables_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (enables_write && write_count[2:0] == 3'(i)) begin
          enables[i] <= done_enables;
        end
      end
    end

    assign group_addr[g] = addr[read_index[2:0]];
    assign group_enables[g] = enables[read_index[2:0]];
    assign group_last[g] = last[commit_index[2:0]];
  end

  // ANNOUNCE AND WRITE POINTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      announce_count <= '0;
      write_count <= '0;
    end else begin
      if (announce_valid) begin
        announce_count <= announce_count + 7'd1;
      end
      if (done_valid) begin
        write_count <= write_count + 7'd1;
      end
    end
  end

  // SLOT COMMITMENT
  // The offered slot goes straight into the commit register, because the wakeup path has no spare stage.
  logic       waiting;
  logic       commit_take;
  logic [5:1] writeback_valid;
  logic [6:0] writeback_seq [5:1];

  assign commit_index = commit_count[5:0];
  assign waiting = announce_count != commit_count;
  assign commit_take = rst_n && rf_wr_slot && waiting;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      commit_count <= '0;
      writeback_valid <= '0;
      stat_commit_last <= 1'b0;
    end else begin
      if (commit_take) begin
        commit_count <= commit_count + 7'd1;
      end
      writeback_valid <= {writeback_valid[4:1], commit_take};
      stat_commit_last <= commit_take && group_last[commit_index[5:3]];
    end
  end

  always_ff @(posedge clk) begin
    writeback_seq[1] <= commit_count;
    for (int i = 2; i <= 5; i++) begin
      writeback_seq[i] <= writeback_seq[i-1];
    end
  end

  assign stat_commit = writeback_valid[1];
  assign read_index = writeback_seq[5][5:0];

  // RESULT QUEUE SRAM
  logic [63:0] queue_data;

  vperm_sram_64x64 u_queue_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (writeback_valid[4]),
    .rd_addr   (writeback_seq[4][5:0]),
    .rd_data   (queue_data),
    .wr_en     (done_valid),
    .wr_addr   (write_count[5:0]),
    .wr_data   (done_data)
  );

  // WRITE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rf_wr_en <= 1'b0;
      stat_written <= 1'b0;
    end else begin
      rf_wr_en <= rst_n && writeback_valid[5];
      stat_written <= rst_n && rf_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid[5]) begin
      rf_wr_addr <= group_addr[read_index[5:3]];
      rf_wr_be <= group_enables[read_index[5:3]];
      rf_wr_data <= queue_data;
    end
  end

  // ASSERTIONS
  // The read and retire counters serve only the checks below, so synthesis removes them.
  logic [6:0] read_count;
  logic [6:0] retire_count;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_count <= '0;
      retire_count <= '0;
    end else begin
      if (writeback_valid[4]) begin
        read_count <= read_count + 7'd1;
      end
      if (writeback_valid[5]) begin
        retire_count <= retire_count + 7'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
      writeback_valid[4] |-> 7'(write_count - writeback_seq[4]) != 7'd0 && 7'(write_count - writeback_seq[4]) <= 7'd64)
    else $error("queue entry read before its beat was written");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
      done_valid |-> 7'(write_count - read_count) < 7'd64 || (writeback_valid[4] && 7'(write_count - read_count) == 7'd64))
    else $error("result queue overflow");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) 7'(announce_count - retire_count) <= 7'd64)
    else $error("destination array overflow");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) 7'(announce_count - commit_count) <= 7'd64)
    else $error("more than 64 announced beats without a slot");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) rf_wr_en |-> $past(rf_wr_slot, 6) && $past(stat_commit, 5))
    else $error("write without a committed slot six cycles earlier");

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
      $past(stat_commit, 5) && $past(rst_q, 4) && $past(rst_q, 3) && $past(rst_q, 2) && $past(rst_q, 1) && rst_q |-> rf_wr_en)
    else $error("committed slot not written six cycles after its offer");

endmodule
