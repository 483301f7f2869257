// Lane byte-select computation over the two register stages between a window command and its data.
module vperm_lane_select
  import vperm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_q,
  input  logic [1:0]           lane_index,

  // WINDOW COMMAND
  input  logic                 win_cmd_valid,
  input  logic [2:0]           win_cmd_op,
  input  logic [1:0]           win_cmd_ew,
  input  logic [MODE_BITS-1:0] win_cmd_mode,
  input  logic                 win_cmd_variant,
  input  logic                 win_cmd_null,
  input  logic                 win_cmd_operand,
  input  logic [2:0]           win_cmd_row,
  input  logic [2:0]           win_cmd_target,
  input  logic                 win_cmd_first,
  input  logic                 win_cmd_last,
  input  logic [10:0]          win_cmd_offset,
  input  logic                 win_cmd_buf,
  input  logic [8:0]           win_cmd_base,
  input  logic [8:0]           win_cmd_total,

  // INDEX AND MASK REGISTERS
  input  logic [63:0]          index_reg [2],
  input  logic [255:0]         mask_reg [2],

  // SELECTS
  output logic                 window_load,
  output logic                 select_valid,
  output logic                 select_first,
  output logic                 select_last,
  output logic [7:0]           select_hit,
  output logic [7:0]           select_zero,
  output logic [7:0][4:0]      select_byte
);

  // COMMAND REGISTER
  logic                 command_valid;
  logic [2:0]           command_op;
  logic [1:0]           command_ew;
  logic [MODE_BITS-1:0] command_mode;
  logic                 command_variant;
  logic                 command_null;
  logic                 command_operand;
  logic [2:0]           command_row;
  logic [2:0]           command_target;
  logic                 command_first;
  logic                 command_last;
  logic [10:0]          command_offset;
  logic                 command_buf;
  logic [8:0]           command_base;
  logic [8:0]           command_total;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= win_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= win_cmd_op;
    command_ew <= win_cmd_ew;
    command_mode <= win_cmd_mode;
    command_variant <= win_cmd_variant;
    command_null <= win_cmd_null;
    command_operand <= win_cmd_operand;
    command_row <= win_cmd_row;
    command_target <= win_cmd_target;
    command_first <= win_cmd_first;
    command_last <= win_cmd_last;
    command_offset <= win_cmd_offset;
    command_buf <= win_cmd_buf;
    command_base <= win_cmd_base;
    command_total <= win_cmd_total;
  end

  // STAGE 1 SOURCE BYTES
  logic [63:0]     index_word;
  logic [2:0]      element_mask;
  logic [7:0]      stage1_hit;
  logic [7:0]      stage1_zero;
  logic [7:0][4:0] stage1_byte;
  logic [7:0]      stage1_rank_ok;
  logic [7:0][4:0] stage1_rank;

  always_comb begin
    logic [7:0]  position;
    logic [7:0]  element;
    logic [2:0]  byte_offset;
    logic [2:0]  first_byte;
    logic [7:0]  index_low;
    logic        upper_zero;
    logic        in_range;
    logic [11:0] slide_sum;
    logic [7:0]  source;
    logic        source_operand;
    logic        candidate;
    logic        tail;
    logic [9:0]  rank;
    logic [8:0]  unzip_wide;

    index_word = index_reg[command_buf];
    element_mask = 3'((4'd1 << command_ew) - 4'd1);

    for (int j = 0; j < 8; j++) begin
      position = {command_target, lane_index, 3'(j)};
      element = position >> command_ew;
      byte_offset = 3'(j) & element_mask;

      // gather index and range
      first_byte = 3'(j) & ~element_mask;
      index_low = index_word[8*first_byte +: 8];
      upper_zero = 1'b1;
      for (int k = 1; k < 8; k++) begin
        if (3'(k) <= element_mask && index_word[8*(3'(first_byte + 3'(k))) +: 8] != 8'd0) begin
          upper_zero = 1'b0;
        end
      end
      in_range = upper_zero && (index_low & ~(8'hff >> command_ew)) == 8'd0;

      slide_sum = 12'(position) + 12'(command_offset);
      unzip_wide = {element, command_variant} << command_ew;
      tail = {1'b0, element} >= command_total;
      rank = 10'(element) - 10'(command_base);

      source = '0;
      source_operand = 1'b0;
      candidate = 1'b0;
      stage1_zero[j] = 1'b0;
      case (command_op)
        OP_GATHER: begin
          source = 8'(index_low << command_ew) | 8'(byte_offset);
          candidate = in_range;
          stage1_zero[j] = !in_range && !command_mode[MODE_OOB_KEEP];
        end
        OP_SLIDEDOWN: begin
          source = slide_sum[7:0];
          candidate = slide_sum[11:8] == 4'd0;
          stage1_zero[j] = slide_sum[11:8] != 4'd0;
        end
        OP_SLIDEUP: begin
          source = position - command_offset[7:0];
          candidate = 11'(position) >= command_offset;
        end
        OP_ZIP: begin
          source = 8'((element >> 1) << command_ew) | 8'(byte_offset) | {command_variant, 7'd0};
          source_operand = element[0];
          candidate = 1'b1;
        end
        OP_UNZIP: begin
          source = unzip_wide[7:0] | 8'(byte_offset);
          source_operand = unzip_wide[8];
          candidate = 1'b1;
        end
        OP_COMPRESS: begin
          stage1_zero[j] = tail && !command_mode[MODE_TAIL_KEEP];
        end
        default: begin
        end
      endcase

      stage1_hit[j] = candidate && !command_null && source_operand == command_operand
                    && source[7:5] == command_row;
      stage1_byte[j] = source[4:0];
      stage1_rank[j] = rank[4:0];
      stage1_rank_ok[j] = command_op == OP_COMPRESS && !tail && rank[9:5] == 5'd0
                        && !command_null && !command_operand;
    end
  end

  // STAGE 1 MASK ROW PREFIX
  // Prefix counts are built per byte and then offset by the byte totals, to keep the
  // row extraction and the 32-bit prefix inside one cycle.
  logic [31:0]     stage1_row_mask;
  logic [31:0][4:0] stage1_prefix;

  always_comb begin
    logic [255:0] mask_word;
    logic [2:0]   row_select;
    logic [3:0]   byte_total [4];
    logic [4:0]   byte_prefix [4];
    logic [2:0]   local_count;

    mask_word = mask_reg[command_buf];
    row_select = command_op == OP_COMPRESS ? command_row : command_target;
    case (command_ew)
      2'd0: stage1_row_mask = mask_word[32*row_select +: 32];
      2'd1: stage1_row_mask = 32'(mask_word[16*row_select +: 16]);
      2'd2: stage1_row_mask = 32'(mask_word[8*row_select +: 8]);
      default: stage1_row_mask = 32'(mask_word[4*row_select +: 4]);
    endcase

    for (int b = 0; b < 4; b++) begin
      byte_total[b] = 4'($countones(stage1_row_mask[8*b +: 8]));
    end
    byte_prefix[0] = 5'd0;
    byte_prefix[1] = 5'(byte_total[0]);
    byte_prefix[2] = 5'(byte_total[0]) + 5'(byte_total[1]);
    byte_prefix[3] = 5'(byte_total[0]) + 5'(byte_total[1]) + 5'(byte_total[2]);

    for (int b = 0; b < 4; b++) begin
      for (int m = 0; m < 8; m++) begin
        local_count = 3'd0;
        for (int i = 0; i < m; i++) begin
          local_count = local_count + 3'(stage1_row_mask[8*b+i]);
        end
        stage1_prefix[8*b+m] = byte_prefix[b] + 5'(local_count);
      end
    end
  end

  // STAGE 2 REGISTER
  logic                 early_valid;
  logic                 early_first;
  logic                 early_last;
  logic                 early_null;
  logic                 early_operand;
  logic [2:0]           early_op;
  logic [1:0]           early_ew;
  logic [2:0]           early_row;
  logic [8:0]           early_base;
  logic [7:0]           early_hit;
  logic [7:0]           early_zero;
  logic [7:0][4:0]      early_byte;
  logic [7:0]           early_rank_ok;
  logic [7:0][4:0]      early_rank;
  logic [31:0]          early_row_mask;
  logic [31:0][4:0]     early_prefix;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    early_first <= command_first;
    early_last <= command_last;
    early_null <= command_null;
    early_operand <= command_operand;
    early_op <= command_op;
    early_ew <= command_ew;
    early_row <= command_row;
    early_base <= command_base;
    early_hit <= stage1_hit;
    early_zero <= stage1_zero;
    early_byte <= stage1_byte;
    early_rank_ok <= stage1_rank_ok;
    early_rank <= stage1_rank;
    early_row_mask <= stage1_row_mask;
    early_prefix <= stage1_prefix;
  end

  assign window_load = early_valid && !early_null;

  // STAGE 2 COMPRESS AND EXPAND
  logic [7:0]      stage2_hit;
  logic [7:0][4:0] stage2_byte;

  always_comb begin
    logic [2:0]  element_mask_late;
    logic [2:0]  byte_offset;
    logic [31:0] match;
    logic [4:0]  found_position;
    logic [4:0]  position;
    logic [9:0]  rank;
    logic [12:0] wide;
    logic        compress_hit;
    logic [4:0]  compress_byte;
    logic        expand_hit;
    logic [4:0]  expand_byte;

    element_mask_late = 3'((4'd1 << early_ew) - 4'd1);

    for (int j = 0; j < 8; j++) begin
      byte_offset = 3'(j) & element_mask_late;

      // k-th set bit of the source row
      for (int m = 0; m < 32; m++) begin
        match[m] = early_row_mask[m] && early_prefix[m] == early_rank[j];
      end
      found_position = 5'd0;
      for (int m = 0; m < 32; m++) begin
        if (match[m]) begin
          found_position = found_position | 5'(m);
        end
      end
      compress_hit = early_rank_ok[j] && (|match);
      compress_byte = 5'(found_position << early_ew) | 5'(byte_offset);

      // set bits below the element in the target row
      position = 5'(({lane_index, 3'(j)}) >> early_ew);
      rank = 10'(early_base) + 10'(early_prefix[position]);
      wide = 13'(rank) << early_ew;
      expand_hit = early_row_mask[position] && !early_null && !early_operand
                 && wide[12:5] == 8'(early_row);
      expand_byte = wide[4:0] | 5'(byte_offset);

      case (early_op)
        OP_COMPRESS: begin
          stage2_hit[j] = compress_hit;
          stage2_byte[j] = compress_byte;
        end
        OP_EXPAND: begin
          stage2_hit[j] = expand_hit;
          stage2_byte[j] = expand_byte;
        end
        default: begin
          stage2_hit[j] = early_hit[j];
          stage2_byte[j] = early_byte[j];
        end
      endcase
    end
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= early_first;
    select_last <= early_last;
    select_hit <= stage2_hit;
    select_zero <= early_zero;
    select_byte <= stage2_byte;
  end

endmodule
