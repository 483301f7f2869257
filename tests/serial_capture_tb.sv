`timescale 1ns/1ps

// Two copies of the unit on the same traffic, one with its SERIAL write inputs disturbed between axi_clk edges.
module serial_capture_tb;

  import vperm_pkg::*;

  localparam real HOLD_NS = 0.05;          // input hold after each axi_clk edge
  localparam real INPUT_DELAY_NS = 1.1;    // the interface's latest input change after an axi_clk edge
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 100000;      // clk cycles of traffic before the master drains
  localparam int AXI_RESETS = 2;

  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  // CLOCKS
  // axi_clk changes first in the time step of a rising clk edge, so a clk process that reads it sees
  // 1 at an axi_clk edge and 0 at the middle edge.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // SHARED INPUTS
  logic                        rst_n = 1'b0;
  logic                        axi_rst_n = 1'b0;
  logic                        uop_valid = 1'b0;
  logic [63:0]                 uop_data = '0;
  logic [LANES-1:0]            rf_rd_gnt = '1;
  logic [64*LANES-1:0]         rf_rd_data = '0;
  logic [LANES-1:0]            rf_wr_slot = '1;
  logic                        awvalid = 1'b0;
  logic [11:0]                 awaddr = '0;
  logic [31:0]                 wdata = '0;
  logic [3:0]                  wstrb = '0;
  logic                        wvalid = 1'b0;
  logic                        bready = 1'b0;
  logic                        arvalid = 1'b0;
  logic [11:0]                 araddr = '0;
  logic                        rready = 1'b0;

  // the disturbed copy's write valid and data
  logic                        wvalid_moving = 1'b0;
  logic [31:0]                 wdata_moving = '0;

  // OUTPUTS
  typedef struct packed {
    logic                      uop_ready;
    logic                      wakeup_valid;
    logic [7:0]                wakeup_tag;
    logic [LANES-1:0]          rf_rd_req;
    logic [LANES-1:0]          rf_wr_en;
    logic                      awready;
    logic                      wready;
    logic                      bvalid;
    logic [1:0]                bresp;
    logic                      arready;
    logic                      rvalid;
    logic [31:0]               rdata;
    logic [1:0]                rresp;
  } outputs_t;

  outputs_t steady;
  outputs_t moving;

  // DESIGNS
  vperm u_steady (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .uop_valid     (uop_valid),
    .uop_ready     (steady.uop_ready),
    .uop_data      (uop_data),
    .wakeup_valid  (steady.wakeup_valid),
    .wakeup_tag    (steady.wakeup_tag),
    .rf_rd_req     (steady.rf_rd_req),
    .rf_rd_addr    (),
    .rf_rd_gnt     (rf_rd_gnt),
    .rf_rd_data    (rf_rd_data),
    .rf_wr_slot    (rf_wr_slot),
    .rf_wr_en      (steady.rf_wr_en),
    .rf_wr_addr    (),
    .rf_wr_data    (),
    .rf_wr_be      (),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (steady.awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (steady.wready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (steady.bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (steady.bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (steady.arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (steady.rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (steady.rdata),
    .s_axi_rresp   (steady.rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  vperm u_moving (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .uop_valid     (uop_valid),
    .uop_ready     (moving.uop_ready),
    .uop_data      (uop_data),
    .wakeup_valid  (moving.wakeup_valid),
    .wakeup_tag    (moving.wakeup_tag),
    .rf_rd_req     (moving.rf_rd_req),
    .rf_rd_addr    (),
    .rf_rd_gnt     (rf_rd_gnt),
    .rf_rd_data    (rf_rd_data),
    .rf_wr_slot    (rf_wr_slot),
    .rf_wr_en      (moving.rf_wr_en),
    .rf_wr_addr    (),
    .rf_wr_data    (),
    .rf_wr_be      (),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (moving.awready),
    .s_axi_awaddr  (awaddr),
    .s_axi_wvalid  (wvalid_moving),
    .s_axi_wready  (moving.wready),
    .s_axi_wdata   (wdata_moving),
    .s_axi_wstrb   (wstrb),
    .s_axi_bvalid  (moving.bvalid),
    .s_axi_bready  (bready),
    .s_axi_bresp   (moving.bresp),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (moving.arready),
    .s_axi_araddr  (araddr),
    .s_axi_rvalid  (moving.rvalid),
    .s_axi_rready  (rready),
    .s_axi_rdata   (moving.rdata),
    .s_axi_rresp   (moving.rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // RUN STATE
  bit running;
  bit draining;
  bit checking;
  longint cycle;
  int cycles_passed;
  int cycles_failed;
  int reports;

  // AXI MASTER
  // Every change of the master's outputs falls HOLD_NS after an axi_clk edge. The steady copy gets
  // the values for the next edge at once. The moving copy gets wrong or unknown write valid and
  // bit 2 until INPUT_DELAY_NS, past the middle clk edge, and the same values as the steady copy
  // from then on.
  typedef enum int {TOGETHER, ADDRESS_FIRST, DATA_FIRST} order_t;

  logic        awvalid_next;
  logic [11:0] awaddr_next;
  logic        wvalid_next;
  logic [31:0] wdata_next;
  logic [3:0]  wstrb_next;
  logic        bready_next;
  logic        arvalid_next;
  logic [11:0] araddr_next;
  logic        rready_next;
  logic        axi_rst_next = 1'b1;

  bit write_active;
  bit address_done;
  bit data_done;
  bit response_due;
  int address_wait;
  int data_wait;
  order_t write_order;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_okay;
  bit write_serial;
  bit serial_written;             // SERIAL as the last OKAY write of MODE left it
  int write_gap;
  bit read_active;
  logic [11:0] read_address;
  bit read_due;
  int read_gap;
  int reset_at [AXI_RESETS];
  int resets_done;
  int reset_left;

  // coverage of the run
  int changes [3][2];             // writes that change SERIAL, by order and new value
  int rejected_with_bit;
  int mode_reads [2];
  int wrong_takes;
  int serial_edges [2];
  int accepted [2];
  int held_responses;

  function automatic bit choose(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic start_write();
    write_active = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_due = 1'b0;
    write_order = order_t'($urandom % 3);
    address_wait = (write_order == DATA_FIRST) ? 1 + $urandom % 3 : 0;
    data_wait = (write_order == ADDRESS_FIRST) ? 1 + $urandom % 3 : 0;
    write_okay = choose(85);
    write_serial = choose(40) ? !serial_written : serial_written;
    write_address = (write_okay || choose(50)) ? ADDR_MODE : ADDR_STATUS;
    write_strobe = (write_okay || write_address != ADDR_MODE) ? 4'hF : 4'h7;
    write_data = $urandom;
    write_data[2] = write_okay ? write_serial : 1'b1;
  endtask

  task automatic finish_write();
    write_active = 1'b0;
    write_gap = choose(15) ? 20 + $urandom % 100 : $urandom % 6;
    if (write_okay) begin
      if (write_serial != serial_written) changes[write_order][write_serial]++;
      serial_written = write_serial;
    end else begin
      rejected_with_bit++;
    end
  endtask

  // The handshakes are read from the steady copy, before this edge's updates.
  task automatic axi_master();
    if (awvalid && steady.awready) address_done = 1'b1;
    if (wvalid && steady.wready) data_done = 1'b1;
    if (write_active && address_done && data_done && !response_due) response_due = 1'b1;
    if (steady.bvalid && !bready) held_responses++;
    if (response_due && steady.bvalid && bready) finish_write();
    if (arvalid && steady.arready) read_due = 1'b1;
    if (read_due && steady.rvalid && rready) begin
      if (read_address == ADDR_MODE && steady.rresp == 2'b00) mode_reads[steady.rdata[2]]++;
      read_active = 1'b0;
      read_due = 1'b0;
      read_gap = $urandom % 4;
    end

    // AXI resets, with the master idle
    if (reset_left > 0) begin
      reset_left--;
      axi_rst_next = reset_left == 0;
    end else if (resets_done < AXI_RESETS && cycle >= reset_at[resets_done] && !write_active && !read_active) begin
      resets_done++;
      reset_left = 3;
      axi_rst_next = 1'b0;
      serial_written = 1'b0;
    end

    if (running && !draining && reset_left == 0 && axi_rst_n) begin
      if (!write_active && write_gap > 0) write_gap--;
      else if (!write_active) start_write();
      if (!read_active && read_gap > 0) read_gap--;
      else if (!read_active) begin
        read_active = 1'b1;
        read_address = choose(80) ? ADDR_MODE : ADDR_STATUS;
      end
    end

    awvalid_next = write_active && !address_done && address_wait == 0;
    wvalid_next = write_active && !data_done && data_wait == 0;
    if (address_wait > 0) address_wait--;
    if (data_wait > 0) data_wait--;
    awaddr_next = awvalid_next ? write_address : 12'($urandom);
    wdata_next = wvalid_next ? write_data : $urandom;
    wstrb_next = wvalid_next ? write_strobe : 4'($urandom);
    arvalid_next = read_active && !read_due;
    araddr_next = arvalid_next ? read_address : 12'($urandom);
    bready_next = choose(60);
    rready_next = choose(70);
  endtask

  // Wrong values at the middle edge: unknown, the complement, or a take with the complement of bit 2.
  task automatic disturb();
    logic [31:0] data;
    data = wdata_next;
    case ($urandom % 4)
      0: begin
        wvalid_moving = 1'bx;
        data[2] = 1'bx;
      end
      1: begin
        wvalid_moving = 1'b1;
        data[2] = !wdata_next[2];
      end
      2: begin
        wvalid_moving = !wvalid_next;
        data[2] = !wdata_next[2];
      end
      default: begin
        wvalid_moving = 1'b1;
        data[2] = 1'bx;
      end
    endcase
    wdata_moving = data;
  endtask

  always @(posedge clk) begin
    if (axi_clk && running) begin
      axi_master();
      #(HOLD_NS);
      awvalid = awvalid_next;
      awaddr = awaddr_next;
      wvalid = wvalid_next;
      wdata = wdata_next;
      wstrb = wstrb_next;
      bready = bready_next;
      arvalid = arvalid_next;
      araddr = araddr_next;
      rready = rready_next;
      axi_rst_n = axi_rst_next;
      disturb();
      #(INPUT_DELAY_NS - HOLD_NS);
      wvalid_moving = wvalid;
      wdata_moving = wdata;
    end
  end

  // MICRO-OPS
  // Offered words stay until the steady copy takes them. Every read is granted with random data and
  // every cycle offers a write slot.
  bit taken;
  bit [7:0] tag;

  always @(posedge clk) begin
    taken = uop_valid === 1'b1 && steady.uop_ready === 1'b1;
    if (checking && taken && !$isunknown(u_steady.u_axi.serial)) accepted[u_steady.u_axi.serial]++;
  end

  always @(negedge clk) begin
    rf_rd_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (!running || draining) begin
      uop_valid <= 1'b0;
    end else if (!uop_valid || taken) begin
      uop_valid <= choose(80);
      uop_data <= {24'($urandom), tag, $urandom};
      tag++;
    end
  end

  // MIDDLE-EDGE TAKES
  // A take of the moving copy at the middle edge with a wrong or unknown bit 2.
  always @(posedge clk) begin
    if (running && !axi_clk && u_moving.u_axi.data_take === 1'b1 && wdata_moving[2] !== wdata[2]) wrong_takes++;
  end

  // COMPARE
  // MODE, SERIAL, the AXI outputs, uop_ready and the other control outputs must match in every cycle,
  // and the steady copy's control outputs must be known.
  logic last_serial;

  always @(negedge clk) begin
    if (checking) begin
      bit same;
      bit known;
      same = moving === steady && u_moving.u_axi.mode === u_steady.u_axi.mode
             && u_moving.u_axi.serial === u_steady.u_axi.serial;
      known = !$isunknown({steady.uop_ready, steady.wakeup_valid, steady.rf_rd_req, steady.rf_wr_en, steady.awready,
                           steady.wready, steady.bvalid, steady.arready, steady.rvalid,
                           u_steady.u_axi.mode, u_steady.u_axi.serial});
      if (same && known) begin
        cycles_passed++;
      end else begin
        cycles_failed++;
        if (reports < 10) begin
          reports++;
          $display("cycle %0d: %s: uop_ready %b/%b, SERIAL %b/%b, MODE %b/%b, rdata %h/%h, ready aw %b/%b w %b/%b, bvalid %b/%b",
                   cycle, known ? "copies differ" : "steady copy unknown",
                   moving.uop_ready, steady.uop_ready, u_moving.u_axi.serial, u_steady.u_axi.serial,
                   u_moving.u_axi.mode, u_steady.u_axi.mode, moving.rdata, steady.rdata,
                   moving.awready, steady.awready, moving.wready, steady.wready, moving.bvalid, steady.bvalid);
        end
      end
      if (u_steady.u_axi.serial !== last_serial) serial_edges[u_steady.u_axi.serial]++;
      last_serial = u_steady.u_axi.serial;
    end
    cycle++;
  end

  // RUN
  // A run in which a case never happened would prove nothing, so each case counts as a failure
  // when it falls short.
  task automatic require(bit condition, string what);
    if (!condition) begin
      cycles_failed++;
      $display("not covered: %s", what);
    end
  endtask

  initial begin
    for (int r = 0; r < AXI_RESETS; r++) reset_at[r] = (r + 1) * RUN_CYCLES / (AXI_RESETS + 1);

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    last_serial = u_steady.u_axi.serial;
    checking = 1'b1;
    running = 1'b1;

    wait (cycle >= RUN_CYCLES);
    draining = 1'b1;
    wait (!write_active && !read_active && reset_left == 0);
    repeat (400) @(negedge clk);
    running = 1'b0;
    checking = 1'b0;

    // VERDICT
    $display("writes changing SERIAL, together: %0d set, %0d cleared", changes[TOGETHER][1], changes[TOGETHER][0]);
    $display("writes changing SERIAL, address first: %0d set, %0d cleared", changes[ADDRESS_FIRST][1], changes[ADDRESS_FIRST][0]);
    $display("writes changing SERIAL, data first: %0d set, %0d cleared", changes[DATA_FIRST][1], changes[DATA_FIRST][0]);
    $display("rejected writes with bit 2 set: %0d, held responses: %0d", rejected_with_bit, held_responses);
    $display("MODE reads: %0d with SERIAL set, %0d clear", mode_reads[1], mode_reads[0]);
    $display("micro-ops taken: %0d with SERIAL set, %0d clear", accepted[1], accepted[0]);
    $display("SERIAL rose %0d times and fell %0d times, %0d AXI resets", serial_edges[1], serial_edges[0], resets_done);
    $display("middle-edge takes with a wrong or unknown bit 2: %0d", wrong_takes);
    for (int o = 0; o < 3; o++) begin
      require(changes[o][0] >= 5 && changes[o][1] >= 5, $sformatf("setting and clearing writes of order %0d", o));
    end
    require(rejected_with_bit >= 5, "rejected writes with bit 2 set");
    require(held_responses >= 20, "held write responses");
    require(mode_reads[0] >= 20 && mode_reads[1] >= 20, "MODE reads with SERIAL set and clear");
    require(accepted[0] >= 100 && accepted[1] >= 100, "micro-ops taken with SERIAL set and clear");
    require(resets_done == AXI_RESETS, "AXI resets");
    require(wrong_takes >= 100, "middle-edge takes with a wrong bit 2");
    $display("serial capture: %0d cycles passed, %0d failed", cycles_passed, cycles_failed);
    if (cycles_failed != 0) begin
      $fatal(1, "serial capture check failed");
    end
    $finish;
  end

endmodule
