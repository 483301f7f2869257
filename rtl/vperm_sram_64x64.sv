// 64-word by 64-bit SRAM with one read and one write port, each on its own gated copy of the core clock.
module vperm_sram_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Test mode blocks both enables so that scan shifting never changes the array.
  logic read_enable;
  logic write_enable;

  assign read_enable = rd_en & ~test_mode;
  assign write_enable = wr_en & ~test_mode;

  // CLOCK GATES
  // The macro draws its clock energy on every edge, enabled or not, so each port's clock runs only
  // in the cycles of its enable. The enables still go to the macro's own pins.
  logic read_clk;
  logic write_clk;

  vperm_sram_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  vperm_sram_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (rd_addr),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rd_data)
  );

endmodule
