// Transpose buffer with the source capture register, four skewed banks and both window registers.
module vperm_tbuf
  import vperm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   scan_en,
  input  logic                   test_mode,

  // LOAD
  input  logic                   capture_valid,
  input  logic [64*LANES-1:0]    src_data,
  input  logic                   write_valid,
  input  logic [5:0]             write_word,

  // WINDOW
  input  logic                   read_valid,
  input  logic [5:0]             read_address,
  output logic [255:0]           win_data_west,
  output logic [255:0]           win_data_east
);

  // SOURCE CAPTURE
  logic                  capture_clk;
  logic [LANES-1:0][63:0] source;

  vperm_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    source <= src_data;
  end

  // BANKS
  // Lane l of beat b sits in bank (l + b) mod 4, and bank k takes lane (k - b) mod 4.
  logic [LANES-1:0][63:0] bank_write;
  logic [LANES-1:0][63:0] bank_read;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      bank_write[k] = source[2'(k) - write_word[1:0]];
    end
  end

  vperm_sram_64x64 u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (read_valid),
    .rd_addr   (read_address),
    .rd_data   (bank_read[0]),
    .wr_en     (write_valid),
    .wr_addr   (write_word),
    .wr_data   (bank_write[0])
  );

  vperm_sram_64x64 u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (read_valid),
    .rd_addr   (read_address),
    .rd_data   (bank_read[1]),
    .wr_en     (write_valid),
    .wr_addr   (write_word),
    .wr_data   (bank_write[1])
  );

  vperm_sram_64x64 u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (read_valid),
    .rd_addr   (read_address),
    .rd_data   (bank_read[2]),
    .wr_en     (write_valid),
    .wr_addr   (write_word),
    .wr_data   (bank_write[2])
  );

  vperm_sram_64x64 u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rd_en     (read_valid),
    .rd_addr   (read_address),
    .rd_data   (bank_read[3]),
    .wr_en     (write_valid),
    .wr_addr   (write_word),
    .wr_data   (bank_write[3])
  );

  // UNSKEW
  logic                   row_valid;
  logic [1:0]             row_skew;
  logic [LANES-1:0][63:0] window;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_skew <= read_address[1:0];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      window[l] = bank_read[2'(l) + row_skew];
    end
  end

  // WINDOW REGISTERS
  // Each side has its own copy and clock gate, to be placed towards its lanes.
  logic west_clk;
  logic east_clk;

  vperm_clock_gate u_west_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  vperm_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    win_data_west <= window;
  end

  always_ff @(posedge east_clk) begin
    win_data_east <= window;
  end

endmodule
