`timescale 1ns/1ps

// Counts the rising edges of an SRAM's core clock and the edges at which each port's enable is high.
module sram_duty_monitor (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  longint read_cycles;
  longint read_enabled;
  longint read_changes;
  longint read_late;
  longint write_cycles;
  longint write_enabled;
  longint write_changes;
  longint write_late;
  logic   read_last;
  logic   write_last;
  logic   read_at_fall;
  logic   write_at_fall;

  initial begin
    read_cycles = 0;
    read_enabled = 0;
    read_changes = 0;
    read_late = 0;
    write_cycles = 0;
    write_enabled = 0;
    write_changes = 0;
    write_late = 0;
  end

  // An enable sampled at the rising edge must equal its value at the falling edge before it.
  // A difference would mean that the count read a value the flops set at the same edge.
  always @(negedge rclk) read_at_fall = ren_in;
  always @(negedge wclk) write_at_fall = wen_in;

  // READ PORT
  always @(posedge rclk) begin
    if (read_cycles > 0 && ren_in !== read_last) read_changes++;
    if (read_cycles > 0 && ren_in !== read_at_fall) read_late++;
    if (ren_in === 1'b1) read_enabled++;
    read_last = ren_in;
    read_cycles++;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (write_cycles > 0 && wen_in !== write_last) write_changes++;
    if (write_cycles > 0 && wen_in !== write_at_fall) write_late++;
    if (wen_in === 1'b1) write_enabled++;
    write_last = wen_in;
    write_cycles++;
  end

  // END OF RUN
  final begin
    $display("sram duty: %m read %0d of %0d edges, %0d changes, %0d late, %0.1f ns",
             read_enabled, read_cycles, read_changes, read_late, $realtime);
    $display("sram duty: %m write %0d of %0d edges, %0d changes, %0d late, %0.1f ns",
             write_enabled, write_cycles, write_changes, write_late, $realtime);
  end

endmodule

// The wrapper's ungated clock and the enables of the macro's pins, so that the count is the same
// with the SRAM clock gates in place as without them.
bind vperm_sram_64x64 sram_duty_monitor u_duty_monitor (
  .rclk   (clk),
  .wclk   (clk),
  .ren_in (read_enable),
  .wen_in (write_enable)
);

// Counts the clock edges that reach each macro pin and those that reach it with the port's enable
// low, which the SRAM clock gates must never pass outside scan shift.
module sram_gate_monitor (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  longint read_edges;
  longint read_idle;
  longint write_edges;
  longint write_idle;

  initial begin
    read_edges = 0;
    read_idle = 0;
    write_edges = 0;
    write_idle = 0;
  end

  // The random start state can give the gated clock a rising step at time 0, before the first edge
  // of the core clock, so that step is not counted.
  always @(posedge rclk) begin
    if ($realtime > 0) begin
      read_edges++;
      if (ren_in !== 1'b1) read_idle++;
    end
  end

  always @(posedge wclk) begin
    if ($realtime > 0) begin
      write_edges++;
      if (wen_in !== 1'b1) write_idle++;
    end
  end

  final begin
    $display("sram gate: %m read %0d edges, %0d idle", read_edges, read_idle);
    $display("sram gate: %m write %0d edges, %0d idle", write_edges, write_idle);
  end

endmodule

bind fakeregfile_64x64 sram_gate_monitor u_gate_monitor (
  .rclk   (rclk),
  .wclk   (wclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);
