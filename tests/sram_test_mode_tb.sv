`timescale 1ns/1ps

// Counts the clock edges at an SRAM's macro pins, the reads and writes that land, and the changes of
// its read data and array, in func, capture and shift cycles.
module sram_test_mode_monitor #(
  parameter string NAME = ""    // the SRAM's path below the bench, taken from the instance path if empty
) (
  input logic        clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic        rd_en,
  input logic        wr_en,
  input logic        rclk,
  input logic        wclk,
  input logic        ren_in,
  input logic        wen_in,
  input logic [63:0] rdata,
  input logic [63:0] words [64]
);

  typedef enum int {FUNC_BEFORE, CAPTURE, SHIFT, FUNC_AFTER} mode_t;
  localparam int MODES = 4;
  localparam int READ = 0;
  localparam int WRITE = 1;

  // counts by port and mode
  longint cycles [2][MODES];
  longint enabled [2][MODES];
  longint edges [2][MODES];
  longint landed [2][MODES];
  longint changed [2][MODES];
  longint unknown [2][MODES];

  bit          tested;
  bit          started;
  mode_t       stretch;
  logic [63:0] last_rdata;
  logic [63:0] saved_words [64];

  function automatic mode_t mode_now();
    if (test_mode !== 1'b1) return tested ? FUNC_AFTER : FUNC_BEFORE;
    return scan_en === 1'b1 ? SHIFT : CAPTURE;
  endfunction

  // CHANGES
  // The array is copied at the first core clock edge of each stretch of one mode, before the macro
  // takes that edge's write, and compared at the first edge of the next stretch. A change of the
  // read data counts against the mode of the edge before, whose read made it.
  function automatic void close_stretch();
    for (int word = 0; word < 64; word++) begin
      if (words[word] !== saved_words[word]) changed[WRITE][stretch]++;
    end
  endfunction

  always @(posedge clk) begin
    mode_t mode;
    if (test_mode === 1'b1) tested = 1'b1;
    mode = mode_now();
    if (started && rdata !== last_rdata) changed[READ][stretch]++;
    if (started && mode != stretch) close_stretch();
    if (!started || mode != stretch) saved_words = words;
    last_rdata = rdata;
    started = 1'b1;
    stretch = mode;

    cycles[READ][mode]++;
    cycles[WRITE][mode]++;
    if ($isunknown({test_mode, scan_en, rd_en})) unknown[READ][mode]++;
    if ($isunknown({test_mode, scan_en, wr_en})) unknown[WRITE][mode]++;
    if (rd_en === 1'b1) enabled[READ][mode]++;
    if (wr_en === 1'b1) enabled[WRITE][mode]++;
  end

  // MACRO PINS
  // A step of a gated clock at time 0, out of its latch's unknown start, is not an edge of the core clock.
  always @(posedge rclk) begin
    if ($realtime > 0) begin
      if (rclk !== 1'b1 || $isunknown(ren_in)) unknown[READ][mode_now()]++;
      else edges[READ][mode_now()]++;
      if (rclk === 1'b1 && ren_in === 1'b1) landed[READ][mode_now()]++;
    end
  end

  always @(posedge wclk) begin
    if ($realtime > 0) begin
      if (wclk !== 1'b1 || $isunknown(wen_in)) unknown[WRITE][mode_now()]++;
      else edges[WRITE][mode_now()]++;
      if (wclk === 1'b1 && wen_in === 1'b1) landed[WRITE][mode_now()]++;
    end
  end

  // END OF RUN
  string names [MODES] = '{"func before", "capture", "shift", "func after"};
  string ports [2] = '{"read", "write"};
  string sram;

  // Without a NAME the monitor is bound into the wrapper, so the SRAM's path is its own less the
  // bench's name and its instance name.
  initial begin
    string path;
    int first;
    int last;
    sram = NAME;
    if (sram == "") begin
      path = $sformatf("%m");
      first = 0;
      last = path.len() - 1;
      while (first < last && path[first] != ".") first++;
      while (last > first && path[last] != ".") last--;
      sram = path.substr(first + 1, last - 1);
    end
  end

  final begin
    if (started && rdata !== last_rdata) changed[READ][stretch]++;
    if (started) close_stretch();
    for (int port = 0; port < 2; port++) begin
      for (int mode = 0; mode < MODES; mode++) begin
        $display("sram test port: %s %s %s: %0d cycles, %0d enabled, %0d edges, %0d landed, %0d changed, %0d unknown",
                 sram, ports[port], names[mode], cycles[port][mode], enabled[port][mode], edges[port][mode],
                 landed[port][mode], changed[port][mode], unknown[port][mode]);
      end
    end
  end

endmodule

`ifndef SRAM_TEST_NETLIST
bind vperm_sram_64x64 sram_test_mode_monitor u_test_monitor (
  .clk       (clk),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .rd_en     (rd_en),
  .wr_en     (wr_en),
  .rclk      (u_macro.rclk),
  .wclk      (u_macro.wclk),
  .ren_in    (u_macro.ren_in),
  .wen_in    (u_macro.wen_in),
  .rdata     (u_macro.rdata_out),
  .words     (u_macro.mem)
);
`endif

// Runs the unit in func cycles, then in scan patterns of shift and capture cycles, then in func cycles
// again, with random enables, addresses and data forced onto every SRAM wrapper's inputs, or in a
// netlist onto the nets in front of each macro's gating.
module sram_test_mode_tb;

  localparam int SRAMS = 12;
  localparam int RESET_CYCLES = 8;
  localparam int FUNC_CYCLES = 200;
  localparam int PATTERNS = 8;
  localparam int SHIFT_CYCLES = 100;

  // CLOCKS
  // axi_clk rises with every other rising edge of clk, in the same time step.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1.0;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  vperm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .uop_valid     (1'b0),
    .uop_ready     (),
    .uop_data      ('0),
    .wakeup_valid  (),
    .wakeup_tag    (),
    .rf_rd_req     (),
    .rf_rd_addr    (),
    .rf_rd_gnt     ('0),
    .rf_rd_data    ('0),
    .rf_wr_slot    ('0),
    .rf_wr_en      (),
    .rf_wr_addr    (),
    .rf_wr_data    (),
    .rf_wr_be      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      ()
  );

  // SRAM INPUTS
  // Each wrapper's enables, addresses and write data are forced at its input pins, so that the
  // wrapper's own gating of the enables is what the run tests. A force on a pin holds the net that
  // drives it, and the four transpose banks share their enable and address nets, so they take one
  // control pattern and a data pattern each. A netlist has no wrappers, so there the module that
  // scripts/sram_test_nets.py writes forces the nets in front of each macro's test-mode gates and
  // at its address and data pins, and attaches a monitor to each macro's pins.
  localparam int CONTROLS = 9;

  logic        read_enable [CONTROLS];
  logic [5:0]  read_address [CONTROLS];
  logic        write_enable [CONTROLS];
  logic [5:0]  write_address [CONTROLS];
  logic [63:0] write_data [SRAMS];

  // The signature of every value drawn shows that a seed changed the stream.
  bit [31:0] stream;

  function automatic bit [31:0] draw();
    bit [31:0] value;
    value = $urandom;
    stream = {stream[30:0], stream[31]} ^ value;
    return value;
  endfunction

  task automatic draw_inputs(bit idle);
    for (int control = 0; control < CONTROLS; control++) begin
      read_enable[control] = !idle && draw() % 2;
      read_address[control] = 6'(draw());
      write_enable[control] = !idle && draw() % 2;
      write_address[control] = 6'(draw());
    end
    for (int sram = 0; sram < SRAMS; sram++) write_data[sram] = {draw(), draw()};
  endtask

`ifdef SRAM_TEST_NETLIST
  sram_test_netlist u_netlist ();
`else
`define SRAM_INPUTS(PATH, CONTROL, DATA) \
  initial begin \
    force PATH.rd_en = read_enable[CONTROL]; \
    force PATH.rd_addr = read_address[CONTROL]; \
    force PATH.wr_en = write_enable[CONTROL]; \
    force PATH.wr_addr = write_address[CONTROL]; \
    force PATH.wr_data = write_data[DATA]; \
  end

  `SRAM_INPUTS(dut.u_tbuf.u_bank0, 0, 0)
  `SRAM_INPUTS(dut.u_tbuf.u_bank1, 0, 1)
  `SRAM_INPUTS(dut.u_tbuf.u_bank2, 0, 2)
  `SRAM_INPUTS(dut.u_tbuf.u_bank3, 0, 3)
  `SRAM_INPUTS(dut.u_lane0.u_staging.u_staging_ram, 1, 4)
  `SRAM_INPUTS(dut.u_lane0.u_write.u_queue_ram, 2, 5)
  `SRAM_INPUTS(dut.u_lane1.u_staging.u_staging_ram, 3, 6)
  `SRAM_INPUTS(dut.u_lane1.u_write.u_queue_ram, 4, 7)
  `SRAM_INPUTS(dut.u_lane2.u_staging.u_staging_ram, 5, 8)
  `SRAM_INPUTS(dut.u_lane2.u_write.u_queue_ram, 6, 9)
  `SRAM_INPUTS(dut.u_lane3.u_staging.u_staging_ram, 7, 10)
  `SRAM_INPUTS(dut.u_lane3.u_write.u_queue_ram, 8, 11)

`undef SRAM_INPUTS
`endif

  // CYCLE COUNT
  typedef enum int {FUNC_BEFORE, CAPTURE, SHIFT, FUNC_AFTER} mode_t;

  bit     tested;
  longint cycles [4];

  always @(posedge clk) begin
    if (test_mode === 1'b1) begin
      tested = 1'b1;
      cycles[scan_en === 1'b1 ? SHIFT : CAPTURE]++;
    end else begin
      cycles[tested ? FUNC_AFTER : FUNC_BEFORE]++;
    end
  end

  // RUN
  // Modes and inputs change at falling edges of clk, while the clock gates' latches are open.
  task automatic run(logic test, logic shift, int count);
    repeat (count) begin
      @(negedge clk);
      test_mode = test;
      scan_en = shift;
      draw_inputs(1'b0);
    end
  endtask

  // Every draw is made in this process, from +seed.
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    draw_inputs(1'b1);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    run(1'b0, 1'b0, FUNC_CYCLES);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      run(1'b1, 1'b1, SHIFT_CYCLES);
      run(1'b1, 1'b0, 1 + pattern % 4);
    end
    run(1'b1, 1'b1, SHIFT_CYCLES);
    run(1'b0, 1'b0, FUNC_CYCLES);
    @(negedge clk);

    $display("sram test run: seed %0d, stream %h, %0d func before, %0d capture, %0d shift, %0d func after cycles",
             seed, stream, cycles[FUNC_BEFORE], cycles[CAPTURE], cycles[SHIFT], cycles[FUNC_AFTER]);
    $finish;
  end

endmodule
