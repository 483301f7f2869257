// AXI4-Lite slave on the AXI clock with the mode, status and counter registers.
module vperm_axi
  import vperm_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,

  // AXI4-LITE
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // CORE SIDE, SAMPLED ON THE AXI CLOCK
  input  logic                 core_reset,
  input  logic                 in_flight,
  input  logic [31:0]          uops,
  input  logic [31:0]          wakeups,
  input  logic [31:0]          windows,
  input  logic [31:0]          stalls,
  input  logic [31:0]          refused,
  output logic [MODE_BITS-1:0] mode
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_UOPS = 12'h010;
  localparam logic [11:0] ADDR_WAKEUPS = 12'h014;
  localparam logic [11:0] ADDR_WINDOWS = 12'h018;
  localparam logic [11:0] ADDR_STALLS = 12'h01C;
  localparam logic [11:0] ADDR_REFUSED = 12'h020;

  // RESET
  // The ready and valid registers also take the pin and drop in the cycle after it is sampled low.
  logic axi_rst_q;
  logic live;

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  assign live = axi_rst_n & axi_rst_q;

  // WRITE CHANNEL
  logic write_take;
  logic write_ok;
  logic write_busy;

  assign write_take = s_axi_awvalid & s_axi_wvalid & s_axi_awready;
  assign write_ok = s_axi_awaddr == ADDR_MODE && s_axi_wstrb == 4'hF;
  assign write_busy = write_take | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    s_axi_awready <= live & !write_busy;
    s_axi_wready <= live & !write_busy;
    s_axi_bvalid <= live & write_busy;
  end

  always_ff @(posedge axi_clk) begin
    if (write_take) begin
      s_axi_bresp <= write_ok ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      mode <= '0;
    end else if (write_take && write_ok) begin
      mode <= s_axi_wdata[MODE_BITS-1:0];
    end
  end

  // READ CHANNEL
  logic        read_take;
  logic        read_busy;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  assign read_take = s_axi_arvalid & s_axi_arready;
  assign read_busy = read_take | (s_axi_rvalid & !s_axi_rready);

  always_comb begin
    read_data = '0;
    read_resp = OKAY;
    case (s_axi_araddr)
      ADDR_MODE: read_data = 32'(mode);
      ADDR_STATUS: read_data = {30'd0, in_flight, core_reset};
      ADDR_UOPS: read_data = uops;
      ADDR_WAKEUPS: read_data = wakeups;
      ADDR_WINDOWS: read_data = windows;
      ADDR_STALLS: read_data = stalls;
      ADDR_REFUSED: read_data = refused;
      default: read_resp = SLVERR;
    endcase
    if (core_reset && s_axi_araddr != ADDR_MODE && s_axi_araddr != ADDR_STATUS) begin
      read_resp = SLVERR;
    end
    if (read_resp != OKAY) begin
      read_data = '0;
    end
  end

  always_ff @(posedge axi_clk) begin
    s_axi_arready <= live & !read_busy;
    s_axi_rvalid <= live & read_busy;
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_resp;
    end
  end

  // CHECKS
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q) s_axi_awready == s_axi_wready)
    else $error("write ready signals apart");
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q) s_axi_bvalid |-> !s_axi_awready)
    else $error("write taken while a response is pending");
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q) s_axi_rvalid |-> !s_axi_arready)
    else $error("read taken while a response is pending");

endmodule
