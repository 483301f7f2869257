// Window scheduler that reads one row a cycle in acceptance order and drives the window commands.
module vperm_window
  import vperm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_q,
  input  logic                             rst_n,

  // CONTEXTS
  input  logic [CONTEXTS-1:0]              context_busy,
  input  logic [CONTEXTS-1:0][2:0]         context_op,
  input  logic [CONTEXTS-1:0][1:0]         context_ew,
  input  logic [CONTEXTS-1:0][4:0]         context_vd,
  input  logic [CONTEXTS-1:0]              context_variant,
  input  logic [CONTEXTS-1:0][7:0]         context_amount,
  input  logic [CONTEXTS-1:0][MODE_BITS-1:0] context_mode,
  input  logic [CONTEXTS-1:0]              context_armed,
  input  logic [CONTEXTS-1:0]              context_landed,
  input  logic [CONTEXTS-1:0]              context_mask_sent,
  input  logic [CONTEXTS-1:0]              context_mask_buf,
  output logic                             release_valid,
  output logic [1:0]                       release_context,

  // INDEX REGISTERS, MASK PLANS AND CREDIT
  input  logic [1:0]                       index_ready,
  output logic [1:0]                       index_release,
  input  logic [1:0]                       plan_ready,
  input  logic [1:0][7:0][8:0]             plan_base,
  input  logic [1:0][8:0]                  plan_total,
  input  logic [1:0][7:0][2:0]             plan_beat,
  input  logic [1:0][7:0]                  plan_cross,
  output logic [1:0]                       mask_release,
  input  logic                             credit_ok,
  output logic                             reserve,

  // EVENTS
  output logic                             window_event,
  output logic                             stall_event,

  // BANK READ
  output logic                             read_valid,
  output logic [5:0]                       read_address,

  // WINDOW COMMAND, ONE COPY PER SIDE
  output logic [1:0]                       win_valid,
  output logic [1:0][2:0]                  win_op,
  output logic [1:0][1:0]                  win_ew,
  output logic [1:0][MODE_BITS-1:0]        win_mode,
  output logic [1:0]                       win_variant,
  output logic [1:0]                       win_null,
  output logic [1:0]                       win_operand,
  output logic [1:0][2:0]                  win_row,
  output logic [1:0][2:0]                  win_target,
  output logic [1:0]                       win_first,
  output logic [1:0]                       win_last,
  output logic [1:0][10:0]                 win_offset,
  output logic [1:0]                       win_buf,
  output logic [1:0][8:0]                  win_base,
  output logic [1:0][8:0]                  win_total,
  output logic [1:0]                       beat_valid,
  output logic [1:0][7:0]                  beat_addr,
  output logic [1:0]                       beat_last
);

  // STATE
  logic       active;
  logic [1:0] pointer;
  logic [5:0] count;
  logic [2:0] walk_row;     // compress source row
  logic       walk_cross;   // second window of that row
  logic       walk_null;    // null windows after the last target
  logic       walk_pad;     // idle up to 16 cycles
  logic [2:0] walk_target;  // target of the next null window
  logic [3:0] beats;

  // CURRENT MICRO-OP
  logic [2:0]      op;
  logic [1:0]      ew;
  logic [4:0]      vd;
  logic            variant;
  logic [7:0]      amount;
  logic            mask_buf;
  logic            gather;
  logic            compress;
  logic            expand;
  logic [7:0][8:0] base;
  logic [7:0][2:0] first_beat;
  logic [7:0]      crossing;

  assign op = context_op[pointer];
  assign ew = context_ew[pointer];
  assign vd = context_vd[pointer];
  assign variant = context_variant[pointer];
  assign amount = context_amount[pointer];
  assign mask_buf = context_mask_buf[pointer];
  assign gather = op == OP_GATHER;
  assign compress = op == OP_COMPRESS;
  assign expand = op == OP_EXPAND;
  assign base = plan_base[mask_buf];
  assign first_beat = plan_beat[mask_buf];
  assign crossing = plan_cross[mask_buf];

  // START
  logic start;
  logic go;

  assign start = !active && context_busy[pointer] && context_armed[pointer] && context_landed[pointer]
                 && (!gather || index_ready[0])
                 && (!(compress || expand) || (context_mask_sent[pointer] && plan_ready[mask_buf]));
  assign go = active || start;

  // POSITION
  logic [5:0] position;
  logic [2:0] row_now;
  logic       cross_now;
  logic       null_now;
  logic       pad_now;
  logic [2:0] null_target;

  assign position = active ? count : '0;
  assign row_now = active ? walk_row : '0;
  assign cross_now = active && walk_cross;
  assign null_now = active && walk_null;
  assign pad_now = active && walk_pad;
  assign null_target = walk_target;

  // WINDOW
  logic [10:0] offset;
  logic [5:0]  shift_rows;
  logic        partial;
  logic [2:0]  beat;
  logic        second;
  logic [6:0]  down_row;
  logic [7:0]  up_row;
  logic [3:0]  expand_row;
  logic [2:0]  compress_target;

  assign offset = 11'(amount) << ew;
  assign shift_rows = offset[10:5];
  assign partial = |offset[4:0];
  assign beat = position[3:1];
  assign second = position[0];
  assign down_row = 7'(beat) + 7'(shift_rows) + 7'(second);
  assign up_row = 8'(beat) + 8'(second) - 8'(shift_rows) - 8'(partial);
  assign expand_row = 4'(first_beat[beat]) + 4'(second);
  assign compress_target = first_beat[row_now] + 3'(cross_now);

  logic       pad;
  logic       is_null;
  logic       operand;
  logic [2:0] row;
  logic [2:0] target;
  logic       first;
  logic       last;
  logic [8:0] window_base;

  always_comb begin
    pad = 1'b0;
    is_null = 1'b0;
    operand = 1'b0;
    row = '0;
    target = beat;
    first = !second;
    last = second;
    window_base = '0;
    case (op)
      OP_GATHER: begin
        row = position[2:0];
        target = position[5:3];
        first = position[2:0] == 3'd0;
        last = position[2:0] == 3'd7;
      end
      OP_SLIDEDOWN: begin
        row = down_row[2:0];
        is_null = |down_row[6:3];
      end
      OP_SLIDEUP: begin
        row = up_row[2:0];
        is_null = |up_row[7:3];
      end
      OP_ZIP: begin
        row = {variant, beat[2:1]};
        operand = second;
      end
      OP_UNZIP: begin
        row = {beat[1:0], second};
        operand = beat[2];
      end
      OP_EXPAND: begin
        row = expand_row[2:0];
        is_null = expand_row[3];
        window_base = base[beat];
      end
      OP_COMPRESS: begin
        pad = pad_now;
        if (null_now || pad_now) begin
          is_null = 1'b1;
          target = null_target;
          first = 1'b1;
          last = 1'b1;
        end else begin
          row = row_now;
          target = compress_target;
          window_base = base[row_now];
          first = cross_now || row_now == 3'd0
                  || (!crossing[row_now - 3'd1] && first_beat[row_now] != first_beat[row_now - 3'd1]);
          last = (!cross_now && crossing[row_now]) || row_now == 3'd7 || first_beat[row_now + 3'd1] != compress_target;
        end
      end
      default: begin
        is_null = 1'b1;
      end
    endcase
  end

  // COMPRESS WALK
  logic [2:0] walk_row_next;
  logic       walk_cross_next;
  logic       walk_null_next;
  logic       walk_pad_next;
  logic [2:0] walk_target_next;

  always_comb begin
    walk_row_next = row_now;
    walk_cross_next = cross_now;
    walk_null_next = null_now;
    walk_pad_next = pad_now;
    walk_target_next = null_target;
    if (pad_now) begin
      walk_pad_next = 1'b1;
    end else if (null_now) begin
      if (target == 3'd7) begin
        walk_null_next = 1'b0;
        walk_pad_next = 1'b1;
      end else begin
        walk_target_next = target + 3'd1;
      end
    end else if (!cross_now && crossing[row_now]) begin
      walk_cross_next = 1'b1;
    end else if (row_now != 3'd7) begin
      walk_row_next = row_now + 3'd1;
      walk_cross_next = 1'b0;
    end else begin
      walk_cross_next = 1'b0;
      if (target == 3'd7) begin
        walk_pad_next = 1'b1;
      end else begin
        walk_null_next = 1'b1;
        walk_target_next = target + 3'd1;
      end
    end
  end

  // DECISION
  // Credit is taken at a beat's first window, the only point where a phase may wait.
  logic final_position;
  logic wait_index;
  logic stall;
  logic issue;
  logic emit;
  logic phase_end;

  assign final_position = gather ? position == 6'd63 : position == 6'd15;
  assign wait_index = gather && first && !index_ready[target[0]];
  assign stall = go && !wait_index && first && !pad && !credit_ok;
  assign issue = go && !wait_index && !stall;
  assign emit = issue && !pad;
  assign phase_end = issue && final_position;

  assign release_valid = phase_end;
  assign release_context = pointer;
  assign reserve = emit && first;
  assign window_event = issue;
  assign stall_event = stall;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      index_release[b] = emit && gather && last && target[0] == b[0];
      mask_release[b] = phase_end && (compress || expand) && mask_buf == b[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active <= 1'b0;
      pointer <= '0;
      count <= '0;
      walk_row <= '0;
      walk_cross <= 1'b0;
      walk_null <= 1'b0;
      walk_pad <= 1'b0;
      walk_target <= '0;
      beats <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        count <= '0;
        walk_row <= '0;
        walk_cross <= 1'b0;
        walk_null <= 1'b0;
        walk_pad <= 1'b0;
        beats <= '0;
      end
      if (issue) begin
        count <= position + 6'd1;
        walk_row <= walk_row_next;
        walk_cross <= walk_cross_next;
        walk_null <= walk_null_next;
        walk_pad <= walk_pad_next;
        walk_target <= walk_target_next;
      end
      if (emit && last) begin
        beats <= (start ? 4'd0 : beats) + 4'd1;
      end
      if (phase_end) begin
        active <= 1'b0;
        pointer <= pointer + 1'b1;
      end
    end
  end

  // WINDOW REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      win_valid <= '0;
      beat_valid <= '0;
      read_valid <= 1'b0;
    end else begin
      win_valid <= {2{emit}};
      beat_valid <= {2{emit && last}};
      read_valid <= emit && !is_null;
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      win_op[side] <= op;
      win_ew[side] <= ew;
      win_mode[side] <= context_mode[pointer];
      win_variant[side] <= variant;
      win_null[side] <= is_null;
      win_operand[side] <= operand;
      win_row[side] <= row;
      win_target[side] <= target;
      win_first[side] <= first;
      win_last[side] <= last;
      win_offset[side] <= offset;
      win_buf[side] <= gather ? target[0] : mask_buf;
      win_base[side] <= window_base;
      win_total[side] <= (compress || expand) ? plan_total[mask_buf] : '0;
      beat_addr[side] <= {vd, target};
      beat_last[side] <= target == 3'd7;
    end
    read_address <= {pointer, operand, row};
  end

  // CHECKS
  logic [3:0] beats_now;

  assign beats_now = start ? 4'd0 : beats;

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) emit && last |-> target == beats_now[2:0] && beats_now < 4'd8)
    else $error("result beat announced out of order");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) phase_end |-> beats_now + 4'(last && emit) == 4'd8)
    else $error("window phase ended without eight beats");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) phase_end && compress |-> pad)
    else $error("compress schedule longer than fifteen windows");
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) go |-> context_busy[pointer])
    else $error("window phase on a free context");

endmodule
