package vperm_model;

  import vperm_pkg::*;

  typedef bit [2047:0] vreg_t;

  // MICRO-OP FIELDS
  function automatic bit [2:0] uop_op(bit [63:0] word);
    return word[F_OP +: 3];
  endfunction

  function automatic bit [1:0] uop_ew(bit [63:0] word);
    return word[F_EW +: 2];
  endfunction

  function automatic bit [4:0] uop_vd(bit [63:0] word);
    return word[F_VD +: 5];
  endfunction

  function automatic bit [4:0] uop_vs1(bit [63:0] word);
    return word[F_VS1 +: 5];
  endfunction

  function automatic bit [4:0] uop_vs2(bit [63:0] word);
    return word[F_VS2 +: 5];
  endfunction

  function automatic bit uop_variant(bit [63:0] word);
    return word[F_VARIANT];
  endfunction

  function automatic bit [7:0] uop_amount(bit [63:0] word);
    return word[F_AMOUNT +: 8];
  endfunction

  function automatic bit [7:0] uop_tag(bit [63:0] word);
    return word[F_TAG +: 8];
  endfunction

  function automatic bit [63:0] make_uop(bit [2:0] op, bit [1:0] ew, bit [4:0] vd, bit [4:0] vs1,
                                         bit [4:0] vs2, bit variant, bit [7:0] amount, bit [7:0] tag);
    bit [63:0] word;
    word = '0;
    word[F_OP +: 3] = op;
    word[F_EW +: 2] = ew;
    word[F_VD +: 5] = vd;
    word[F_VS1 +: 5] = vs1;
    word[F_VS2 +: 5] = vs2;
    word[F_VARIANT] = variant;
    word[F_AMOUNT +: 8] = amount;
    word[F_TAG +: 8] = tag;
    return word;
  endfunction

  // MODE REGISTER
  // SERIAL sits above the mode bits that each micro-op takes with it.
  localparam int MODE_SERIAL = MODE_BITS;

  function automatic bit [31:0] mode_read(bit [MODE_BITS-1:0] mode, bit serial);
    return 32'({serial, mode});
  endfunction

  // REGISTER READS
  // Beats of vs1 read by the micro-op: 8, 1 (mask) or none.
  function automatic int vs1_beats(bit [63:0] word);
    case (uop_op(word))
      OP_GATHER, OP_ZIP, OP_UNZIP: return 8;
      OP_COMPRESS, OP_EXPAND:      return 1;
      default:                     return 0;
    endcase
  endfunction

  function automatic bit reads_vs2(bit [63:0] word);
    return uop_op(word) != OP_NOP;
  endfunction

  function automatic bit reads_register(bit [63:0] word, bit [4:0] register);
    return (reads_vs2(word) && uop_vs2(word) == register) ||
           (vs1_beats(word) > 0 && uop_vs1(word) == register);
  endfunction

  function automatic int window_cycles(bit [63:0] word);
    return (uop_op(word) == OP_GATHER) ? 64 : 16;
  endfunction

  // BANK READS
  // Windows of the micro-op that read the transpose banks, from the window schedule. Null windows
  // and the idle cycles that pad a compress read none. vs1 is the mask of compress and expand.
  function automatic int bank_reads(bit [63:0] word, vreg_t vs1);
    /* verilator no_inline_task */
    int ewb;
    int vlmax;
    int per_row;
    int shift;
    int base [9];
    int reads;

    ewb = 1 << uop_ew(word);
    vlmax = 256 / ewb;
    per_row = 32 / ewb;
    shift = int'(uop_amount(word)) * ewb;

    // set mask bits in rows 0 to j-1
    base[0] = 0;
    for (int j = 0; j < 8; j++) begin
      base[j + 1] = base[j];
      for (int i = j * per_row; i < (j + 1) * per_row; i++)
        if (i < vlmax && vs1[i]) base[j + 1]++;
    end

    reads = 0;
    case (uop_op(word))
      OP_GATHER: reads = 64;
      OP_ZIP, OP_UNZIP: reads = 16;
      OP_SLIDEDOWN:
        for (int t = 0; t < 8; t++) begin
          int row;
          row = (32 * t + shift) / 32;
          reads += int'(row <= 7) + int'(row + 1 <= 7);
        end
      OP_SLIDEUP:
        for (int t = 0; t < 8; t++) begin
          int row;
          row = t - (shift + 31) / 32;
          reads += int'(row >= 0 && row <= 7) + int'(row + 1 >= 0 && row + 1 <= 7);
        end
      OP_EXPAND:
        for (int t = 0; t < 8; t++) begin
          int row;
          row = base[t] * ewb / 32;
          reads += int'(row <= 7) + int'(row + 1 <= 7);
        end
      OP_COMPRESS:
        for (int j = 0; j < 8; j++) begin
          reads++;
          if (base[j + 1] > base[j] && (base[j + 1] * ewb - 1) / 32 > base[j] * ewb / 32) reads++;
        end
      default: reads = 0;
    endcase
    return reads;
  endfunction

  // RESULT
  // Result bytes and byte enables of one micro-op. Kept bytes carry the old destination with their enable clear.
  function automatic void compute(input bit [63:0] word, input bit [MODE_BITS-1:0] mode,
                                  input vreg_t vs1, input vreg_t vs2, input vreg_t old,
                                  output vreg_t result, output bit [255:0] enable);
    /* verilator no_inline_task */
    localparam int KEEP = 0;
    localparam int ZERO = 1;
    localparam int FROM_A = 2;
    localparam int FROM_B = 3;

    byte unsigned a [256];
    byte unsigned b [256];
    int ewb;
    int vlmax;
    int n;
    int h;
    int set_bits;
    int selected [256];
    bit [2:0] op;

    op = uop_op(word);
    ewb = 1 << uop_ew(word);
    vlmax = 256 / ewb;
    n = int'(uop_amount(word));
    h = uop_variant(word) ? vlmax / 2 : 0;
    for (int k = 0; k < 256; k++) begin
      a[k] = vs2[8*k +: 8];
      b[k] = vs1[8*k +: 8];
    end

    // mask positions
    set_bits = 0;
    for (int i = 0; i < vlmax; i++) begin
      if (b[i / 8][i % 8]) begin
        selected[set_bits] = i;
        set_bits++;
      end
    end

    result = old;
    enable = '0;
    begin
      int seen;
      seen = 0;
      for (int i = 0; i < vlmax; i++) begin
        int kind;
        int source;
        longint unsigned index;
        bit mask_bit;

        kind = KEEP;
        source = 0;
        mask_bit = b[i / 8][i % 8];
        case (op)
          OP_GATHER: begin
            index = 0;
            for (int j = ewb - 1; j >= 0; j--) index = (index << 8) | longint'(b[i*ewb + j]);
            if (index < longint'(vlmax)) begin
              kind = FROM_A;
              source = int'(index);
            end else begin
              kind = mode[MODE_OOB_KEEP] ? KEEP : ZERO;
            end
          end
          OP_SLIDEUP: begin
            if (i >= n) begin
              kind = FROM_A;
              source = i - n;
            end
          end
          OP_SLIDEDOWN: begin
            if (i + n < vlmax) begin
              kind = FROM_A;
              source = i + n;
            end else begin
              kind = ZERO;
            end
          end
          OP_COMPRESS: begin
            if (i < set_bits) begin
              kind = FROM_A;
              source = selected[i];
            end else begin
              kind = mode[MODE_TAIL_KEEP] ? KEEP : ZERO;
            end
          end
          OP_EXPAND: begin
            if (mask_bit) begin
              kind = FROM_A;
              source = seen;
            end
            seen += int'(mask_bit);
          end
          OP_ZIP: begin
            kind = (i % 2 == 0) ? FROM_A : FROM_B;
            source = i / 2 + h;
          end
          OP_UNZIP: begin
            source = 2*i + int'(uop_variant(word));
            kind = FROM_A;
            if (source >= vlmax) begin
              kind = FROM_B;
              source -= vlmax;
            end
          end
          default: kind = KEEP;
        endcase

        for (int j = 0; j < ewb; j++) begin
          int k;
          k = i*ewb + j;
          case (kind)
            ZERO: begin
              result[8*k +: 8] = 8'h00;
              enable[k] = 1'b1;
            end
            FROM_A: begin
              result[8*k +: 8] = a[source*ewb + j];
              enable[k] = 1'b1;
            end
            FROM_B: begin
              result[8*k +: 8] = b[source*ewb + j];
              enable[k] = 1'b1;
            end
            default: ;
          endcase
        end
      end
    end
  endfunction

endpackage
