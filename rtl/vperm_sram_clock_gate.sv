// Integrated clock gate for an SRAM clock pin, with its test enable on scan_en.
module vperm_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The macro's clock pin loads about 25 fF, which the x1 gate drives with over 200 ps of slew at
  // TT, so this gate is the library's strongest.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
