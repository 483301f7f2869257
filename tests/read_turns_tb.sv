// Lane read engine against a read port shared in fixed turns of every period and phase.
`timescale 1ns/1ps
module read_turns_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_q = 1'b0;
  logic        seq_pf_valid = 1'b0;
  logic [2:0]  seq_pf_slot = '0;
  logic [4:0]  seq_pf_reg = '0;
  logic        seq_pf_full = 1'b0;
  logic        rf_rd_req;
  logic [7:0]  rf_rd_addr;
  logic        rf_rd_gnt = 1'b0;
  logic [63:0] rf_rd_data = '0;
  logic        stage_write_valid;
  logic [5:0]  stage_write_word;
  logic [63:0] stage_write_data;
  logic        stat_staged_valid;
  logic [5:0]  stat_staged_word;
  logic        stat_refused;

  vperm_lane_read dut (.*);

  always #5 clk = ~clk;

  // PORT MODEL
  // A request of cycle c is granted in c+1 only when c mod period = phase, and its data is driven in c+3.
  int          period = 2;
  int          phase = 0;
  longint      cycle = 0;
  bit          granted [4];
  logic [7:0]  granted_addr [4];
  bit          request_seen;
  logic [7:0]  addr_seen;

  function automatic logic [63:0] word_data(logic [7:0] addr);
    return {8{addr}} ^ 64'h5a3c_96e1_0f87_d24b;
  endfunction

  always @(posedge clk) begin
    #1;
    cycle++;
    rf_rd_gnt = ((cycle - 1) % period) == phase;
    granted[cycle % 4] = rf_rd_gnt && request_seen;
    granted_addr[cycle % 4] = addr_seen;
    rf_rd_data = granted[(cycle + 2) % 4] ? word_data(granted_addr[(cycle + 2) % 4]) : 64'hx;
    request_seen = rf_rd_req;
    addr_seen = rf_rd_addr;
  end

  // STAGED WORDS
  bit         expected [64];
  logic [4:0] slot_register [8];
  int         staged;
  int         errors;

  always @(posedge clk) begin
    if (rst_q && stage_write_valid) begin
      if (!expected[stage_write_word]) begin
        errors++;
        $display("period %0d phase %0d: word %0d staged without a read", period, phase, stage_write_word);
      end else if (stage_write_data !== word_data({slot_register[stage_write_word[5:3]], stage_write_word[2:0]})) begin
        errors++;
        $display("period %0d phase %0d: word %0d staged with wrong data", period, phase, stage_write_word);
      end
      expected[stage_write_word] = 1'b0;
      staged++;
    end
  end

  // RUNS
  // Each case is a set of prefetch commands: slot, register and whether all eight beats are read.
  int passed;
  int failed;
  int longest;

  task automatic prefetch(int slot, int register_number, bit full);
    @(posedge clk);
    #2;
    seq_pf_valid = 1'b1;
    seq_pf_slot = 3'(slot);
    seq_pf_reg = 5'(register_number);
    seq_pf_full = full;
    slot_register[slot] = 5'(register_number);
    for (int beat = 0; beat < (full ? 8 : 1); beat++) expected[8 * slot + beat] = 1'b1;
    @(posedge clk);
    #2;
    seq_pf_valid = 1'b0;
  endtask

  task automatic run_case(int words_case, int limit);
    int wanted;
    longint start;
    staged = 0;
    wanted = 0;
    start = cycle;
    case (words_case)
      0: prefetch(0, 3, 1'b0);
      1: begin prefetch(0, 3, 1'b0); prefetch(5, 17, 1'b0); end
      2: begin prefetch(0, 3, 1'b0); prefetch(1, 9, 1'b0); prefetch(6, 30, 1'b0); end
      3: prefetch(2, 11, 1'b1);
      4: for (int slot = 0; slot < 3; slot++) prefetch(slot, 4 + slot, 1'b1);
      default: for (int slot = 0; slot < 8; slot++) prefetch(slot, 31 - slot, 1'b1);
    endcase
    foreach (expected[word]) wanted += expected[word];
    wanted += staged;
    while (staged < wanted && cycle - start < limit) @(posedge clk);
    repeat (8) @(posedge clk);
    if (staged == wanted && errors == 0) begin
      passed++;
      if (cycle - start > longest) longest = int'(cycle - start);
    end else begin
      failed++;
      $display("FAIL period %0d phase %0d case %0d: %0d of %0d words staged after %0d cycles",
               period, phase, words_case, staged, wanted, cycle - start);
      // A hung engine still holds its words, so it is reset before the next run.
      #2;
      rst_n = 1'b0;
      rst_q = 1'b0;
      repeat (4) @(posedge clk);
      #2;
      rst_n = 1'b1;
      rst_q = 1'b1;
      foreach (expected[word]) expected[word] = 1'b0;
      errors = 0;
    end
  endtask

  // ONE-CYCLE CORE RESETS
  // The lane's core reset can last one cycle: rst_n low in cycle t, and rst_q, its registered copy, low
  // in t+1. Eight whole slots are prefetched and partly served under turns, rst_n is pulsed for one
  // cycle, and from then on no request may go out and no word be staged for 16 cycles, since the
  // reset drops every pending, refused and returning word.
  task automatic reset_case(int wait_cycles);
    int stray;
    for (int slot = 0; slot < 8; slot++) prefetch(slot, 31 - slot, 1'b1);
    repeat (wait_cycles) @(posedge clk);
    #2;
    rst_n = 1'b0;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    rst_q = 1'b0;
    @(posedge clk);
    #2;
    rst_q = 1'b1;
    stray = 0;
    repeat (16) begin
      @(posedge clk);
      #1;
      if (rf_rd_req === 1'b1 || stage_write_valid === 1'b1) stray++;
    end
    foreach (expected[word]) expected[word] = 1'b0;
    errors = 0;
    if (stray == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL period %0d phase %0d reset after %0d cycles: %0d cycles with a request or a staged word after a one-cycle reset",
               period, phase, wait_cycles, stray);
    end
  endtask

  // A run gets twice the cycles that 64 words need at one grant a period, unless +limit names a fixed
  // number. After +max_failures failed runs the bench stops, since each hung run costs its whole limit.
  int reset_periods [2] = '{3, 97};

  initial begin
    int first;
    int last;
    int limit;
    int max_failures;
    if (!$value$plusargs("first=%d", first)) first = 2;
    if (!$value$plusargs("last=%d", last)) last = 256;
    if (!$value$plusargs("limit=%d", limit)) limit = 0;
    if (!$value$plusargs("max_failures=%d", max_failures)) max_failures = 50;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    rst_q = 1'b1;
    for (period = first; period <= last; period++) begin
      for (phase = 0; phase < period; phase++) begin
        for (int words_case = 0; words_case < 6; words_case++)
          if (failed < max_failures) run_case(words_case, limit > 0 ? limit : 128 * period + 4000);
      end
    end
    if (failed >= max_failures) $display("stopped after %0d failed runs", failed);
    // one-cycle resets at every cycle of the first 40 of a run, under turns of periods 3 and 97
    foreach (reset_periods[k]) begin
      period = reset_periods[k];
      phase = 1;
      for (int wait_cycles = 1; wait_cycles <= 40; wait_cycles++) reset_case(wait_cycles);
    end
    $display("longest run %0d cycles", longest);
    $display("read turns: %0d runs passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
