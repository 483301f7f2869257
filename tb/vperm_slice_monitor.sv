`timescale 1ns/1ps

module vperm_slice_monitor
  import vperm_pkg::*;
  import vperm_model::*;
(
  input logic [LANES-1:0]    src_valid,
  input logic [64*LANES-1:0] src_data
);

  localparam int BEATS = 8;

  // EXPECTED SLICES
  bit [63:0] slice_q [LANES][$];
  vreg_t registers [32];
  longint accepted;
  longint passed;
  longint failed;

  // Every micro-op but the no-op loads operand A, and zip and unzip load operand B as well.
  function automatic int loaded_operands(bit [63:0] word);
    case (uop_op(word))
      OP_NOP:           return 0;
      OP_ZIP, OP_UNZIP: return 2;
      default:          return 1;
    endcase
  endfunction

  // Each loaded operand comes as eight slices a lane, beat 0 first and operand A before B.
  function automatic void expect_slices(bit [63:0] word);
    for (int operand = 0; operand < loaded_operands(word); operand++) begin
      vreg_t source;
      source = (operand == 0) ? registers[uop_vs2(word)] : registers[uop_vs1(word)];
      for (int b = 0; b < BEATS; b++)
        for (int l = 0; l < LANES; l++) slice_q[l].push_back(source[256*b + 64*l +: 64]);
    end
  endfunction

  function automatic void fail(longint cycle, string message);
    failed++;
    $error("slice check: cycle %0d: %s", cycle, message);
  endfunction

  // LANE PORTS
  function automatic void check_lane(longint cycle, int l);
    bit [63:0] expected;
    if (src_valid[l] !== 1'b1) return;
    if (!vperm_tb.rst_pin(cycle - 1) || !vperm_tb.rst_pin(cycle - 2)) begin
      fail(cycle, $sformatf("lane %0d: src_valid during core reset", l));
      return;
    end
    if (slice_q[l].size() == 0) begin
      fail(cycle, $sformatf("lane %0d: src_valid with no source slice due", l));
      return;
    end
    expected = slice_q[l].pop_front();
    if (src_data[64*l +: 64] === expected)
      passed++;
    else
      fail(cycle, $sformatf("lane %0d: source slice %h, expected %h", l, src_data[64*l +: 64], expected));
  endfunction

  // AFTER EACH BENCH STEP
  // The bench counts its cycle up as the last act of its step at the rising edge of clk, so this
  // process sees the step's acceptance and reset flush with the lane ports still at their values
  // before the edge. The model's registers are copied here because the step that accepts a
  // micro-op also writes its destination, which may be one of its sources.
  initial begin
    accepted = 0;
    passed = 0;
    failed = 0;
    forever begin
      longint cycle;
      @(vperm_tb.cycle);
      cycle = vperm_tb.cycle - 1;

      if (cycle >= vperm_tb.SETTLE_CYCLES)
        for (int l = 0; l < LANES; l++) check_lane(cycle, l);

      while (accepted < vperm_tb.tail_id) begin
        expect_slices(vperm_tb.rec_word[vperm_tb.ring_at(accepted)]);
        accepted++;
      end

      if (!vperm_tb.rst_n || !vperm_tb.rst_pin(cycle - 1))
        for (int l = 0; l < LANES; l++) slice_q[l].delete();

      registers = vperm_tb.arch;
    end
  end

  // END OF RUN
  final begin
    for (int l = 0; l < LANES; l++)
      if (slice_q[l].size() != 0) begin
        failed++;
        $display("slice check: lane %0d: %0d source slices not sent", l, slice_q[l].size());
      end
    $display("slice check: %0d slices passed, %0d failed", passed, failed);
  end

endmodule

bind vperm_tb vperm_slice_monitor u_slice_monitor (
  .src_valid ({dut.u_lane3.src_valid, dut.u_lane2.src_valid, dut.u_lane1.src_valid, dut.u_lane0.src_valid}),
  .src_data  ({dut.u_lane3.src_data, dut.u_lane2.src_data, dut.u_lane1.src_data, dut.u_lane0.src_data})
);
