// AXI4-Lite slave on the AXI clock with the mode, status and counter registers.
module vperm_axi
  import vperm_pkg::*;
(
  input  logic                 clk,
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
  output logic [MODE_BITS-1:0] mode,
  output logic                 serial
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
  // Address and data are taken independently and held until both are in, as AXI lets them arrive in either order.
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        write_do;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_ok;
  logic        response_busy;

  assign address_take = s_axi_awvalid & s_axi_awready;
  assign data_take = s_axi_wvalid & s_axi_wready;
  assign write_do = (address_take | address_held) & (data_take | data_held);
  assign write_address = address_held ? held_address : s_axi_awaddr;
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign write_ok = write_address == ADDR_MODE && write_strobe == 4'hF;
  assign response_busy = write_do | (s_axi_bvalid & !s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!live) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held | address_take) & !write_do;
      data_held <= (data_held | data_take) & !write_do;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_take) begin
      held_address <= s_axi_awaddr;
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    s_axi_awready <= live & !((address_held | address_take) & !write_do) & !response_busy;
    s_axi_wready <= live & !((data_held | data_take) & !write_do) & !response_busy;
    s_axi_bvalid <= live & response_busy;
  end

  always_ff @(posedge axi_clk) begin
    if (write_do) begin
      s_axi_bresp <= write_ok ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_q) begin
      mode <= '0;
    end else if (write_do && write_ok) begin
      mode <= write_data[MODE_BITS-1:0];
    end
  end

  // SERIAL
  // MODE bit 2 is kept on clk. Its write data is taken at every clk edge of a data take, and only
  // the take at the axi_clk edge is timed (a multicycle path from axi_clk), so the bit loads only
  // while an OKAY write response is held, when no data can be taken. Bit 1 of the response tells
  // SLVERR from OKAY.
  logic serial_data;

  always_ff @(posedge clk) begin
    if (data_take) begin
      serial_data <= s_axi_wdata[MODE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_rst_q) begin
      serial <= 1'b0;
    end else if (s_axi_bvalid && !s_axi_bresp[1]) begin
      serial <= serial_data;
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
      ADDR_MODE: read_data = 32'({serial, mode});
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
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q || !axi_rst_n) s_axi_bvalid |-> !s_axi_awready && !s_axi_wready)
    else $error("write taken while a response is pending");
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q || !axi_rst_n) address_held |-> !s_axi_awready)
    else $error("second write address taken");
  assert property (@(posedge axi_clk) disable iff (!axi_rst_q || !axi_rst_n) s_axi_rvalid |-> !s_axi_arready)
    else $error("read taken while a response is pending");
  assert property (@(posedge clk) disable iff (!axi_rst_q || !axi_rst_n) s_axi_bvalid |-> !data_take)
    else $error("write data taken while a response is held");

endmodule
