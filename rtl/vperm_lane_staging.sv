// Lane staging SRAM with its read commands, the source slice output and the two index registers.
module vperm_lane_staging
  import vperm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,
  input  logic        scan_en,
  input  logic        test_mode,

  // STAGING WRITE
  input  logic        stage_write_valid,
  input  logic [5:0]  stage_write_word,
  input  logic [63:0] stage_write_data,

  // STAGING READ COMMAND
  input  logic        seq_stg_valid,
  input  logic [1:0]  seq_stg_kind,
  input  logic [5:0]  seq_stg_word,
  input  logic [1:0]  seq_stg_ew,
  input  logic        seq_stg_buf,

  // SOURCE SLICE
  output logic        src_valid,
  output logic [63:0] src_data,

  // INDEX REGISTERS
  output logic [63:0] index_reg [2],

  // MASK SLICE
  output logic        mask_load_valid,
  output logic        mask_load_buf,
  output logic [1:0]  mask_load_ew,
  output logic [63:0] mask_load_data
);

  // COMMAND REGISTER
  logic       read_valid;
  logic [1:0] read_kind;
  logic [5:0] read_word;
  logic [1:0] read_ew;
  logic       read_buf;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= seq_stg_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= seq_stg_kind;
    read_word <= seq_stg_word;
    read_ew <= seq_stg_ew;
    read_buf <= seq_stg_buf;
  end

  // STAGING SRAM
  logic [63:0] read_data;

  vperm_sram_64x64 u_staging_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (read_valid),
    .rd_addr   (read_word),
    .rd_data   (read_data),
    .wr_en     (stage_write_valid),
    .wr_addr   (stage_write_word),
    .wr_data   (stage_write_data)
  );

  // READ DATA STAGE
  logic       data_valid;
  logic [1:0] data_kind;
  logic [1:0] data_ew;
  logic       data_buf;
  logic       source_load;
  logic       index_load;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_kind <= read_kind;
    data_ew <= read_ew;
    data_buf <= read_buf;
  end

  assign source_load = data_valid && data_kind == STG_SOURCE;
  assign index_load = data_valid && data_kind == STG_INDEX;

  // SOURCE SLICE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      src_valid <= 1'b0;
    end else begin
      src_valid <= rst_n && source_load;
    end
  end

  always_ff @(posedge clk) begin
    if (source_load) begin
      src_data <= read_data;
    end
  end

  // INDEX REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_index
    logic load;
    logic gated_clk;

    assign load = index_load && data_buf == 1'(b);

    vperm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [63:0] value;

    always_ff @(posedge gated_clk) begin
      if (load) begin
        value <= read_data;
      end
    end

    assign index_reg[b] = value;
  end

  // MASK SLICE
  assign mask_load_valid = data_valid && data_kind == STG_MASK;
  assign mask_load_buf = data_buf;
  assign mask_load_ew = data_ew;
  assign mask_load_data = read_data;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) seq_stg_valid |-> seq_stg_kind != 2'd3)
    else $error("staging read command of unknown kind");

endmodule
