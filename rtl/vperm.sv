// Vector permute unit: sequencer, transpose buffer, AXI4-Lite slave and four lane partitions.
module vperm
  import vperm_pkg::*;
(
  input  logic                        clk,
  input  logic                        axi_clk,
  input  logic                        rst_n,
  input  logic                        axi_rst_n,

  // MICRO-OP ISSUE AND WAKEUP
  input  logic                        uop_valid,
  output logic                        uop_ready,
  input  logic [63:0]                 uop_data,
  output logic                        wakeup_valid,
  output logic [7:0]                  wakeup_tag,

  // REGISTER FILE PORTS
  output logic [LANES-1:0]            rf_rd_req,
  output logic [8*LANES-1:0]          rf_rd_addr,
  input  logic [LANES-1:0]            rf_rd_gnt,
  input  logic [64*LANES-1:0]         rf_rd_data,
  input  logic [LANES-1:0]            rf_wr_slot,
  output logic [LANES-1:0]            rf_wr_en,
  output logic [8*LANES-1:0]          rf_wr_addr,
  output logic [64*LANES-1:0]         rf_wr_data,
  output logic [8*LANES-1:0]          rf_wr_be,

  // AXI4-LITE
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,

  // TEST
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [UNIT_SCAN_CHAINS-1:0] scan_in,
  output logic [UNIT_SCAN_CHAINS-1:0] scan_out
);

endmodule
