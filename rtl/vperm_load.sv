// Prefetch commands, staged-word tracking and the staging read commands (index, mask, source).
module vperm_load
  import vperm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_q,
  input  logic                          rst_n,

  // CONTEXTS
  input  logic                          accept,
  input  logic [1:0]                    accept_context,
  input  logic [CONTEXTS-1:0]           context_busy,
  input  logic [CONTEXTS-1:0][2:0]      context_op,
  input  logic [CONTEXTS-1:0][1:0]      context_ew,
  input  logic [CONTEXTS-1:0][4:0]      context_vs1,
  input  logic [CONTEXTS-1:0][4:0]      context_vs2,
  input  logic                          release_valid,
  input  logic [1:0]                    release_context,
  output logic [CONTEXTS-1:0]           context_armed,
  output logic [CONTEXTS-1:0]           context_landed,
  output logic [CONTEXTS-1:0]           context_mask_sent,
  output logic [CONTEXTS-1:0]           context_mask_buf,

  // LANE STATUS
  input  logic [LANES-1:0]              lane_staged_valid,
  input  logic [LANES-1:0][5:0]         lane_staged_word,

  // PREFETCH COMMAND, ONE COPY PER SIDE
  output logic [1:0]                    pf_valid,
  output logic [1:0][2:0]               pf_slot,
  output logic [1:0][4:0]               pf_reg,
  output logic [1:0]                    pf_full,

  // STAGING COMMAND, ONE COPY PER SIDE
  output logic [1:0]                    stg_valid,
  output logic [1:0][1:0]               stg_kind,
  output logic [1:0][5:0]               stg_word,
  output logic [1:0][1:0]               stg_ew,
  output logic [1:0]                    stg_buf,

  // INDEX AND MASK REGISTERS
  output logic [1:0]                    index_ready,
  input  logic [1:0]                    index_release,
  input  logic [1:0]                    mask_release,
  output logic                          mask_command_valid,
  output logic                          mask_command_buf,
  output logic [1:0]                    mask_command_ew,

  // TRANSPOSE-BUFFER WRITE
  output logic                          capture_valid,
  output logic                          write_valid,
  output logic [5:0]                    write_word,
  input  logic                          read_valid,
  input  logic [5:0]                    read_address
);

  // LANE STATUS REGISTERS
  logic [LANES-1:0]      staged_valid_q;
  logic [LANES-1:0][5:0] staged_word_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      staged_valid_q <= '0;
    end else begin
      staged_valid_q <= lane_staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    staged_word_q <= lane_staged_word;
  end

  // PREFETCH
  logic [1:0] pf_pointer;
  logic       pf_phase;
  logic [2:0] pf_op;
  logic       pf_candidate;
  logic       pf_pair;
  logic       pf_send;
  logic       pf_done;
  logic [2:0] pf_slot_next;

  assign pf_op = context_op[pf_pointer];
  assign pf_candidate = context_busy[pf_pointer] & !context_armed[pf_pointer];
  assign pf_pair = pf_op != OP_SLIDEUP && pf_op != OP_SLIDEDOWN;
  assign pf_send = pf_candidate && pf_op != OP_NOP;
  assign pf_done = pf_candidate && (pf_op == OP_NOP || !pf_pair || pf_phase);
  assign pf_slot_next = {pf_pointer, pf_phase};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pf_pointer <= '0;
      pf_phase <= 1'b0;
      pf_valid <= '0;
      context_armed <= '0;
    end else begin
      pf_valid <= {2{pf_send}};
      if (pf_done) begin
        context_armed[pf_pointer] <= 1'b1;
        pf_pointer <= pf_pointer + 1'b1;
        pf_phase <= 1'b0;
      end else if (pf_send) begin
        pf_phase <= 1'b1;
      end
      if (accept) begin
        context_armed[accept_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      pf_slot[side] <= pf_slot_next;
      pf_reg[side] <= pf_phase ? context_vs1[pf_pointer] : context_vs2[pf_pointer];
      pf_full[side] <= !(pf_phase && (pf_op == OP_COMPRESS || pf_op == OP_EXPAND));
    end
  end

  // STAGED WORDS
  // A prefetch clears its slot in every lane to drop reports left from the slot's previous use.
  logic [LANES-1:0][63:0] staged;
  logic [63:0]            staged_all;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      staged <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 64; w++) begin
          if (pf_send && pf_slot_next == 3'(w >> 3)) begin
            staged[l][w] <= 1'b0;
          end else if (staged_valid_q[l] && staged_word_q[l] == 6'(w)) begin
            staged[l][w] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    staged_all = '1;
    for (int l = 0; l < LANES; l++) begin
      staged_all &= staged[l];
    end
  end

  // INDEX COMMANDS
  logic [1:0]          index_pointer;
  logic [2:0]          index_beat;
  logic [CONTEXTS-1:0] index_done;
  logic [1:0]          index_busy;
  logic                index_candidate;
  logic                index_gather;
  logic [5:0]          index_word;
  logic                index_send;
  logic                index_finish;

  assign index_candidate = context_busy[index_pointer] & context_armed[index_pointer] & !index_done[index_pointer];
  assign index_gather = context_op[index_pointer] == OP_GATHER;
  assign index_word = {index_pointer, 1'b1, index_beat};
  assign index_send = index_candidate && index_gather && staged_all[index_word] && !index_busy[index_beat[0]];
  assign index_finish = index_candidate && (!index_gather || (index_send && index_beat == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      index_pointer <= '0;
      index_beat <= '0;
      index_done <= '0;
      index_busy <= '0;
      index_ready <= '0;
    end else begin
      if (index_finish) begin
        index_done[index_pointer] <= 1'b1;
        index_pointer <= index_pointer + 1'b1;
      end
      if (index_send) begin
        index_beat <= index_beat + 1'b1;
      end
      if (accept) begin
        index_done[accept_context] <= 1'b0;
      end
      for (int b = 0; b < 2; b++) begin
        if (index_release[b]) begin
          index_busy[b] <= 1'b0;
        end else if (index_send && index_beat[0] == b[0]) begin
          index_busy[b] <= 1'b1;
        end
      end
      // Ready follows busy by one cycle, which puts the first window command two cycles behind the index command.
      index_ready <= index_busy & ~index_release;
    end
  end

  // MASK COMMANDS
  // Mask commands are spaced three cycles apart because each one occupies the spill links for three cycles.
  logic [1:0]          mask_pointer;
  logic                mask_next;
  logic [1:0]          mask_gap;
  logic [1:0]          mask_busy;
  logic                mask_candidate;
  logic                mask_op;
  logic [5:0]          mask_word;
  logic                mask_send;
  logic                mask_finish;

  assign mask_candidate = context_busy[mask_pointer] & context_armed[mask_pointer] & !context_mask_sent[mask_pointer];
  assign mask_op = context_op[mask_pointer] == OP_COMPRESS || context_op[mask_pointer] == OP_EXPAND;
  assign mask_word = {mask_pointer, 1'b1, 3'd0};
  assign mask_send = mask_candidate && mask_op && staged_all[mask_word] && !mask_busy[mask_next]
                     && mask_gap == 2'd0 && !index_send;
  assign mask_finish = mask_candidate && (!mask_op || mask_send);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mask_pointer <= '0;
      mask_next <= 1'b0;
      mask_gap <= '0;
      mask_busy <= '0;
      context_mask_sent <= '0;
    end else begin
      if (mask_finish) begin
        context_mask_sent[mask_pointer] <= 1'b1;
        mask_pointer <= mask_pointer + 1'b1;
      end
      if (accept) begin
        context_mask_sent[accept_context] <= 1'b0;
      end
      if (mask_send) begin
        mask_next <= !mask_next;
        mask_gap <= 2'd2;
      end else if (mask_gap != 2'd0) begin
        mask_gap <= mask_gap - 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (mask_release[b]) begin
          mask_busy[b] <= 1'b0;
        end else if (mask_send && mask_next == b[0]) begin
          mask_busy[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_send) begin
      context_mask_buf[mask_pointer] <= mask_next;
    end
  end

  // SOURCE COMMANDS
  logic [1:0]          load_pointer;
  logic                load_operand;
  logic [2:0]          load_beat;
  logic [CONTEXTS-1:0] loaded;
  logic [2:0]          load_op;
  logic                load_candidate;
  logic                load_pair;
  logic [5:0]          load_word;
  logic                load_send;
  logic                load_last;
  logic                load_skip;

  assign load_op = context_op[load_pointer];
  assign load_candidate = context_busy[load_pointer] & context_armed[load_pointer] & !loaded[load_pointer];
  assign load_pair = load_op == OP_ZIP || load_op == OP_UNZIP;
  assign load_word = {load_pointer, load_operand, load_beat};
  assign load_send = load_candidate && load_op != OP_NOP && staged_all[load_word] && !index_send && !mask_send;
  assign load_last = load_beat == 3'd7 && (load_operand || !load_pair);
  assign load_skip = load_candidate && load_op == OP_NOP;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      load_pointer <= '0;
      load_operand <= 1'b0;
      load_beat <= '0;
      loaded <= '0;
    end else begin
      if (load_skip || (load_send && load_last)) begin
        loaded[load_pointer] <= 1'b1;
        load_pointer <= load_pointer + 1'b1;
        load_operand <= 1'b0;
        load_beat <= '0;
      end else if (load_send) begin
        load_beat <= load_beat + 1'b1;
        if (load_beat == 3'd7) begin
          load_operand <= 1'b1;
        end
      end
      if (accept) begin
        loaded[accept_context] <= 1'b0;
      end
    end
  end

  // STAGING COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stg_valid <= '0;
      mask_command_valid <= 1'b0;
    end else begin
      stg_valid <= {2{index_send | mask_send | load_send}};
      mask_command_valid <= mask_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (index_send) begin
        stg_kind[side] <= STG_INDEX;
        stg_word[side] <= index_word;
      end else if (mask_send) begin
        stg_kind[side] <= STG_MASK;
        stg_word[side] <= mask_word;
      end else begin
        stg_kind[side] <= STG_SOURCE;
        stg_word[side] <= load_word;
      end
      stg_ew[side] <= context_ew[mask_pointer];
      stg_buf[side] <= index_send ? index_beat[0] : mask_next;
    end
    mask_command_buf <= mask_next;
    mask_command_ew <= context_ew[mask_pointer];
  end

  // SOURCE PIPELINE
  // Stage 0 is the command at the lane pins, stage 3 the returned slices, stage 4 the bank write.
  logic [4:0]      source_valid;
  logic [3:0]      source_last;
  logic [4:0][5:0] source_word;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      source_valid <= '0;
    end else begin
      source_valid <= {source_valid[3:0], load_send};
    end
  end

  always_ff @(posedge clk) begin
    source_last <= {source_last[2:0], load_last};
    source_word <= {source_word[3:0], load_word};
  end

  assign capture_valid = source_valid[3];
  assign write_valid = source_valid[4];
  assign write_word = source_word[4];

  // Landed is set one cycle before the bank write. The first window then reads the bank in the cycle after the write.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      context_landed <= '0;
    end else begin
      if (source_valid[3] && source_last[3]) begin
        context_landed[source_word[3][5:4]] <= 1'b1;
      end
      if (load_skip) begin
        context_landed[load_pointer] <= 1'b1;
      end
      if (accept) begin
        context_landed[accept_context] <= 1'b0;
      end
    end
  end

  // CHECKS
  logic [4:0] pending_same;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      pending_same[k] = source_valid[k] && source_word[k][5:4] == read_address[5:4];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) $onehot0({index_send, mask_send, load_send}))
    else $error("more than one staging command in a cycle");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
                   read_valid |-> context_landed[read_address[5:4]] && pending_same == '0)
    else $error("window reads a row before its load landed");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
                   release_valid |-> context_armed[release_context] && loaded[release_context]
                                     && context_landed[release_context] && index_done[release_context]
                                     && context_mask_sent[release_context])
    else $error("context released before every scheduler passed it");
  for (genvar l = 0; l < LANES; l++) begin : g_staged_check
    assert property (@(posedge clk) disable iff (!rst_q || !rst_n) staged_valid_q[l] |-> !staged[l][staged_word_q[l]])
      else $error("staging word reported twice");
  end

endmodule
