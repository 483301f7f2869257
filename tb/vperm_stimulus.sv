package vperm_stimulus;

  import vperm_pkg::*;
  import vperm_model::*;

  localparam bit [1:0] EW_8 = 2'd0;
  localparam bit [1:0] EW_16 = 2'd1;
  localparam bit [1:0] EW_32 = 2'd2;
  localparam bit [1:0] EW_64 = 2'd3;

  // Every function here is kept out of line so that the simulator does not copy it into each caller.

  // MESSAGES
  function automatic string describe(bit [63:0] word);
    /* verilator no_inline_task */
    string name;
    case (uop_op(word))
      OP_GATHER:    name = "gather";
      OP_SLIDEUP:   name = "slide up";
      OP_SLIDEDOWN: name = "slide down";
      OP_COMPRESS:  name = "compress";
      OP_EXPAND:    name = "expand";
      OP_ZIP:       name = "zip";
      OP_UNZIP:     name = "unzip";
      default:      name = "no-op";
    endcase
    return $sformatf("tag %0d %s ew%0d vd=r%0d vs1=r%0d vs2=r%0d variant=%0d amount=%0d",
                     uop_tag(word), name, 8 << uop_ew(word), uop_vd(word), uop_vs1(word),
                     uop_vs2(word), uop_variant(word), uop_amount(word));
  endfunction

  // RANDOM DATA
  function automatic vreg_t random_bytes();
    /* verilator no_inline_task */
    vreg_t value;
    for (int k = 0; k < 64; k++) value[32*k +: 32] = $urandom;
    return value;
  endfunction

  // Elements mostly in range for ew, with some just out of range and some far out.
  function automatic vreg_t index_data(bit [1:0] ew);
    /* verilator no_inline_task */
    vreg_t value;
    int ewb;
    int vlmax;
    ewb = 1 << ew;
    vlmax = 256 / ewb;
    value = random_bytes();
    for (int i = 0; i < vlmax; i++) begin
      longint unsigned index;
      case ($urandom % 8)
        0: index = longint'(vlmax) + $urandom % 4;
        1: index = {$urandom, $urandom};
        default: index = $urandom % vlmax;
      endcase
      for (int j = 0; j < ewb; j++) value[8*(i*ewb + j) +: 8] = index[8*j +: 8];
    end
    return value;
  endfunction

  function automatic vreg_t mask_data();
    /* verilator no_inline_task */
    vreg_t value;
    int density;
    value = random_bytes();
    case ($urandom % 6)
      0: density = 0;
      1: density = 5;
      2: density = 25;
      3: density = 50;
      4: density = 90;
      default: density = 100;
    endcase
    for (int i = 0; i < 256; i++) value[i] = ($urandom % 100) < density;
    return value;
  endfunction

  function automatic vreg_t flavoured_data();
    /* verilator no_inline_task */
    case ($urandom % 4)
      0: return index_data(2'($urandom));
      1: return mask_data();
      default: return random_bytes();
    endcase
  endfunction

  // MICRO-OPS
  function automatic bit [63:0] uop(bit [2:0] op, bit [1:0] ew, bit [4:0] vd, bit [4:0] vs1, bit [4:0] vs2,
                                    bit variant = 1'b0, bit [7:0] amount = 8'd0);
    /* verilator no_inline_task */
    return make_uop(op, ew, vd, vs1, vs2, variant, amount, 8'd0);
  endfunction

  function automatic bit [7:0] random_amount(bit [1:0] ew);
    /* verilator no_inline_task */
    int vlmax;
    vlmax = 256 >> ew;
    case ($urandom % 8)
      0: return 8'd0;
      1: return 8'd1;
      2: return 8'd3;
      3: return 8'(vlmax - 1);
      4: return 8'd255;
      5: return 8'($urandom % vlmax);
      default: return 8'($urandom % 40);
    endcase
  endfunction

  function automatic bit [63:0] random_uop(int first_source = 0, int sources = 32,
                                           int first_dest = 0, int dests = 32);
    /* verilator no_inline_task */
    bit [2:0] op;
    bit [1:0] ew;
    int pick;
    pick = $urandom % 100;
    if (pick < 15) op = OP_GATHER;
    else if (pick < 30) op = OP_SLIDEUP;
    else if (pick < 45) op = OP_SLIDEDOWN;
    else if (pick < 60) op = OP_COMPRESS;
    else if (pick < 75) op = OP_EXPAND;
    else if (pick < 85) op = OP_ZIP;
    else if (pick < 95) op = OP_UNZIP;
    else op = OP_NOP;
    ew = 2'($urandom);
    return uop(op, ew, 5'(first_dest + $urandom % dests), 5'(first_source + $urandom % sources),
               5'(first_source + $urandom % sources), 1'($urandom), random_amount(ew));
  endfunction

  // Sources r0 to r7 or the previous destination. Indices r8 to r11, masks r12 to r15.
  function automatic bit [63:0] chained_uop(bit [2:0] op, bit [4:0] previous);
    /* verilator no_inline_task */
    bit [1:0] ew;
    bit [4:0] vs1;
    bit [4:0] vs2;
    ew = 2'($urandom);
    vs2 = ($urandom % 2) ? previous : 5'($urandom % 8);
    case (op)
      OP_GATHER:              vs1 = 5'(8 + $urandom % 4);
      OP_COMPRESS, OP_EXPAND: vs1 = 5'(12 + $urandom % 4);
      default:                vs1 = ($urandom % 2) ? previous : 5'($urandom % 8);
    endcase
    return uop(op, ew, 5'(16 + $urandom % 16), vs1, vs2, 1'($urandom), random_amount(ew));
  endfunction

  // mask with every element touching one of the given bytes
  function automatic vreg_t bytes_mask(bit [255:0] bytes, bit [1:0] ew);
    /* verilator no_inline_task */
    vreg_t mask;
    int ewb;
    ewb = 1 << ew;
    mask = random_bytes();
    for (int i = 0; i < 256; i++) begin
      if (i < 256 / ewb) begin
        mask[i] = 1'b0;
        for (int j = 0; j < ewb; j++) if (bytes[i*ewb + j]) mask[i] = 1'b1;
      end
    end
    return mask;
  endfunction

  // MODEL CHECKS BY HAND
  // Expected bytes worked out from the definitions, independent of the model's code.
  function automatic void model_by_hand(output string failures [$]);
    /* verilator no_inline_task */
    vreg_t counting;
    vreg_t second;
    vreg_t old;
    vreg_t index;
    vreg_t mask;
    vreg_t result;
    bit [255:0] enable;
    for (int k = 0; k < 256; k++) begin
      counting[8*k +: 8] = 8'(k);
      second[8*k +: 8] = 8'(k) ^ 8'h80;
      old[8*k +: 8] = 8'hEE;
    end

    // slide up ew8 by 3
    compute(uop(OP_SLIDEUP, EW_8, 0, 0, 0, 0, 3), 2'b00, second, counting, old, result, enable);
    if (enable[7:0] != 8'hF8 || result[7:0] != 8'hEE || result[31:24] != 8'h00 || result[39:32] != 8'h01 ||
        result[2047:2040] != 8'd252)
      failures.push_back("model: slide up ew8 by 3");

    // slide up ew16 by 255 keeps everything
    compute(uop(OP_SLIDEUP, EW_16, 0, 0, 0, 0, 255), 2'b00, second, counting, old, result, enable);
    if (enable != 0 || result != old) failures.push_back("model: slide up ew16 by 255");

    // slide down ew32 by 1
    compute(uop(OP_SLIDEDOWN, EW_32, 0, 0, 0, 0, 1), 2'b00, second, counting, old, result, enable);
    if (result[31:0] != 32'h07060504 || result[2047:2016] != 0 || enable != '1)
      failures.push_back("model: slide down ew32 by 1");

    // slide down ew64 by 31: element 0 from element 31, rest zero
    compute(uop(OP_SLIDEDOWN, EW_64, 0, 0, 0, 0, 31), 2'b00, second, counting, old, result, enable);
    if (result[63:0] != 64'hFFFEFDFCFBFAF9F8 || result[2047:64] != 0 || enable != '1)
      failures.push_back("model: slide down ew64 by 31");

    // gather ew16: index 5, index 200 (out of range), index 127
    index = '0;
    index[15:0] = 16'd5;
    index[31:16] = 16'd200;
    index[47:32] = 16'd127;
    index[63:48] = 16'h8000;
    compute(uop(OP_GATHER, EW_16, 0, 0, 0), 2'b00, index, counting, old, result, enable);
    if (result[15:0] != 16'h0B0A || result[31:16] != 16'h0000 || result[47:32] != 16'hFFFE ||
        result[63:48] != 16'h0000 || enable[7:0] != 8'hFF || result[79:64] != 16'h0100)
      failures.push_back("model: gather ew16, OOB_KEEP clear");
    compute(uop(OP_GATHER, EW_16, 0, 0, 0), 2'b01, index, counting, old, result, enable);
    if (result[15:0] != 16'h0B0A || result[31:16] != 16'hEEEE || enable[7:0] != 8'b00110011)
      failures.push_back("model: gather ew16, OOB_KEEP set");

    // gather ew64: index 32 is out of range
    index = '0;
    index[63:0] = 64'd32;
    index[127:64] = 64'd31;
    compute(uop(OP_GATHER, EW_64, 0, 0, 0), 2'b00, index, counting, old, result, enable);
    if (result[63:0] != 0 || result[127:64] != 64'hFFFEFDFCFBFAF9F8) failures.push_back("model: gather ew64");

    // compress ew8, mask bits 0, 32 and 64
    mask = '0;
    mask[0] = 1'b1;
    mask[32] = 1'b1;
    mask[64] = 1'b1;
    compute(uop(OP_COMPRESS, EW_8, 0, 0, 0), 2'b00, mask, counting, old, result, enable);
    if (result[23:0] != 24'h402000 || result[2047:24] != 0 || enable != '1) failures.push_back("model: compress ew8");
    compute(uop(OP_COMPRESS, EW_8, 0, 0, 0), 2'b10, mask, counting, old, result, enable);
    if (result[23:0] != 24'h402000 || enable != 256'h7 || result[31:24] != 8'hEE)
      failures.push_back("model: compress ew8, TAIL_KEEP set");

    // compress ew16 ignores mask bits from 128 up
    mask = '0;
    mask[1] = 1'b1;
    mask[200] = 1'b1;
    compute(uop(OP_COMPRESS, EW_16, 0, 0, 0), 2'b00, mask, counting, old, result, enable);
    if (result[15:0] != 16'h0302 || result[2047:16] != 0) failures.push_back("model: compress ew16");

    // expand ew8, mask bits 1 and 3
    mask = '0;
    mask[1] = 1'b1;
    mask[3] = 1'b1;
    compute(uop(OP_EXPAND, EW_8, 0, 0, 0), 2'b00, mask, counting, old, result, enable);
    if (result[31:0] != 32'h01EE00EE || enable != 256'hA) failures.push_back("model: expand ew8");

    // zip ew8, both variants
    compute(uop(OP_ZIP, EW_8, 0, 0, 0, 0), 2'b00, second, counting, old, result, enable);
    if (result[31:0] != 32'h81018000 || result[2047:2032] != 16'hFF7F || enable != '1) failures.push_back("model: zip ew8");
    compute(uop(OP_ZIP, EW_8, 0, 0, 0, 1), 2'b00, second, counting, old, result, enable);
    if (result[31:0] != 32'h01810080) failures.push_back("model: zip ew8, upper halves");

    // unzip ew8, both variants
    compute(uop(OP_UNZIP, EW_8, 0, 0, 0, 0), 2'b00, second, counting, old, result, enable);
    if (result[15:0] != 16'h0200 || result[1023:1016] != 8'd254 || result[1031:1024] != 8'h80)
      failures.push_back("model: unzip ew8");
    compute(uop(OP_UNZIP, EW_8, 0, 0, 0, 1), 2'b00, second, counting, old, result, enable);
    if (result[15:0] != 16'h0301 || result[1031:1024] != 8'h81 || result[2047:2040] != 8'h7F)
      failures.push_back("model: unzip ew8, odd elements");

    // unzip ew64, odd elements: element 0 is element 1 of vs2, element 16 element 1 of vs1
    compute(uop(OP_UNZIP, EW_64, 0, 0, 0, 1), 2'b00, second, counting, old, result, enable);
    if (result[63:0] != 64'h0F0E0D0C0B0A0908 || result[1087:1024] != 64'h8F8E8D8C8B8A8988)
      failures.push_back("model: unzip ew64");

    // no-op keeps everything
    compute(uop(OP_NOP, EW_32, 0, 0, 0), 2'b11, second, counting, old, result, enable);
    if (enable != 0 || result != old) failures.push_back("model: no-op");

    // MODE reads
    if (mode_read(2'b01, 1'b1) != 32'h5 || mode_read(2'b10, 1'b0) != 32'h2 || mode_read(2'b00, 1'b1) != 32'h4)
      failures.push_back("model: MODE read");
  endfunction

endpackage
