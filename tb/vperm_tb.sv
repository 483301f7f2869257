`timescale 1ns/1ps

/* verilator lint_off IMPURE */
module vperm_tb;

  import vperm_pkg::*;
  import vperm_model::*;
  import vperm_stimulus::*;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam bit [11:0] A_MODE = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_UOPS = 12'h010;
  localparam bit [11:0] A_WAKEUPS = 12'h014;
  localparam bit [11:0] A_WINDOWS = 12'h018;
  localparam bit [11:0] A_STALLS = 12'h01C;
  localparam bit [11:0] A_REFUSED = 12'h020;

  localparam int BEATS = 8;

  localparam int RING = 64;
  localparam int HIST = 64;
  localparam int ERROR_LIMIT = 25;

  // DUT PORTS
  logic                        clk;
  logic                        axi_clk;
  logic                        rst_n;
  logic                        axi_rst_n;
  logic                        uop_valid;
  logic                        uop_ready;
  logic [63:0]                 uop_data;
  logic                        wakeup_valid;
  logic [7:0]                  wakeup_tag;
  logic [LANES-1:0]            rf_rd_req;
  logic [8*LANES-1:0]          rf_rd_addr;
  logic [LANES-1:0]            rf_rd_gnt;
  logic [64*LANES-1:0]         rf_rd_data;
  logic [LANES-1:0]            rf_wr_slot;
  logic [LANES-1:0]            rf_wr_en;
  logic [8*LANES-1:0]          rf_wr_addr;
  logic [64*LANES-1:0]         rf_wr_data;
  logic [8*LANES-1:0]          rf_wr_be;
  logic                        s_axi_awvalid;
  logic                        s_axi_awready;
  logic [11:0]                 s_axi_awaddr;
  logic                        s_axi_wvalid;
  logic                        s_axi_wready;
  logic [31:0]                 s_axi_wdata;
  logic [3:0]                  s_axi_wstrb;
  logic                        s_axi_bvalid;
  logic                        s_axi_bready;
  logic [1:0]                  s_axi_bresp;
  logic                        s_axi_arvalid;
  logic                        s_axi_arready;
  logic [11:0]                 s_axi_araddr;
  logic                        s_axi_rvalid;
  logic                        s_axi_rready;
  logic [31:0]                 s_axi_rdata;
  logic [1:0]                  s_axi_rresp;
  logic                        scan_en;
  logic                        test_mode;
  logic [UNIT_SCAN_CHAINS-1:0] scan_in;
  logic [UNIT_SCAN_CHAINS-1:0] scan_out;

  vperm dut (.*);

  // CLOCKS
  // Both clocks come from one process so that every axi_clk edge is also a clk edge. axi_clk
  // changes first, so the bench sees an AXI edge as axi_clk high at the rising edge of clk.
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // RUN STATE
  string test_name;
  int seed;
  longint cycle;                 // clk cycle that ends at the next rising edge
  longint acycle;                // same for axi_clk
  longint max_cycles;
  longint last_progress;
  int errors;
  string first_error;
  bit checks_on;
  bit finished;

  // REGISTER FILE
  vreg_t rf [32];
  vreg_t arch [32];              // contents once every accepted micro-op has written
  longint reg_free_cycle [32];

  // GRANT AND SLOT POLICIES
  int grant_pct [LANES];
  int turn_period [LANES];        // 0, or grants only in cycles c with c mod period = phase
  int turn_phase [LANES];
  int burst_pm [LANES];
  int burst_max [LANES];
  int burst_left [LANES];
  int slot_pct [LANES];
  int withhold_pm [LANES];
  int withhold_max [LANES];
  int withhold_left [LANES];
  bit slot_block [LANES];
  int outside_pm;
  int bready_pct;
  int rready_pct;
  bit expect_no_stalls;
  longint refusals_total;

  // NEXT INPUTS, DRIVEN AT THE FALLING EDGE
  logic [LANES-1:0] gnt_next;
  logic [LANES-1:0] slot_next;
  logic [255:0] rd_data_next;
  logic uop_valid_next;
  logic [63:0] uop_data_next;
  logic awvalid_next;
  logic wvalid_next;
  logic [11:0] awaddr_next;
  logic [31:0] wdata_next;
  logic [3:0] wstrb_next;
  logic bready_next;
  logic arvalid_next;
  logic [11:0] araddr_next;
  logic rready_next;

  always @(negedge clk) begin
    rf_rd_gnt <= gnt_next;
    rf_rd_data <= rd_data_next;
    rf_wr_slot <= slot_next;
    uop_valid <= uop_valid_next;
    uop_data <= uop_data_next;
    s_axi_awvalid <= awvalid_next;
    s_axi_awaddr <= awaddr_next;
    s_axi_wvalid <= wvalid_next;
    s_axi_wdata <= wdata_next;
    s_axi_wstrb <= wstrb_next;
    s_axi_bready <= bready_next;
    s_axi_arvalid <= arvalid_next;
    s_axi_araddr <= araddr_next;
    s_axi_rready <= rready_next;
  end

  function automatic int hist_at(longint c);
    /* verilator no_inline_task */
    return int'(c & (HIST - 1));
  endfunction

  function automatic int ring_at(longint id);
    /* verilator no_inline_task */
    return int'(id & (RING - 1));
  endfunction

  // RESET HISTORY
  bit rst_seen [HIST];           // rst_n sampled at the edge that ends the cycle
  bit axi_rst_seen [HIST];

  function automatic bit rst_pin(longint c);
    /* verilator no_inline_task */
    if (c < 0) return 1'b0;
    return rst_seen[hist_at(c)];
  endfunction

  function automatic bit axi_rst_pin(longint c);
    /* verilator no_inline_task */
    if (c < 0) return 1'b0;
    return axi_rst_seen[hist_at(c)];
  endfunction

  // MICRO-OPS IN FLIGHT
  // Records sit in a ring in acceptance order. head_id is the oldest not yet checked out,
  // wake_id the oldest without a wakeup, tail_id the next to be accepted.
  bit [63:0] rec_word [RING];
  vreg_t rec_result [RING];
  bit [255:0] rec_enable [RING];
  longint rec_wake [RING];
  longint rec_beat7 [RING][LANES];
  bit rec_woken [RING];
  bit rec_checked [RING];
  bit rec_flagged [RING];
  longint head_id;
  longint wake_id;
  longint tail_id;
  longint lane_id [LANES];
  int lane_beat [LANES];

  // per tag, for directed checks
  longint tag_accept [256];
  longint tag_wake [256];
  bit tag_discarded [256];
  bit tag_done [256];
  bit [7:0] tag_be00 [256];
  bit [7:0] next_tag;
  int discarded;                  // micro-ops taken at a reset edge
  longint writes_checked;

  // EXPECTED READS
  int rd_expect [LANES][256];
  typedef struct packed {
    longint when;
    bit [63:0] word;
  } activation_t;
  activation_t activations [$];
  int rd_live [LANES][256];       // micro-ops in flight that read each address
  bit req_prev [LANES];
  bit [7:0] addr_prev [LANES];
  bit [63:0] rd_stage [LANES][2];
  bit [63:0] slot_hist [LANES];

  // ISSUE
  typedef struct packed {
    bit [63:0] word;
    longint not_before;
  } issue_t;
  issue_t issue_q [$];
  bit offering;
  bit issue_hold;

  // OUTSIDE WRITES
  typedef struct packed {
    bit [4:0] destination;
    vreg_t data;
    bit [255:0] bytes;
  } outside_t;
  outside_t outside_q [$];
  int outside_done;
  bit hazard_armed;
  bit [7:0] hazard_tag;
  bit hazard_now;
  longint hazard_cycle;

  // COUNTS
  bit [MODE_BITS-1:0] bench_mode;
  longint cnt_uops;
  longint cnt_wakeups;
  longint cnt_windows;
  longint cnt_windows_woken;
  longint cnt_refused;
  longint last_clear;
  longint stalls_seen;
  longint hist_windows_woken [HIST];
  longint hist_refused [HIST];
  longint hist_unwoken [HIST];

  // SERIAL
  // SERIAL loads at the clk edge after the AXI edge that performs its write, so its value is
  // kept per clk cycle, apart from the mode bits.
  bit bench_serial;              // in the cycle that ends at the next rising edge
  bit serial_pending;
  bit serial_pending_value;
  longint serial_pending_cycle;  // first cycle with the pending value
  bit serial_hazards;            // the issuer leaves register dependences to SERIAL
  longint reset_id;              // first micro-op taken after the last core reset
  bit ready_known;               // uop_ready of the next cycle is predicted
  bit ready_expected;
  bit taken_before;              // acceptance, STATUS[1] and SERIAL in the last cycle
  bit busy_before;
  bit serial_before;

  typedef struct packed {
    longint written;             // cycle that ends at the edge performing the write
    bit value;
  } serial_write_t;

  // TRANSPOSE-BANK READS
  localparam int BANKS = 4;
  int bank_entry [BANKS];                      // place of each bank in the macro model's count
  longint unsigned bank_reads_base [BANKS];    // count at the last core reset
  longint bank_reads_expected;

  // AXI MASTER
  typedef struct packed {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int ticket;
  } axi_req_t;
  axi_req_t axi_wq [$];
  axi_req_t axi_rq [$];
  int w_tickets;
  int r_tickets;
  bit w_done [256];
  bit r_done [256];
  bit w_dropped [256];
  bit r_dropped [256];
  bit [1:0] w_resp [256];
  bit [1:0] r_resp [256];
  bit [31:0] r_value [256];
  longint w_taken [256];         // AXI cycle whose edge performed the write
  longint r_taken [256];
  longint r_taken_cycle [256];
  bit aw_busy;
  axi_req_t aw_cur;
  bit aw_sent;
  bit w_sent;
  longint aw_start;              // AXI cycle from which each half is offered
  longint w_start;
  bit [11:0] b_addr;
  bit ar_busy;
  axi_req_t ar_cur;
  bit b_pending;
  bit b_seen;
  bit b_late;
  int b_ticket;
  longint b_taken;
  bit [1:0] b_expect;
  bit [1:0] b_held;
  bit r_pending;
  bit r_seen;
  bit r_late;
  int r_ticket;
  longint r_taken_at;
  bit [11:0] r_addr;
  bit [1:0] r_held;
  bit [31:0] r_held_data;
  bit mode_write;
  bit [MODE_BITS-1:0] mode_write_value;
  bit pipeline_requests;
  bit split_writes;
  int forced_skew;               // next write only: AXI cycles the address trails the data, or the data the address if negative

  // counter state at the AXI edge, for the read taken there
  typedef struct packed {
    longint uops;
    longint wakeups;
    longint windows_low;
    longint windows_high;
    longint refused_low;
    longint refused_high;
    longint stalls_low;
    longint cycles_since_clear;
    bit [MODE_BITS-1:0] mode;
    bit serial;
    bit in_reset;
    bit out_of_reset;
    bit busy;
    bit idle;
    longint taken;
  } snapshot_t;
  snapshot_t snap;
  snapshot_t r_snap;

  // ERRORS
  // Checks only queue their message, and the monitor reports them once a cycle, so that the
  // many call sites stay small.
  string error_q [$];

  function automatic void fail(string message);
    error_q.push_back($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  function automatic void end_run();
    /* verilator no_inline_task */
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors in %s, first: %s", errors, test_name, first_error);
      $error("bench failed");
    end
  endfunction

  function automatic void report_errors();
    /* verilator no_inline_task */
    while (error_q.size() > 0 && !finished) begin
      string line;
      line = error_q.pop_front();
      errors++;
      if (errors == 1) first_error = line;
      $display("ERROR %s", line);
      if (errors == ERROR_LIMIT) begin
        $display("error limit reached");
        end_run();
      end
    end
  endfunction

  // REGISTER LOCKS
  // A register may be written from outside only when no micro-op in flight still reads it
  // before its wakeup and none still has to write it.
  function automatic bit reg_locked(bit [4:0] number);
    /* verilator no_inline_task */
    if (cycle < reg_free_cycle[number]) return 1'b1;
    for (longint id = head_id; id < tail_id; id++) begin
      bit [63:0] word;
      word = rec_word[ring_at(id)];
      if (uop_vd(word) == number) return 1'b1;
      if (id >= wake_id && reads_register(word, number)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void outside_write(bit [4:0] number, vreg_t data, bit [255:0] bytes);
    /* verilator no_inline_task */
    for (int k = 0; k < 256; k++) begin
      if (bytes[k]) begin
        rf[number][8*k +: 8] = data[8*k +: 8];
        arch[number][8*k +: 8] = data[8*k +: 8];
      end
    end
  endfunction

  // MONITOR
  // The monitor's tasks are kept out of line so that the simulator builds each of them once
  // instead of copying all into one huge function. They touch only bench variables that are
  // sampled at clock edges, which is why their IMPURE warnings are waived.
  always @(posedge clk) begin
    if (!finished) step();
  end

  localparam int SETTLE_CYCLES = 4;

  task automatic step();
    /* verilator no_inline_task */
    bit axi_edge;
    longint unwoken;
    axi_edge = axi_clk;
    unwoken = tail_id - wake_id;
    rst_seen[hist_at(cycle)] = rst_n;
    serial_update();
    if (axi_edge) begin
      axi_rst_seen[hist_at(acycle)] = axi_rst_n;
      take_snapshot();
    end
    // Outputs mean nothing until both resets have held for two cycles of their clocks, as a
    // netlist starts from any state. Both resets are low from cycle 0.
    if (cycle >= SETTLE_CYCLES) begin
      port_checks();
      read_port();
      write_port();
      wakeup_port();
      completion_checks();
      if (axi_edge) axi_channels();
    end
    accept();
    serial_checks(unwoken);
    if (axi_edge) axi_master();
    outside_writes();
    reset_flush();
    policies();
    issue();
    history();
    services();
    report_errors();
    if (!finished && (cycle >= max_cycles || cycle - last_progress > 10000)) begin
      fail((cycle >= max_cycles) ? $sformatf("watchdog: run longer than %0d cycles", max_cycles)
                                 : "watchdog: no micro-op taken, written or woken for 10000 cycles");
      report_errors();
      if (!finished) end_run();
    end
    cycle++;
    if (axi_edge) acycle++;
  endtask

  // PORT CHECKS
  task automatic port_checks();
    /* verilator no_inline_task */
    bit in_reset;
    bit ready_low;
    in_reset = !rst_pin(cycle - 1);
    ready_low = !rst_pin(cycle - 1) || !rst_pin(cycle - 2);
    if (checks_on) begin
      if ($isunknown({uop_ready, wakeup_valid, wakeup_tag, rf_rd_req, rf_rd_addr, rf_wr_en,
                      rf_wr_addr, rf_wr_data, rf_wr_be}))
        fail("unknown value on uop_ready, wakeup or rf_ outputs");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rdata, s_axi_rresp}))
        fail("unknown value on AXI outputs");
    end
    if (cycle >= 1) begin
      if (ready_low && uop_ready === 1'b1) fail("uop_ready high during core reset");
      if (in_reset && rf_rd_req !== '0) fail($sformatf("rf_rd_req %b during core reset", rf_rd_req));
      if (in_reset && rf_wr_en !== '0) fail($sformatf("rf_wr_en %b during core reset", rf_wr_en));
      if (in_reset && wakeup_valid === 1'b1) fail("wakeup_valid during core reset");
    end
    if (cycle >= 3 && rst_pin(cycle - 1) && rst_pin(cycle - 2) && !rst_pin(cycle - 3) &&
        uop_ready !== 1'b1)
      fail("uop_ready not high in the second cycle after core reset");

    // every context is free once every micro-op has been woken
    if (cycle >= 4 && rst_pin(cycle - 1) && rst_pin(cycle - 2) && rst_pin(cycle - 3) &&
        hist_unwoken[hist_at(cycle - 1)] == 0 && hist_unwoken[hist_at(cycle - 2)] == 0 && uop_ready !== 1'b1)
      fail("uop_ready low with no micro-op waiting for its wakeup");
  endtask

  // READ PORT
  task automatic read_port();
    /* verilator no_inline_task */
    bit in_reset;
    in_reset = !rst_pin(cycle - 1);

    // reads allowed from the fourth cycle after acceptance
    while (activations.size() > 0 && activations[0].when <= cycle) begin
      activation_t item;
      item = activations.pop_front();
      for (int l = 0; l < LANES; l++) expect_reads(l, item.word);
    end

    for (int l = 0; l < LANES; l++) read_lane(l, in_reset);
  endtask

  function automatic void expect_reads(int l, bit [63:0] word);
    /* verilator no_inline_task */
    if (reads_vs2(word))
      for (int b = 0; b < BEATS; b++) begin
        rd_expect[l][{uop_vs2(word), 3'(b)}]++;
        rd_live[l][{uop_vs2(word), 3'(b)}]++;
      end
    for (int b = 0; b < vs1_beats(word); b++) begin
      rd_expect[l][{uop_vs1(word), 3'(b)}]++;
      rd_live[l][{uop_vs1(word), 3'(b)}]++;
    end
  endfunction

  function automatic void reads_retired(bit [63:0] word);
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) begin
      if (reads_vs2(word))
        for (int b = 0; b < BEATS; b++) rd_live[l][{uop_vs2(word), 3'(b)}]--;
      for (int b = 0; b < vs1_beats(word); b++) rd_live[l][{uop_vs1(word), 3'(b)}]--;
    end
  endfunction

  function automatic void read_lane(int l, bit in_reset);
    /* verilator no_inline_task */
    bit req;
    bit [7:0] addr;
    bit gnt;
    bit [63:0] word;
    req = rf_rd_req[l] === 1'b1;
    addr = rf_rd_addr[8*l +: 8];

    // grant of last cycle's request
    // A lane may read an address more often than its micro-ops need it, for instance by asking again
    // before it has seen the answer to an earlier request, so that under a read port shared in fixed
    // turns of any period its requests reach the granting turn. Every request and grant must still
    // be of an address that a micro-op in flight reads, and every needed read must be granted.
    if (req_prev[l] && rst_pin(cycle - 1)) begin
      if (rf_rd_gnt[l]) begin
        if (rd_live[l][addr_prev[l]] <= 0)
          fail($sformatf("lane %0d: read of r%0d beat %0d granted with no micro-op waiting for it",
                         l, addr_prev[l][7:3], addr_prev[l][2:0]));
        if (rd_expect[l][addr_prev[l]] > 0) rd_expect[l][addr_prev[l]]--;
      end else begin
        cnt_refused++;
        refusals_total++;
      end
    end

    // new request
    gnt = $urandom % 2;
    word = {$urandom, $urandom};
    if (req && !in_reset) begin
      if (rd_live[l][addr] <= 0)
        fail($sformatf("lane %0d: requests r%0d beat %0d, which no micro-op in flight reads",
                       l, addr[7:3], addr[2:0]));
      word = rf[addr[7:3]][256*addr[2:0] + 64*l +: 64];
      if (turn_period[l] > 0) gnt = cycle % longint'(turn_period[l]) == longint'(turn_phase[l]);
      else if (burst_left[l] > 0) gnt = 1'b0;
      else if (burst_pm[l] > 0 && ($urandom % 1000) < burst_pm[l]) begin
        burst_left[l] = 1 + $urandom % burst_max[l];
        gnt = 1'b0;
      end else gnt = ($urandom % 100) < grant_pct[l];
    end
    if (burst_left[l] > 0) burst_left[l]--;
    gnt_next[l] = gnt;
    rd_data_next[64*l +: 64] = rd_stage[l][0];
    rd_stage[l][0] = rd_stage[l][1];
    rd_stage[l][1] = (req && gnt) ? word : {$urandom, $urandom};
    req_prev[l] = req && !in_reset;
    addr_prev[l] = addr;
  endfunction

  // WRITE PORT
  task automatic write_port();
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) write_lane(l);
  endtask

  function automatic void write_lane(int l);
    /* verilator no_inline_task */
    slot_hist[l] = {slot_hist[l][62:0], rf_wr_slot[l]};
    if (rf_wr_en[l] === 1'b1) begin
      bit [7:0] addr;
      bit [63:0] data;
      bit [7:0] be;
      addr = rf_wr_addr[8*l +: 8];
      data = rf_wr_data[64*l +: 64];
      be = rf_wr_be[8*l +: 8];
      last_progress = cycle;
      if (!slot_hist[l][6]) fail($sformatf("lane %0d writes without a slot offered 6 cycles earlier", l));

      if (lane_id[l] >= tail_id) begin
        fail($sformatf("lane %0d: write of r%0d beat %0d with no micro-op left to write",
                       l, addr[7:3], addr[2:0]));
      end else begin
        int s;
        int b;
        bit [7:0] exp_addr;
        bit [7:0] exp_be;
        bit [63:0] exp_data;
        bit [63:0] mask;
        s = ring_at(lane_id[l]);
        b = lane_beat[l];
        exp_addr = {uop_vd(rec_word[s]), 3'(b)};
        exp_be = rec_enable[s][32*b + 8*l +: 8];
        exp_data = rec_result[s][256*b + 64*l +: 64];
        for (int j = 0; j < 8; j++) mask[8*j +: 8] = {8{exp_be[j]}};
        if (addr != exp_addr || be != exp_be || ((data ^ exp_data) & mask) != 0)
          fail($sformatf("lane %0d, %s, beat %0d: wrote addr %02h be %02h data %016h, expected addr %02h be %02h data %016h",
                         l, describe(rec_word[s]), b, addr, be, data & mask, exp_addr, exp_be, exp_data & mask));
        if ((data & ~mask) != 0)
          fail($sformatf("lane %0d, %s, beat %0d: bytes with a clear enable are not zero (data %016h, be %02h)",
                         l, describe(rec_word[s]), b, data, be));
        writes_checked++;
        if (l == 0 && b == 0) tag_be00[uop_tag(rec_word[s])] = be;
        if (b == BEATS - 1) begin
          rec_beat7[s][l] = cycle;
          lane_id[l]++;
          lane_beat[l] = 0;
        end else begin
          lane_beat[l]++;
        end
      end

      for (int j = 0; j < 8; j++)
        if (be[j]) rf[addr[7:3]][256*addr[2:0] + 64*l + 8*j +: 8] = data[8*j +: 8];
      held_write[l] = {addr, be, data};
      held_valid[l] = 1'b1;
    end else if (held_valid[l]) begin
      // A core reset may cut a write after its outputs have loaded, so the rule starts again after it.
      bit quiet;
      quiet = 1'b1;
      for (int k = 1; k <= 8; k++)
        if (cycle >= k && !rst_pin(cycle - k)) quiet = 1'b0;
      if (!quiet)
        held_write[l] = {rf_wr_addr[8*l +: 8], rf_wr_be[8*l +: 8], rf_wr_data[64*l +: 64]};
      else if ({rf_wr_addr[8*l +: 8], rf_wr_be[8*l +: 8], rf_wr_data[64*l +: 64]} !== held_write[l])
        fail($sformatf("lane %0d: write outputs changed while rf_wr_en is low", l));
    end
  endfunction

  // Values of the last write, which the write outputs hold while rf_wr_en is low.
  bit [79:0] held_write [LANES];
  bit        held_valid [LANES];

  // WAKEUP
  task automatic wakeup_port();
    /* verilator no_inline_task */
    hazard_now = 1'b0;
    if (wakeup_valid === 1'b1 && rst_pin(cycle - 1)) begin
      cnt_wakeups++;
      last_progress = cycle;
      if (wake_id >= tail_id) begin
        fail($sformatf("wakeup with tag %0d and no micro-op waiting for one", wakeup_tag));
      end else begin
        int s;
        s = ring_at(wake_id);
        if (wakeup_tag != uop_tag(rec_word[s]))
          fail($sformatf("wakeup with tag %0d, expected the oldest waiting %s", wakeup_tag, describe(rec_word[s])));
        rec_wake[s] = cycle;
        rec_woken[s] = 1'b1;
        reads_retired(rec_word[s]);
        cnt_windows_woken += longint'(window_cycles(rec_word[s]));
        tag_wake[uop_tag(rec_word[s])] = cycle;
        if (hazard_armed && uop_tag(rec_word[s]) == hazard_tag) hazard_now = 1'b1;
        wake_id++;
      end
    end
  endtask

  // LAST WRITE AGAINST WAKEUP
  task automatic completion_checks();
    /* verilator no_inline_task */
    for (longint id = head_id; id < tail_id; id++) begin
      int s;
      bit complete;
      s = ring_at(id);
      if (rec_checked[s]) continue;
      complete = 1'b1;
      for (int l = 0; l < LANES; l++) if (lane_id[l] <= id) complete = 1'b0;
      if (complete) begin
        longint last;
        last = 0;
        for (int l = 0; l < LANES; l++) if (rec_beat7[s][l] > last) last = rec_beat7[s][l];
        if (!rec_woken[s])
          fail($sformatf("%s: last write of beat 7 in cycle %0d with no wakeup before it", describe(rec_word[s]), last));
        else if (rec_wake[s] + 3 != last)
          fail($sformatf("%s: wakeup in cycle %0d but last write of beat 7 in cycle %0d",
                         describe(rec_word[s]), rec_wake[s], last));
        rec_checked[s] = 1'b1;
        reg_free_cycle[uop_vd(rec_word[s])] = cycle + 1;
        tag_done[uop_tag(rec_word[s])] = 1'b1;
      end else if (rec_woken[s] && cycle >= rec_wake[s] + 3 && !rec_flagged[s]) begin
        rec_flagged[s] = 1'b1;
        fail($sformatf("%s: beat 7 not written in every lane 3 cycles after its wakeup in cycle %0d",
                       describe(rec_word[s]), rec_wake[s]));
      end
    end
    while (head_id < tail_id && rec_checked[ring_at(head_id)]) head_id++;
  endtask

  // ACCEPTANCE
  task automatic accept();
    /* verilator no_inline_task */
    bit [63:0] word;
    if (!(uop_valid === 1'b1 && uop_ready === 1'b1)) return;
    word = uop_data;
    cnt_uops++;
    cnt_windows += longint'(window_cycles(word));
    last_progress = cycle;
    tag_accept[uop_tag(word)] = cycle;
    if (!rst_n || !rst_pin(cycle - 1)) begin
      tag_discarded[uop_tag(word)] = 1'b1;
      discarded++;
      return;
    end
    if (tail_id - wake_id >= longint'(TAG_DEPTH)) fail("micro-op taken with 16 wakeups outstanding");
    if (tail_id - head_id >= longint'(RING)) begin
      fail("bench: too many micro-ops in flight");
      return;
    end
    begin
      int s;
      vreg_t result;
      bit [255:0] enable;
      activation_t item;
      s = ring_at(tail_id);
      bank_reads_expected += longint'(bank_reads(word, arch[uop_vs1(word)]));
      compute(word, bench_mode, arch[uop_vs1(word)], arch[uop_vs2(word)], arch[uop_vd(word)], result, enable);
      arch[uop_vd(word)] = result;
      rec_word[s] = word;
      rec_result[s] = result;
      rec_enable[s] = enable;
      rec_woken[s] = 1'b0;
      rec_checked[s] = 1'b0;
      rec_flagged[s] = 1'b0;
      item.when = cycle + 4;
      item.word = word;
      activations.push_back(item);
      tail_id++;
    end
  endtask

  // SERIAL AND READY
  task automatic serial_update();
    /* verilator no_inline_task */
    if (serial_pending && cycle >= serial_pending_cycle) begin
      bench_serial = serial_pending_value;
      serial_pending = 1'b0;
    end
  endtask

  function automatic void serial_load(bit value, longint first_cycle);
    /* verilator no_inline_task */
    serial_pending = 1'b1;
    serial_pending_value = value;
    serial_pending_cycle = first_cycle;
  endfunction

  // The next micro-op takes the context of the one taken four before it, and none taken before the
  // last core reset holds one. A context may stay taken for a few cycles after its micro-op's
  // wakeup, as a compress pads its window phase, so it counts as free from eight cycles after.
  function automatic bit context_known_free();
    /* verilator no_inline_task */
    longint owner;
    owner = tail_id - longint'(CONTEXTS);
    if (owner < reset_id) return 1'b1;
    return rec_woken[ring_at(owner)] && rec_wake[ring_at(owner)] <= cycle - 8;
  endfunction

  // uop_ready is predicted from this cycle for the next. It is low after a cycle with the core
  // reset at the pin or in its register, and with SERIAL after a cycle with an acceptance or with
  // STATUS[1] high (unwoken, counted before this cycle's events). It is high otherwise when the
  // next context is known to be free and the wakeup queue has room.
  task automatic serial_checks(longint unwoken);
    /* verilator no_inline_task */
    bit taken;
    bit hold;
    taken = uop_valid === 1'b1 && uop_ready === 1'b1;
    if (cycle >= SETTLE_CYCLES && ready_known && uop_ready !== ready_expected)
      fail($sformatf("uop_ready %b, expected %b (SERIAL %b, %0d micro-ops unwoken)",
                     uop_ready, ready_expected, serial_before, unwoken));
    if (taken && serial_before && (taken_before || busy_before || unwoken > 0))
      fail("micro-op taken with SERIAL set while another is in flight");

    hold = bench_serial && (taken || unwoken > 0);
    ready_known = 1'b1;
    if (!rst_pin(cycle) || !rst_pin(cycle - 1) || hold) ready_expected = 1'b0;
    else if (context_known_free() && unwoken + longint'(taken) < longint'(TAG_DEPTH)) ready_expected = 1'b1;
    else ready_known = 1'b0;
    taken_before = taken;
    busy_before = unwoken > 0;
    serial_before = bench_serial;
  endtask

  // OUTSIDE WRITER
  task automatic outside_writes();
    /* verilator no_inline_task */
    if (hazard_now) begin
      bit [63:0] word;
      word = rec_word[ring_at(wake_id - 1)];
      hazard_armed = 1'b0;
      hazard_cycle = cycle;
      if (reg_locked(uop_vs2(word)) || (vs1_beats(word) > 0 && reg_locked(uop_vs1(word))))
        fail("bench: hazard source register still in use by another micro-op");
      outside_write(uop_vs2(word), random_bytes(), '1);
      if (vs1_beats(word) > 0) outside_write(uop_vs1(word), random_bytes(), '1);
    end

    if (outside_q.size() > 0 && !reg_locked(outside_q[0].destination)) begin
      outside_t item;
      item = outside_q.pop_front();
      outside_write(item.destination, item.data, item.bytes);
      outside_done++;
    end

    if (outside_pm > 0 && ($urandom % 1000) < outside_pm) begin
      bit [4:0] number;
      number = 5'($urandom);
      if (!reg_locked(number)) outside_write(number, flavoured_data(), ($urandom % 4 == 0) ? {8{$urandom}} : '1);
    end
  endtask

  // CORE RESET
  task automatic reset_flush();
    /* verilator no_inline_task */
    bit in_reset;
    in_reset = !rst_pin(cycle - 1);
    if (!rst_n || in_reset) begin
      head_id = tail_id;
      wake_id = tail_id;
      reset_id = tail_id;
      for (int l = 0; l < LANES; l++) begin
        lane_id[l] = tail_id;
        lane_beat[l] = 0;
        for (int a = 0; a < 256; a++) begin
          rd_expect[l][a] = 0;
          rd_live[l][a] = 0;
        end
      end
      activations.delete();
      for (int r = 0; r < 32; r++) restore_register(r);
      hazard_armed = 1'b0;
    end

    // The base follows the count until two cycles after the reset, which takes in the bank read
    // of a window under way at the reset edge.
    if (in_reset) bank_reads_expected = 0;
    if (in_reset || !rst_pin(cycle - 2) || !rst_pin(cycle - 3))
      for (int b = 0; b < BANKS; b++) bank_reads_base[b] = bank_reads_now(b);
    if (in_reset) begin
      cnt_uops = 0;
      cnt_wakeups = 0;
      cnt_windows = 0;
      cnt_windows_woken = 0;
      cnt_refused = 0;
      stalls_seen = 0;
      last_clear = cycle;
    end
  endtask

  function automatic void restore_register(int r);
    /* verilator no_inline_task */
    arch[r] = rf[r];
  endfunction

  // GRANTS, SLOTS
  task automatic policies();
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) begin
      bit slot;
      if (withhold_left[l] > 0) begin
        withhold_left[l]--;
        slot = 1'b0;
      end else if (withhold_pm[l] > 0 && ($urandom % 1000) < withhold_pm[l]) begin
        withhold_left[l] = withhold_max[l] / 4 + $urandom % (withhold_max[l] - withhold_max[l] / 4 + 1);
        slot = 1'b0;
      end else begin
        slot = ($urandom % 100) < slot_pct[l];
      end
      slot_next[l] = slot && !slot_block[l];
    end
  endtask

  // ISSUE
  function automatic bit issue_ready(bit [63:0] word);
    /* verilator no_inline_task */
    for (longint id = wake_id; id < tail_id; id++) begin
      if (reads_register(word, uop_vd(rec_word[ring_at(id)]))) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic issue();
    /* verilator no_inline_task */
    if (offering && uop_valid === 1'b1 && uop_ready === 1'b1) begin
      void'(issue_q.pop_front());
      offering = 1'b0;
    end
    if (!offering && !issue_hold && issue_q.size() > 0 && issue_q[0].not_before <= cycle + 1 &&
        (serial_hazards || issue_ready(issue_q[0].word)))
      offering = 1'b1;
    uop_valid_next = offering;
    uop_data_next = offering ? issue_q[0].word : {$urandom, $urandom};
  endtask

  task automatic history();
    /* verilator no_inline_task */
    int h;
    h = hist_at(cycle);
    hist_windows_woken[h] = cnt_windows_woken;
    hist_refused[h] = cnt_refused;
    hist_unwoken[h] = tail_id - wake_id;
  endtask

  // SEQUENCE REQUESTS
  // Heavy work asked for by the sequences runs here, so that it exists once in the build.
  bit audit_request;
  bit fill_request;

  task automatic services();
    /* verilator no_inline_task */
    if (fill_request) begin
      for (int r = 0; r < 32; r++) fill_register(r);
      fill_request = 1'b0;
    end
    if (audit_request) begin
      for (int r = 0; r < 32; r++) audit_register(r);
      for (int l = 0; l < LANES; l++) audit_reads(l);
      for (int b = 0; b < BANKS; b++) audit_bank(b);
      for (int k = 0; k < 6; k++) void'(axi_read_nb(k == 5 ? A_STATUS : A_UOPS + 12'(4 * k)));
      audit_request = 1'b0;
    end
  endtask

  function automatic void fill_register(int r);
    /* verilator no_inline_task */
    rf[r] = flavoured_data();
    arch[r] = rf[r];
  endfunction

  function automatic void audit_register(int r);
    /* verilator no_inline_task */
    if (rf[r] != arch[r]) fail($sformatf("register r%0d differs from the model after all writes", r));
  endfunction

  function automatic void audit_reads(int l);
    /* verilator no_inline_task */
    for (int a = 0; a < 256; a++)
      if (rd_expect[l][a] != 0)
        fail($sformatf("lane %0d: r%0d beat %0d read %0d times fewer than its micro-ops need",
                       l, a / 8, a % 8, rd_expect[l][a]));
  endfunction

  // BANK READS
  // The macro model counts the reads of every instance. The transpose banks are found by their
  // instance names, as the floorplan finds them, and each is read once for every window that is
  // not null.
  function automatic bit contains(string text, string part);
    /* verilator no_inline_task */
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void find_banks();
    /* verilator no_inline_task */
    for (int b = 0; b < BANKS; b++) begin
      string name;
      name = $sformatf("u_tbuf.u_bank%0d.u_macro", b);
      bank_entry[b] = -1;
      foreach (fakeregfile_64x64_reads::names[k]) begin
        if (contains(fakeregfile_64x64_reads::names[k], name)) begin
          if (bank_entry[b] >= 0) fail($sformatf("bench: two macro models named %s", name));
          bank_entry[b] = k;
        end
      end
      if (bank_entry[b] < 0) fail($sformatf("bench: no macro model named %s counts reads", name));
    end
  endfunction

  function automatic longint unsigned bank_reads_now(int b);
    /* verilator no_inline_task */
    if (bank_entry[b] < 0) return 0;
    return fakeregfile_64x64_reads::counts[bank_entry[b]];
  endfunction

  function automatic void audit_bank(int b);
    /* verilator no_inline_task */
    longint reads;
    if (bank_entry[b] < 0) begin
      fail($sformatf("transpose bank %0d has no read count", b));
      return;
    end
    reads = longint'(bank_reads_now(b) - bank_reads_base[b]);
    if (reads != bank_reads_expected)
      fail($sformatf("transpose bank %0d read %0d times since the core reset, expected %0d (windows that are not null)",
                     b, reads, bank_reads_expected));
  endfunction

  // AXI SNAPSHOT
  // Counters read at an AXI edge hold the events of the clk edges before it, so the bench
  // takes its own counts at the start of the edge.
  task automatic take_snapshot();
    /* verilator no_inline_task */
    snap.taken = cycle;
    snap.uops = cnt_uops;
    snap.wakeups = cnt_wakeups;
    snap.windows_high = cnt_windows;
    snap.windows_low = (cycle - 24 >= last_clear) ? hist_windows_woken[hist_at(cycle - 24)] : 0;
    snap.refused_high = cnt_refused;
    snap.refused_low = (cycle - 12 >= last_clear) ? hist_refused[hist_at(cycle - 12)] : 0;
    snap.stalls_low = stalls_seen;
    snap.cycles_since_clear = cycle - last_clear;
    snap.mode = bench_mode;
    snap.serial = bench_serial;
    snap.in_reset = !rst_pin(cycle - 1) && !rst_pin(cycle - 2) && !rst_pin(cycle - 3);
    snap.out_of_reset = rst_pin(cycle) && rst_pin(cycle - 1) && rst_pin(cycle - 2) &&
                        rst_pin(cycle - 3) && rst_pin(cycle - 4);
    snap.busy = (tail_id - wake_id) > 0;
    snap.idle = (tail_id - wake_id) == 0;
    for (int k = 1; k <= 3; k++) begin
      if (hist_unwoken[hist_at(cycle - k)] == 0) snap.busy = 1'b0;
      if (hist_unwoken[hist_at(cycle - k)] != 0) snap.idle = 1'b0;
    end
  endtask

  function automatic void check_read(bit [11:0] addr, bit [1:0] resp, bit [31:0] data, snapshot_t s);
    /* verilator no_inline_task */
    string where;
    where = $sformatf("AXI read of %03h taken at the end of cycle %0d", addr, s.taken);
    case (addr)
      A_MODE: begin
        if (resp != OKAY) fail($sformatf("%s: response %0d", where, resp));
        if (data != mode_read(s.mode, s.serial))
          fail($sformatf("%s: %08h, expected %08h", where, data, mode_read(s.mode, s.serial)));
      end
      A_STATUS: begin
        if (resp != OKAY) fail($sformatf("%s: response %0d", where, resp));
        if (data[31:2] != 0) fail($sformatf("%s: %08h has reserved bits set", where, data));
        if (s.in_reset && !data[0]) fail($sformatf("%s: STATUS[0] clear during core reset", where));
        if (s.out_of_reset && data[0]) fail($sformatf("%s: STATUS[0] set outside core reset", where));
        if (s.busy && !data[1]) fail($sformatf("%s: STATUS[1] clear with a micro-op waiting for its wakeup", where));
        if (s.idle && data[1]) fail($sformatf("%s: STATUS[1] set with every micro-op woken", where));
      end
      A_UOPS, A_WAKEUPS, A_WINDOWS, A_STALLS, A_REFUSED: begin
        if (resp == SLVERR) begin
          if (data != 0) fail($sformatf("%s: SLVERR with data %08h", where, data));
          if (s.out_of_reset) fail($sformatf("%s: SLVERR outside core reset", where));
        end else if (resp == OKAY) begin
          if (s.in_reset) fail($sformatf("%s: OKAY during core reset", where));
          case (addr)
            A_UOPS:
              if (data != 32'(s.uops)) fail($sformatf("%s: UOPS %0d, expected %0d", where, data, s.uops));
            A_WAKEUPS:
              if (data != 32'(s.wakeups)) fail($sformatf("%s: WAKEUPS %0d, expected %0d", where, data, s.wakeups));
            A_WINDOWS:
              if (longint'(data) < s.windows_low || longint'(data) > s.windows_high)
                fail($sformatf("%s: WINDOWS %0d, expected %0d to %0d", where, data, s.windows_low, s.windows_high));
            A_REFUSED:
              if (longint'(data) < s.refused_low || longint'(data) > s.refused_high)
                fail($sformatf("%s: REFUSED %0d, expected %0d to %0d", where, data, s.refused_low, s.refused_high));
            default: begin
              if (longint'(data) < s.stalls_low || longint'(data) > s.cycles_since_clear)
                fail($sformatf("%s: STALLS %0d, expected %0d to %0d", where, data, s.stalls_low, s.cycles_since_clear));
              if (expect_no_stalls && data != 0)
                fail($sformatf("%s: STALLS %0d with a write slot every cycle", where, data));
              if (longint'(data) > stalls_seen) stalls_seen = longint'(data);
            end
          endcase
        end else begin
          fail($sformatf("%s: response %0d", where, resp));
        end
      end
      default: begin
        if (resp != SLVERR) fail($sformatf("%s: response %0d, expected SLVERR", where, resp));
        if (data != 0) fail($sformatf("%s: data %08h with SLVERR", where, data));
      end
    endcase
  endfunction

  // AXI CHANNELS
  task automatic axi_channels();
    /* verilator no_inline_task */
    longint a;
    bit b_was;
    bit r_was;
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    a = acycle;
    b_was = b_pending;
    r_was = r_pending;

    // reset and ready
    if (a >= 1 && (!axi_rst_pin(a - 1) || !axi_rst_pin(a - 2)) &&
        (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
      fail("AXI ready high during AXI reset");
    if (a >= 3 && axi_rst_pin(a - 1) && axi_rst_pin(a - 2) && !axi_rst_pin(a - 3) &&
        !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1))
      fail("AXI ready signals not high in the second cycle after AXI reset");

    // write response
    if (s_axi_bvalid === 1'b1) begin
      if (!b_pending) begin
        fail("bvalid with no write taken");
      end else begin
        if (!b_seen) begin
          if (a != b_taken + 1) fail("write response not in the cycle after the write was taken");
          if (s_axi_bresp != b_expect)
            fail($sformatf("write of %03h answered %0d, expected %0d", b_addr, s_axi_bresp, b_expect));
          b_seen = 1'b1;
          b_held = s_axi_bresp;
        end else if (s_axi_bresp != b_held) begin
          fail("bresp changed while bvalid was held");
        end
        if (s_axi_bready === 1'b1) begin
          b_pending = 1'b0;
          b_seen = 1'b0;
          w_resp[8'(b_ticket)] = s_axi_bresp;
          w_done[8'(b_ticket)] = 1'b1;
        end
      end
    end else if (b_pending) begin
      if (b_seen) begin
        fail("bvalid dropped before bready");
        b_pending = 1'b0;
        w_done[8'(b_ticket)] = 1'b1;
      end else if (a > b_taken && !b_late) begin
        fail("no write response in the cycle after the write was taken");
        b_late = 1'b1;
      end
    end

    // write request, address and data in either order
    aw_hs = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
    w_hs = s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1;
    if ((aw_hs || w_hs) && b_was) fail("write address or data taken while a write response was outstanding");
    if (aw_hs) aw_sent = 1'b1;
    if (w_hs) w_sent = 1'b1;
    if ((aw_hs || w_hs) && aw_sent && w_sent) begin
      b_pending = 1'b1;
      b_seen = 1'b0;
      b_late = 1'b0;
      b_taken = a;
      b_ticket = aw_cur.ticket;
      b_addr = aw_cur.addr;
      b_expect = (aw_cur.addr == A_MODE && aw_cur.strb == 4'hF) ? OKAY : SLVERR;
      w_taken[8'(aw_cur.ticket)] = a;
      if (b_expect == OKAY) begin
        mode_write = 1'b1;
        mode_write_value = aw_cur.data[MODE_BITS-1:0];
        serial_load(aw_cur.data[MODE_SERIAL], cycle + 2);
      end
      aw_busy = 1'b0;
      aw_sent = 1'b0;
      w_sent = 1'b0;
    end

    // read response
    if (s_axi_rvalid === 1'b1) begin
      if (!r_pending) begin
        fail("rvalid with no read taken");
      end else begin
        if (!r_seen) begin
          if (a != r_taken_at + 1) fail("read response not in the cycle after the read was taken");
          check_read(r_addr, s_axi_rresp, s_axi_rdata, r_snap);
          r_seen = 1'b1;
          r_held = s_axi_rresp;
          r_held_data = s_axi_rdata;
        end else if (s_axi_rresp != r_held || s_axi_rdata != r_held_data) begin
          fail("rdata or rresp changed while rvalid was held");
        end
        if (s_axi_rready === 1'b1) begin
          r_pending = 1'b0;
          r_seen = 1'b0;
          r_resp[8'(r_ticket)] = s_axi_rresp;
          r_value[8'(r_ticket)] = s_axi_rdata;
          r_done[8'(r_ticket)] = 1'b1;
        end
      end
    end else if (r_pending) begin
      if (r_seen) begin
        fail("rvalid dropped before rready");
        r_pending = 1'b0;
        r_done[8'(r_ticket)] = 1'b1;
      end else if (a > r_taken_at && !r_late) begin
        fail("no read response in the cycle after the read was taken");
        r_late = 1'b1;
      end
    end

    // read request
    ar_hs = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
    if (ar_hs) begin
      if (r_was) fail("read taken while a read response was outstanding");
      r_pending = 1'b1;
      r_seen = 1'b0;
      r_late = 1'b0;
      r_taken_at = a;
      r_ticket = ar_cur.ticket;
      r_addr = ar_cur.addr;
      r_snap = snap;
      r_taken[8'(ar_cur.ticket)] = a;
      r_taken_cycle[8'(ar_cur.ticket)] = cycle;
      ar_busy = 1'b0;
    end
  endtask

  // AXI MASTER
  // Runs after acceptance, so a micro-op taken at the edge of a MODE write uses the old mode. The
  // mode bits clear at the AXI edge after the reset pin is first sampled low, and SERIAL at the clk
  // edge before, so a write performed at that first edge still reaches the mode bits.
  task automatic axi_master();
    /* verilator no_inline_task */
    if (!axi_rst_pin(acycle - 1)) bench_mode = '0;
    else if (mode_write) bench_mode = mode_write_value;
    mode_write = 1'b0;

    // responses still owed, and a write with only one half taken, are dropped by the AXI reset
    if (!axi_rst_n) begin
      if (b_pending) begin
        w_dropped[8'(b_ticket)] = 1'b1;
        w_done[8'(b_ticket)] = 1'b1;
      end
      if (r_pending) begin
        r_dropped[8'(r_ticket)] = 1'b1;
        r_done[8'(r_ticket)] = 1'b1;
      end
      if (aw_busy && (aw_sent || w_sent)) begin
        w_dropped[8'(aw_cur.ticket)] = 1'b1;
        w_done[8'(aw_cur.ticket)] = 1'b1;
        aw_busy = 1'b0;
        aw_sent = 1'b0;
        w_sent = 1'b0;
      end
      b_pending = 1'b0;
      r_pending = 1'b0;
      b_seen = 1'b0;
      r_seen = 1'b0;
      serial_load(1'b0, cycle + 2);
    end

    // next requests, the two write halves offered together or up to three cycles apart
    if (!aw_busy && axi_wq.size() > 0 && (!b_pending || pipeline_requests)) begin
      int skew;
      aw_cur = axi_wq.pop_front();
      aw_busy = 1'b1;
      aw_sent = 1'b0;
      w_sent = 1'b0;
      skew = (forced_skew != 0) ? forced_skew : split_writes ? int'($urandom % 7) - 3 : 0;
      forced_skew = 0;
      aw_start = acycle + 1 + ((skew > 0) ? skew : 0);
      w_start = acycle + 1 + ((skew < 0) ? -skew : 0);
    end
    if (!ar_busy && axi_rq.size() > 0 && (!r_pending || pipeline_requests)) begin
      ar_cur = axi_rq.pop_front();
      ar_busy = 1'b1;
    end
    awvalid_next = aw_busy && !aw_sent && aw_start <= acycle + 1;
    wvalid_next = aw_busy && !w_sent && w_start <= acycle + 1;
    awaddr_next = awvalid_next ? aw_cur.addr : 12'($urandom);
    wdata_next = wvalid_next ? aw_cur.data : $urandom;
    wstrb_next = wvalid_next ? aw_cur.strb : 4'($urandom);
    arvalid_next = ar_busy;
    araddr_next = ar_busy ? ar_cur.addr : 12'($urandom);
    bready_next = ($urandom % 100) < bready_pct;
    rready_next = ($urandom % 100) < rready_pct;
  endtask

  // SEQUENCE HELPERS
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // falling edge in the first clk cycle of an AXI cycle
  task automatic axi_cycle_start();
    do @(negedge clk); while (!axi_clk);
  endtask

  function automatic bit [7:0] push(bit [63:0] word, longint not_before = 0);
    /* verilator no_inline_task */
    issue_t item;
    bit [7:0] tag;
    tag = next_tag;
    next_tag++;
    word[F_TAG +: 8] = tag;
    word[31:29] = 3'($urandom);
    word[63:40] = 24'($urandom);
    tag_accept[tag] = -1;
    tag_wake[tag] = -1;
    tag_discarded[tag] = 1'b0;
    tag_done[tag] = 1'b0;
    tag_be00[tag] = '0;
    item.word = word;
    item.not_before = not_before;
    issue_q.push_back(item);
    return tag;
  endfunction

  task automatic write_reg(bit [4:0] number, vreg_t data);
    outside_t item;
    int target;
    item.destination = number;
    item.data = data;
    item.bytes = '1;
    outside_q.push_back(item);
    target = outside_done + outside_q.size();
    while (outside_done < target) @(negedge clk);
  endtask

  function automatic int axi_write_nb(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    /* verilator no_inline_task */
    axi_req_t item;
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    item.ticket = w_tickets;
    w_done[8'(w_tickets)] = 1'b0;
    w_dropped[8'(w_tickets)] = 1'b0;
    w_taken[8'(w_tickets)] = -1;
    axi_wq.push_back(item);
    w_tickets++;
    return item.ticket;
  endfunction

  function automatic int axi_read_nb(bit [11:0] addr);
    /* verilator no_inline_task */
    axi_req_t item;
    item.addr = addr;
    item.data = 0;
    item.strb = 0;
    item.ticket = r_tickets;
    r_done[8'(r_tickets)] = 1'b0;
    r_dropped[8'(r_tickets)] = 1'b0;
    r_taken[8'(r_tickets)] = -1;
    axi_rq.push_back(item);
    r_tickets++;
    return item.ticket;
  endfunction

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    int ticket;
    ticket = axi_write_nb(addr, data, strb);
    while (!w_done[8'(ticket)]) @(negedge clk);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int ticket;
    ticket = axi_read_nb(addr);
    while (!r_done[8'(ticket)]) @(negedge clk);
    data = r_value[8'(ticket)];
    resp = r_resp[8'(ticket)];
  endtask

  task automatic axi_idle();
    while (axi_wq.size() > 0 || axi_rq.size() > 0 || aw_busy || ar_busy || b_pending || r_pending)
      @(negedge clk);
  endtask

  task automatic wait_idle();
    while (issue_q.size() > 0 || offering || head_id != tail_id || outside_q.size() > 0 || hazard_armed)
      @(negedge clk);
  endtask

  task automatic wait_tag(bit [7:0] tag);
    while (!tag_done[tag] && !tag_discarded[tag]) @(negedge clk);
  endtask

  task automatic read_counters();
    for (int k = 0; k < 6; k++) void'(axi_read_nb(k == 5 ? A_STATUS : A_UOPS + 12'(4 * k)));
    axi_idle();
  endtask

  // Waits until nothing is in flight, then has the monitor check every register against the
  // model, the reads against the micro-ops, and the counters exactly.
  task automatic drain();
    wait_idle();
    cycles(40);
    axi_idle();
    audit_request = 1'b1;
    while (audit_request) @(negedge clk);
    axi_idle();
  endtask

  task automatic set_grants(int pct, int bursts = 0, int burst_length = 1);
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) begin
      grant_pct[l] = pct;
      turn_period[l] = 0;
      burst_pm[l] = bursts;
      burst_max[l] = burst_length;
    end
  endtask

  task automatic set_slots(int pct, int withhold = 0, int withhold_length = 1);
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) begin
      slot_pct[l] = pct;
      withhold_pm[l] = withhold;
      withhold_max[l] = withhold_length;
    end
  endtask

  task automatic random_policies();
    /* verilator no_inline_task */
    for (int l = 0; l < LANES; l++) begin
      grant_pct[l] = 40 + $urandom % 61;
      burst_pm[l] = ($urandom % 2) ? 5 : 0;
      burst_max[l] = 5 + $urandom % 40;
      slot_pct[l] = 30 + $urandom % 71;
      withhold_pm[l] = ($urandom % 2) ? 2 : 0;
      withhold_max[l] = 20 + $urandom % 200;
    end
    bready_pct = 30 + $urandom % 71;
    rready_pct = 30 + $urandom % 71;
  endtask

  task automatic fill_registers();
    fill_request = 1'b1;
    while (fill_request) @(negedge clk);
  endtask

  task automatic throttle(int depth);
    while (issue_q.size() > depth) @(negedge clk);
  endtask

  // RUNS
  task automatic run_basic();
    string model_failures [$];
    vreg_t source;
    vreg_t second;
    vreg_t mask;
    bit [7:0] amounts [5];
    model_by_hand(model_failures);
    foreach (model_failures[k]) fail(model_failures[k]);
    set_grants(100);
    set_slots(100);
    expect_no_stalls = 1'b1;
    for (int k = 0; k < 256; k++) begin
      source[8*k +: 8] = 8'(k * 7 + 3);
      second[8*k +: 8] = 8'(k * 13 + 1);
    end
    write_reg(1, source);
    write_reg(4, second);

    for (int mode = 0; mode < 4; mode += 3) begin
      axi_write(A_MODE, mode);
      for (int ew = 0; ew < 4; ew++) begin
        int vlmax;
        vreg_t index;
        vlmax = 256 >> ew;
        amounts = '{8'd0, 8'd1, 8'd3, 8'(vlmax - 1), 8'd255};

        // indices: in range, VLMAX, VLMAX-1, top bit, far out
        index = random_bytes();
        for (int i = 0; i < vlmax; i++) begin
          longint unsigned value;
          case (i % 8)
            0, 4: value = (i * 7) % vlmax;
            1: value = vlmax;
            2: value = vlmax - 1;
            3: value = 64'd1 << (8 * (1 << ew) - 1);
            5: value = vlmax + 1 + i;
            6: value = 0;
            default: value = {$urandom, $urandom};
          endcase
          for (int j = 0; j < (1 << ew); j++) index[8*(i*(1 << ew) + j) +: 8] = value[8*j +: 8];
        end
        mask = mask_data();
        for (int i = 0; i < 256; i++) mask[i] = (i % 3 == 0) || (i % 7 == 2);
        write_reg(2, index);
        write_reg(3, mask);

        void'(push(uop(OP_GATHER, 2'(ew), 8, 2, 1)));
        void'(push(uop(OP_GATHER, 2'(ew), 9, 1, 1)));
        foreach (amounts[k]) begin
          void'(push(uop(OP_SLIDEUP, 2'(ew), 10, 5'($urandom), 1, 0, amounts[k])));
          void'(push(uop(OP_SLIDEDOWN, 2'(ew), 11, 5'($urandom), 1, 0, amounts[k])));
        end
        void'(push(uop(OP_COMPRESS, 2'(ew), 12, 3, 1)));
        void'(push(uop(OP_EXPAND, 2'(ew), 13, 3, 1)));
        void'(push(uop(OP_ZIP, 2'(ew), 14, 4, 1, 0)));
        void'(push(uop(OP_ZIP, 2'(ew), 15, 4, 1, 1)));
        void'(push(uop(OP_UNZIP, 2'(ew), 16, 4, 1, 0)));
        void'(push(uop(OP_UNZIP, 2'(ew), 17, 4, 1, 1)));
        void'(push(uop(OP_ZIP, 2'(ew), 18, 1, 1, 1)));
        void'(push(uop(OP_NOP, 2'(ew), 19, 1, 1)));

        // read after write through the unit, and a destination that is also a source
        void'(push(uop(OP_SLIDEUP, 2'(ew), 20, 0, 1, 0, 1)));
        void'(push(uop(OP_SLIDEDOWN, 2'(ew), 21, 0, 20, 0, 1)));
        void'(push(uop(OP_UNZIP, 2'(ew), 22, 21, 20, 1)));
        void'(push(uop(OP_EXPAND, 2'(ew), 22, 3, 22)));
        drain();
      end
    end
  endtask

  task automatic run_random();
    int count;
    fill_registers();
    random_policies();
    outside_pm = 5;
    pipeline_requests = 1'b1;
    split_writes = 1'b1;
    count = 0;
    while (count < 1200) begin
      int pick;
      pick = $urandom % 100;
      if (pick < 3) random_policies();
      else if (pick < 6) void'(axi_write_nb(A_MODE, $urandom));
      else if (pick < 12) void'(axi_read_nb(12'(($urandom % 2) ? 12'h010 + 4 * ($urandom % 5) : 12'h004)));
      if ($urandom % 10 == 0)
        void'(push(random_uop(), cycle + $urandom % 60));
      else
        void'(push(random_uop()));
      count++;
      throttle($urandom % 6);
      if ($urandom % 40 == 0) wait_idle();
    end
    drain();
  endtask

  task automatic run_compress();
    bit [255:0] sets [$];
    bit [255:0] set;
    fill_registers();
    set_grants(90, 3, 10);
    set_slots(80);

    // byte 0 of every row
    set = '0;
    for (int k = 0; k < 256; k += 32) set[k] = 1'b1;
    sets.push_back(set);
    // bytes 248 to 252
    set = '0;
    for (int k = 248; k <= 252; k++) set[k] = 1'b1;
    sets.push_back(set);
    // every eighth byte
    set = '0;
    for (int k = 0; k < 256; k += 8) set[k] = 1'b1;
    sets.push_back(set);
    // none, the first 8 bytes, 8 bytes at the end, all
    sets.push_back('0);
    sets.push_back(256'hFF);
    sets.push_back({8'hFF, 248'd0});
    sets.push_back('1);
    // one row in the middle, a row straddle
    sets.push_back({128'd0, 32'hFFFFFFFF, 96'd0});
    sets.push_back({112'd0, 32'hFFFFFFFF, 112'd0});

    for (int mode = 0; mode < 4; mode += 2) begin
      axi_write(A_MODE, mode);
      for (int ew = 0; ew < 4; ew++) begin
        foreach (sets[k]) begin
          write_reg(5, bytes_mask(sets[k], 2'(ew)));
          write_reg(6, random_bytes());
          void'(push(uop(OP_COMPRESS, 2'(ew), 7, 5, 6)));
          void'(push(uop(OP_EXPAND, 2'(ew), 8, 5, 6)));
          void'(push(uop(OP_COMPRESS, 2'(ew), 9, 5, 5)));
        end
        for (int k = 0; k < 8; k++) begin
          write_reg(10, mask_data());
          void'(push(uop(OP_COMPRESS, 2'(ew), 11, 10, 1)));
          void'(push(uop(OP_EXPAND, 2'(ew), 12, 10, 2)));
        end
      end
      drain();
    end
  endtask

  task automatic run_contention();
    vreg_t source;
    vreg_t old;
    bit [7:0] tag;
    bit [31:0] data;
    bit [1:0] resp;
    int long_turns [4];
    fill_registers();
    outside_pm = 3;

    // one lane refused far more often
    set_grants(85, 2, 20);
    grant_pct[2] = 10;
    burst_pm[2] = 20;
    burst_max[2] = 60;
    set_slots(60, 3, 400);
    for (int k = 0; k < 50; k++) begin
      void'(push(random_uop()));
      throttle(4);
    end
    drain();

    // slide up by 3 bytes with slots withheld
    outside_pm = 0;
    set_grants(70, 3, 20);
    for (int ew = 0; ew < 2; ew++) begin
      source = random_bytes();
      old = random_bytes();
      write_reg(1, source);
      write_reg(9, old);
      for (int l = 0; l < LANES; l++) slot_block[l] = 1'b1;
      tag = push(uop(OP_SLIDEUP, 2'(ew), 9, 5'($urandom), 1, 0, 3));
      cycles(300);
      for (int l = 0; l < LANES; l++) slot_block[l] = 1'b0;
      wait_tag(tag);
      if (tag_be00[tag] != ((ew == 0) ? 8'hF8 : 8'hC0))
        fail($sformatf("slide up ew%0d by 3: lane 0 beat 0 byte enables %02h", 8 << ew, tag_be00[tag]));
      drain();
      for (int k = 0; k < 256; k++) begin
        bit [7:0] expected;
        expected = (k < 3 * (1 << ew)) ? old[8*k +: 8] : source[8*(k - 3 * (1 << ew)) +: 8];
        if (rf[9][8*k +: 8] != expected)
          fail($sformatf("slide up ew%0d by 3: byte %0d of r9 is %02h, expected %02h", 8 << ew, k, rf[9][8*k +: 8], expected));
      end
    end

    // no slots for long enough to fill the result queues
    set_grants(95);
    for (int l = 0; l < LANES; l++) slot_block[l] = 1'b1;
    for (int k = 0; k < 24; k++) void'(push(uop(OP_SLIDEDOWN, 2'($urandom), 5'(16 + k % 8), 0, 5'($urandom % 16), 0, 8'($urandom))));
    cycles(1500);
    for (int l = 0; l < LANES; l++) slot_block[l] = 1'b0;
    set_slots(50, 3, 100);
    drain();
    axi_read(A_STALLS, data, resp);
    if (resp != OKAY || data == 0) fail($sformatf("STALLS %0d after a long stretch without write slots", data));

    // lanes out of step, slots random
    set_grants(90);
    grant_pct[0] = 20;
    burst_pm[0] = 10;
    burst_max[0] = 100;
    set_slots(40, 2, 300);
    for (int k = 0; k < 30; k++) begin
      void'(push(random_uop()));
      throttle(3);
    end
    drain();

    // read port shared in fixed turns: lane l is granted only in cycles c with
    // c mod period = (phase + l) mod period, and every micro-op must still finish
    set_slots(100);
    for (int period = 2; period <= 7; period++) begin
      for (int phase = 0; phase < period; phase++) begin
        set_grants(100);
        for (int l = 0; l < LANES; l++) begin
          turn_period[l] = period;
          turn_phase[l] = (phase + l) % period;
        end
        for (int k = 0; k < 3; k++) void'(push(random_uop()));
        drain();
      end
    end

    // long turns, one micro-op at a time
    long_turns = '{65, 97, 193, 256};
    foreach (long_turns[p]) begin
      for (int k = 0; k < 3; k++) begin
        int phase;
        phase = $urandom % long_turns[p];
        set_grants(100);
        for (int l = 0; l < LANES; l++) begin
          turn_period[l] = long_turns[p];
          turn_phase[l] = (phase + l) % long_turns[p];
        end
        void'(push(random_uop()));
        drain();
      end
    end
    set_grants(100);
  endtask

  task automatic run_hazard();
    bit [2:0] ops [6];
    ops = '{OP_GATHER, OP_ZIP, OP_COMPRESS, OP_SLIDEUP, OP_UNZIP, OP_EXPAND};
    fill_registers();
    set_slots(100);
    foreach (ops[k]) begin
      bit [7:0] first;
      bit [7:0] dependent;
      bit [7:0] later;
      bit [1:0] ew;
      ew = 2'($urandom);
      write_reg(1, index_data(ew));
      write_reg(2, random_bytes());
      set_grants(3);
      if (k % 2 == 1) begin
        grant_pct[k % 4] = 1;
        grant_pct[(k + 1) % 4] = 60;
      end
      first = push(uop(ops[k], ew, 3, 1, 2, 1'($urandom), 8'($urandom % 40)));
      hazard_tag = first;
      hazard_armed = 1'b1;
      dependent = push(uop(OP_SLIDEDOWN, ew, 4, 0, 3, 0, 1));
      later = push(uop(OP_ZIP, ew, 5, 1, 2, 0));
      cycles(800);
      set_grants(100);
      wait_tag(later);
      if (hazard_cycle != tag_wake[first])
        fail($sformatf("bench: outside write in cycle %0d, wakeup in cycle %0d", hazard_cycle, tag_wake[first]));
      if (tag_accept[dependent] != tag_wake[first] + 1)
        fail($sformatf("dependent micro-op offered after the wakeup in cycle %0d was taken in cycle %0d",
                       tag_wake[first], tag_accept[dependent]));
      drain();
    end

    // a chain of dependent micro-ops with random grants
    set_grants(60, 5, 30);
    set_slots(70, 2, 50);
    for (int k = 0; k < 40; k++) begin
      void'(push(random_uop(0, 8, 0, 8)));
      throttle(2);
    end
    drain();
  endtask

  // Core reset for length cycles, with reads during it and a check of the first micro-op after it.
  task automatic core_reset(int length, bit change_mode);
    bit [31:0] data;
    bit [1:0] resp;
    longint released;
    bit [7:0] head_tag;
    rst_n = 1'b0;
    cycles(3);
    axi_read(A_UOPS, data, resp);
    if (resp != SLVERR) fail("UOPS read during core reset not answered SLVERR");
    axi_read(A_STATUS, data, resp);
    axi_read(A_MODE, data, resp);
    if (change_mode) begin
      axi_write(A_MODE, 32'h1);
      axi_read(A_MODE, data, resp);
    end
    cycles(length);
    rst_n = 1'b1;
    released = cycle;
    @(negedge clk);
    if (uop_valid_next) begin
      head_tag = uop_data_next[F_TAG +: 8];
      cycles(2);
      if (tag_accept[head_tag] != released + 2)
        fail($sformatf("micro-op offered in the first cycle after reset taken in cycle %0d, expected %0d",
                       tag_accept[head_tag], released + 2));
    end else begin
      fail("bench: no micro-op offered in the first cycle after reset");
    end
  endtask

  task automatic run_reset_core();
    int taken_at_reset;
    taken_at_reset = 0;
    fill_registers();
    set_grants(70, 2, 20);
    set_slots(70, 1, 60);
    axi_write(A_MODE, 3);
    for (int round = 0; round < 14; round++) begin
      int point;
      point = round % 7;
      for (int k = 0; k < 12; k++) void'(push(random_uop()));
      case (point)
        // micro-op taken at the reset edge
        0, 5: begin
          cycles(20 + $urandom % 40);
          do @(negedge clk); while (!(uop_valid_next && uop_ready === 1'b1));
        end
        // wakeup in the reset cycle
        1: do @(negedge clk); while (wakeup_valid !== 1'b1);
        // writes under way
        2: do @(negedge clk); while (rf_wr_en === '0);
        // reads refused for a long time
        3: begin
          set_grants(5);
          cycles(200);
        end
        // reads refused and asked for again, then a one-cycle reset
        6: begin
          set_grants(5);
          cycles(20 + $urandom % 40);
        end
        default: cycles(100 + $urandom % 100);
      endcase
      if (point == 4 || point == 6) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        cycles(5);
      end else begin
        core_reset(6 + $urandom % 6, point == 1);
      end
      if ((point == 0 || point == 5) && discarded != taken_at_reset + 1)
        fail("bench: no micro-op was taken at the reset edge");
      taken_at_reset = discarded;
      set_grants(70, 2, 20);
      cycles(50);
    end
    for (int k = 0; k < 20; k++) void'(push(random_uop()));
    drain();
  endtask

  // AXI reset with a write and a read held across it and a read response owed. Kind 1 adds a
  // write whose address is taken and whose data is not, kind 2 a write response owed.
  task automatic axi_reset(int length, int kind);
    int owed;
    int owed_write;
    int held_write;
    int held_read;
    longint released;
    issue_hold = 1'b1;
    while (offering) @(negedge clk);
    rready_pct = 0;
    if (kind == 2) bready_pct = 0;
    owed = axi_read_nb(A_MODE);
    if (kind == 1) forced_skew = -4;
    if (kind != 0) owed_write = axi_write_nb(A_MODE, 32'h2);
    while (!r_pending || (kind == 1 && !aw_sent) || (kind == 2 && !b_pending)) @(negedge clk);
    axi_cycle_start();
    @(negedge clk);
    axi_rst_n = 1'b0;
    held_write = axi_write_nb(A_MODE, 32'h1);
    held_read = axi_read_nb(A_UOPS);
    rready_pct = 100;
    bready_pct = 100;
    repeat (3) axi_cycle_start();
    issue_hold = 1'b0;
    repeat (length) axi_cycle_start();
    @(negedge clk);
    axi_rst_n = 1'b1;
    released = acycle;
    while (!w_done[8'(held_write)] || !r_done[8'(held_read)]) @(negedge clk);
    if (!r_dropped[8'(owed)]) fail("read response owed at the AXI reset was not dropped");
    if (kind != 0 && !w_dropped[8'(owed_write)]) fail("bench: write owed at the AXI reset was not dropped");
    if (w_taken[8'(held_write)] != released + 2 || r_taken[8'(held_read)] != released + 2)
      fail($sformatf("requests held across AXI reset taken in AXI cycles %0d and %0d, expected %0d",
                     w_taken[8'(held_write)], r_taken[8'(held_read)], released + 2));
  endtask

  task automatic run_reset_axi();
    bit [31:0] data;
    bit [1:0] resp;
    fill_registers();
    set_slots(80);
    for (int point = 0; point < 6; point++) begin
      axi_write(A_MODE, 3);
      set_grants(15, 3, 40);
      for (int k = 0; k < 6; k++) begin
        write_reg(5'(24 + k), (k % 2) ? index_data(2'(k % 4)) : mask_data());
        void'(push(uop((k % 2) ? OP_GATHER : OP_COMPRESS, 2'(k % 4), 5'(8 + k), 5'(24 + k), 5'($urandom % 8))));
      end
      while (issue_q.size() > 0) @(negedge clk);
      axi_reset(3 + point * 4, point % 3);
      for (int k = 0; k < 6; k++) void'(push(random_uop(0, 8, 8, 16)));
      axi_read(A_MODE, data, resp);
      set_grants(80, 2, 10);
      drain();
    end
  endtask

  task automatic run_axi();
    bit [31:0] data;
    bit [1:0] resp;
    bit [11:0] bad [$];
    int write_ticket;
    int read_ticket;
    fill_registers();
    set_grants(100);
    set_slots(100);
    cycles(10);

    // every register at rest
    split_writes = 1'b1;
    axi_read(A_MODE, data, resp);
    read_counters();
    bad = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h001, 12'h011, 12'h003, 12'h204};
    foreach (bad[k]) axi_read(bad[k], data, resp);

    // writes
    axi_write(A_MODE, 32'hFFFF_FFFD);
    axi_read(A_MODE, data, resp);
    axi_write(A_MODE, 32'h2, 4'h7);
    axi_write(A_MODE, 32'h2, 4'hE);
    axi_write(A_MODE, 32'h2, 4'h0);
    axi_write(A_MODE, 32'h2, 4'h1);
    axi_read(A_MODE, data, resp);
    foreach (bad[k]) axi_write(bad[k], 32'h3);
    axi_write(A_STATUS, 32'h3);
    axi_write(A_UOPS, 32'h3);
    axi_write(A_WAKEUPS, 32'h3);
    axi_write(A_WINDOWS, 32'h3);
    axi_write(A_STALLS, 32'h3);
    axi_write(A_REFUSED, 32'h3);
    axi_read(A_MODE, data, resp);
    if (data != mode_read(2'b01, 1'b1)) fail($sformatf("MODE %08h after rejected writes, expected 5", data));

    // read and write of MODE at one edge return the old value
    split_writes = 1'b0;
    bready_pct = 100;
    rready_pct = 100;
    axi_idle();
    axi_cycle_start();
    write_ticket = axi_write_nb(A_MODE, 32'h2);
    read_ticket = axi_read_nb(A_MODE);
    axi_idle();
    if (w_taken[8'(write_ticket)] != r_taken[8'(read_ticket)])
      fail("bench: MODE read and write not taken at one edge");
    if (r_value[8'(read_ticket)] != mode_read(2'b01, 1'b1)) fail("MODE read at the edge of its write did not return the old value");

    // micro-ops taken one edge before, at, and after the edge that performs a MODE write, with
    // the address and data together or either one two AXI cycles behind
    for (int round = 0; round < 6; round++) begin
      bit [7:0] tags [4];
      longint first;
      longint write_edge;
      int delay;
      write_reg(6, index_data(2'(round)));
      write_reg(7, mask_data());
      wait_idle();
      cycles(8);
      do @(negedge clk); while (axi_clk);
      delay = (round % 3 == 0) ? 0 : 2;
      first = cycle + 1 + 2 * delay;
      write_edge = acycle + 1 + delay;
      forced_skew = (round % 3 == 1) ? 2 : (round % 3 == 2) ? -2 : 0;
      write_ticket = axi_write_nb(A_MODE, (round % 2) ? 32'h0 : 32'h3);
      for (int k = 0; k < 4; k++)
        tags[k] = push((k % 2) ? uop(OP_COMPRESS, 2'(round), 5'(8 + k), 7, 1) : uop(OP_GATHER, 2'(round), 5'(8 + k), 6, 1), first + k);
      wait_idle();
      if (w_taken[8'(write_ticket)] != write_edge)
        fail("bench: MODE write not taken at the planned edge");
      for (int k = 0; k < 4; k++)
        if (tag_accept[tags[k]] != first + k)
          fail($sformatf("micro-op %0d around the MODE write taken in cycle %0d, expected %0d (context free)",
                         k, tag_accept[tags[k]], first + k));
    end

    // reads at the edge that takes a micro-op and at the edge that ends its wakeup cycle
    bready_pct = 100;
    rready_pct = 100;
    begin
      bit [7:0] tag;
      longint latency;
      wait_idle();
      cycles(10);
      tag = push(uop(OP_SLIDEUP, EW_8, 20, 0, 1, 0, 5));
      wait_tag(tag);
      latency = tag_wake[tag] - tag_accept[tag];
      for (int k = 0; k < 3; k++) begin
        longint accept_at;
        longint read_at;
        wait_idle();
        cycles(10);
        do @(negedge clk); while (axi_clk);
        accept_at = cycle + 6;
        read_at = (k == 0) ? accept_at : accept_at + latency;
        if ((read_at - cycle) % 2 != 0) begin
          accept_at++;
          read_at++;
        end
        tag = push(uop(OP_SLIDEUP, EW_8, 20, 0, 1, 0, 5), accept_at);
        while (cycle < read_at - 2) @(negedge clk);
        read_ticket = axi_read_nb((k == 0) ? A_UOPS : (k == 1) ? A_WAKEUPS : A_STATUS);
        axi_idle();
        wait_tag(tag);
        if (r_taken_cycle[8'(read_ticket)] != read_at || tag_accept[tag] != accept_at ||
            (k > 0 && tag_wake[tag] != read_at))
          fail("bench: boundary read not taken at the planned edge");
      end
    end

    // counters while traffic runs
    random_policies();
    pipeline_requests = 1'b1;
    split_writes = 1'b1;
    for (int k = 0; k < 60; k++) begin
      void'(push(random_uop()));
      if (k % 3 == 0) void'(axi_read_nb(12'h010 + 12'(4 * ($urandom % 5))));
      if (k % 7 == 0) void'(axi_read_nb(A_STATUS));
      if (k % 11 == 0) void'(axi_write_nb(A_MODE, $urandom));
      throttle(3);
    end
    drain();
    set_grants(30, 5, 20);
    for (int k = 0; k < 10; k++) void'(push(random_uop()));
    repeat (12) begin
      cycles(25);
      void'(axi_read_nb(A_REFUSED));
      void'(axi_read_nb(A_STATUS));
    end
    drain();
  endtask

  task automatic run_workload();
    longint first_wake;
    bit [7:0] tags [$];
    real short_cycles;
    real gather_cycles;
    set_grants(100);
    set_slots(100);
    expect_no_stalls = 1'b1;
    for (int r = 0; r < 32; r++) begin
      rf[r] = (r >= 8 && r < 12) ? index_data(2'(r - 8)) : (r >= 12 && r < 16) ? mask_data() : random_bytes();
      arch[r] = rf[r];
    end
    axi_write(A_MODE, 32'h1);

    // short micro-ops: sources r0 to r15, destinations r16 to r31
    for (int k = 0; k < 160; k++) begin
      bit [63:0] word;
      do word = random_uop(0, 16, 16, 16);
      while (uop_op(word) == OP_GATHER || uop_op(word) == OP_NOP);
      tags.push_back(push(word));
    end
    wait_idle();
    short_cycles = real'(tag_wake[tags[159]] - tag_wake[tags[0]]) / 159.0;
    drain();

    tags.delete();
    for (int k = 0; k < 140; k++)
      tags.push_back(push(uop(OP_GATHER, 2'($urandom), 5'(16 + $urandom % 16), 5'(8 + $urandom % 4), 5'($urandom % 16))));
    wait_idle();
    gather_cycles = real'(tag_wake[tags[139]] - tag_wake[tags[0]]) / 139.0;
    drain();
    $display("FIGURE short_uop_cycles %0.3f", short_cycles);
    $display("FIGURE gather_uop_cycles %0.3f", gather_cycles);
  endtask

  // SERIAL RUNS
  // A write of SERIAL performed at the edge that ends cycle written governs the micro-ops taken from
  // written + 3 on. Streams start idle and, without SERIAL, hold at most four micro-ops in flight,
  // so that each of their micro-ops is due at once or in the second cycle after the last wakeup.
  function automatic bit serial_for(longint taken, serial_write_t writes [$], bit initial_value);
    /* verilator no_inline_task */
    bit value;
    value = initial_value;
    foreach (writes[k]) if (taken >= writes[k].written + 3) value = writes[k].value;
    return value;
  endfunction

  function automatic void check_stream(bit [7:0] tags [$], serial_write_t writes [$], bit initial_value, string what);
    /* verilator no_inline_task */
    for (int k = 1; k < tags.size(); k++) begin
      longint accepted;
      longint woken;
      longint due;
      accepted = tag_accept[tags[k - 1]];
      woken = tag_wake[tags[k - 1]];
      due = accepted + 1;
      while (serial_for(due, writes, initial_value) && due < woken + 2) due++;
      if (tag_accept[tags[k]] != due)
        fail($sformatf("%s: micro-op %0d taken in cycle %0d, expected %0d (the one before taken in %0d, woken in %0d)",
                       what, k, tag_accept[tags[k]], due, accepted, woken));
    end
  endfunction

  function automatic serial_write_t serial_write(longint written, bit value);
    /* verilator no_inline_task */
    serial_write_t item;
    item.written = written;
    item.value = value;
    return item;
  endfunction

  // Independent micro-ops into r16 + k. The first, a compress at ew8, has the latency that rounds plan with.
  function automatic bit [63:0] round_uop(int k);
    /* verilator no_inline_task */
    bit [1:0] ew;
    ew = (k == 0) ? EW_8 : 2'($urandom);
    case (k % 4)
      0: return uop(OP_COMPRESS, ew, 5'(16 + k), 12, 5'($urandom % 8));
      1: return uop(OP_GATHER, ew, 5'(16 + k), 5'(8 + ew), 5'($urandom % 8));
      2: return uop(OP_SLIDEDOWN, ew, 5'(16 + k), 0, 5'($urandom % 8), 0, 8'(k + 1));
      default: return uop(OP_ZIP, ew, 5'(16 + k), 5'($urandom % 8), 5'($urandom % 8), 1'($urandom));
    endcase
  endfunction

  // write skews
  function automatic int round_skew(int k);
    /* verilator no_inline_task */
    return (k % 3 == 0) ? 0 : (k % 3 == 1) ? 2 : -2;
  endfunction

  // indices r8 to r11, masks r12 to r15
  task automatic serial_registers();
    for (int r = 0; r < 32; r++) begin
      rf[r] = (r >= 8 && r < 12) ? index_data(2'(r - 8)) : (r >= 12 && r < 16) ? mask_data() : random_bytes();
      arch[r] = rf[r];
    end
    for (int i = 0; i < 256; i++) rf[12][i] = (i % 3) == 0;
    arch[12] = rf[12];
  endtask

  task automatic round_latency(output longint latency);
    bit [7:0] tag;
    wait_idle();
    tag = push(round_uop(0));
    wait_tag(tag);
    latency = tag_wake[tag] - tag_accept[tag];
  endtask

  // A MODE write performed at the edge that ends cycle written, and count micro-ops offered back to
  // back from written + offset. SERIAL is first set opposite to the value written.
  task automatic serial_round(bit [31:0] value, int offset, int skew, int count);
    bit [7:0] tags [$];
    serial_write_t writes [$];
    bit old_serial;
    bit [MODE_BITS-1:0] old_bits;
    int lag;
    int lead;
    int write_ticket;
    int read_ticket;
    int later_ticket;
    longint written;
    longint write_edge;
    if (bench_serial == value[MODE_SERIAL]) axi_write(A_MODE, value ^ (32'h1 << MODE_SERIAL));
    wait_idle();
    axi_idle();
    cycles(8);
    old_serial = bench_serial;
    old_bits = bench_mode;
    lag = (skew < 0) ? -skew : skew;
    lead = (offset < 0) ? (1 - offset) / 2 : 0;
    do @(negedge clk); while (axi_clk);
    written = cycle + 2 * lead + 2 + 2 * lag;
    write_edge = acycle + lead + 1 + lag;
    for (int k = 0; k < count; k++) tags.push_back(push(round_uop(k), (k == 0) ? written + offset : 0));
    repeat (2 * lead) @(negedge clk);
    forced_skew = skew;
    write_ticket = axi_write_nb(A_MODE, value);
    if (skew == 0) begin
      read_ticket = axi_read_nb(A_MODE);
      later_ticket = axi_read_nb(A_MODE);
    end
    wait_idle();
    axi_idle();

    if (w_taken[8'(write_ticket)] != write_edge) fail("bench: MODE write not taken at the planned edge");
    if (tag_accept[tags[0]] != written + offset) fail("bench: first micro-op of a SERIAL round not taken as planned");
    if (skew == 0) begin
      if (r_taken[8'(read_ticket)] != write_edge) fail("bench: MODE read not taken at the edge of the MODE write");
      if (r_value[8'(read_ticket)] != mode_read(old_bits, old_serial))
        fail($sformatf("MODE read at the edge of its write returned %08h, expected the old %08h",
                       r_value[8'(read_ticket)], mode_read(old_bits, old_serial)));
      if (r_value[8'(later_ticket)] != mode_read(value[MODE_BITS-1:0], value[MODE_SERIAL]))
        fail($sformatf("MODE read after its write returned %08h, expected the new %08h",
                       r_value[8'(later_ticket)], mode_read(value[MODE_BITS-1:0], value[MODE_SERIAL])));
    end
    writes.push_back(serial_write(written, value[MODE_SERIAL]));
    check_stream(tags, writes, old_serial, $sformatf("SERIAL %0d to %0d by a write in cycle %0d, first micro-op in %0d",
                                                 old_serial, value[MODE_SERIAL], written, written + offset));
  endtask

  task automatic run_serial();
    bit [2:0] kinds [8];
    string names [8];
    real figures [8];
    longint latency;
    int clears [$];
    bit [31:0] data;
    bit [1:0] resp;
    kinds = '{OP_GATHER, OP_SLIDEUP, OP_SLIDEDOWN, OP_COMPRESS, OP_EXPAND, OP_ZIP, OP_UNZIP, OP_NOP};
    names = '{"gather", "slide_up", "slide_down", "compress", "expand", "zip", "unzip", "nop"};
    set_grants(100);
    set_slots(100);
    expect_no_stalls = 1'b1;
    serial_registers();

    // back to back under SERIAL
    serial_hazards = 1'b1;
    foreach (kinds[k]) begin
      bit [7:0] tags [$];
      serial_write_t writes [$];
      bit [4:0] previous;
      axi_write(A_MODE, 32'h4 | 32'(k % 4));
      previous = 16;
      for (int n = 0; n < 20; n++) begin
        bit [63:0] word;
        word = chained_uop(kinds[k], previous);
        previous = uop_vd(word);
        tags.push_back(push(word));
      end
      wait_idle();
      check_stream(tags, writes, 1'b1, $sformatf("%s stream under SERIAL", names[k]));
      figures[k] = real'(tag_wake[tags[19]] - tag_wake[tags[0]]) / 19.0;
      drain();
    end
    serial_hazards = 1'b0;
    expect_no_stalls = 1'b0;

    // setting writes
    round_latency(latency);
    for (int offset = -1; offset <= 3; offset++)
      serial_round(32'h4 | 32'(offset & 3), offset, round_skew(offset + 1), 5);

    // clearing writes, first wakeup from two cycles before
    clears = '{-2, -1, 0, 1, 2, 3};
    foreach (clears[k]) clears[k] = clears[k] - int'(latency);
    clears.push_back(-3);
    clears.push_back(0);
    clears.push_back(1);
    clears.push_back(2);
    clears.push_back(3);
    foreach (clears[k]) serial_round(32'(k & 3), clears[k], round_skew(k), 4);

    // rejected writes, responses held
    bready_pct = 20;
    for (int round = 0; round < 2; round++) begin
      bit [7:0] tags [$];
      serial_write_t writes [$];
      bit [31:0] other;
      axi_write(A_MODE, round ? 32'h4 : 32'h0);
      other = round ? 32'h3 : 32'h7;
      axi_write(A_MODE, other, 4'h7);
      axi_write(A_MODE, other, 4'hB);
      axi_write(A_STATUS, other);
      axi_write(12'h008, other);
      axi_write(12'h800, other);
      axi_read(A_MODE, data, resp);
      if (data != mode_read(2'b00, 1'(round))) fail($sformatf("MODE %08h after rejected writes, expected %08h", data, mode_read(2'b00, 1'(round))));
      wait_idle();
      for (int k = 0; k < 4; k++) tags.push_back(push(round_uop(k)));
      wait_idle();
      check_stream(tags, writes, 1'(round), "after rejected writes");
    end
    bready_pct = 100;
    drain();

    // random SERIAL writes
    random_policies();
    pipeline_requests = 1'b1;
    split_writes = 1'b1;
    for (int k = 0; k < 160; k++) begin
      void'(push(random_uop()));
      if (k % 8 == 0) void'(axi_write_nb(A_MODE, $urandom));
      if (k % 5 == 0) void'(axi_read_nb(($urandom % 2) ? A_MODE : A_STATUS));
      throttle(4);
    end
    drain();
    foreach (kinds[k]) $display("FIGURE serial_%s_uop_cycles %0.3f", names[k], figures[k]);
  endtask

  // Core reset with MODE written during it unless mode_value is negative, and a MODE read and a
  // micro-op offered in the first cycle after it.
  task automatic serial_core_reset(int length, int mode_value);
    bit [31:0] data;
    bit [1:0] resp;
    bit [7:0] tags [$];
    serial_write_t writes [$];
    longint released;
    int read_ticket;
    rst_n = 1'b0;
    cycles(3);
    axi_read(A_UOPS, data, resp);
    if (resp != SLVERR) fail("UOPS read during core reset not answered SLVERR");
    axi_read(A_MODE, data, resp);
    if (mode_value >= 0) begin
      // nothing survives the reset for a dependence to wait on, so the issuer may switch here
      serial_hazards = mode_value[MODE_SERIAL];
      axi_write(A_MODE, 32'(mode_value));
      axi_read(A_MODE, data, resp);
    end
    cycles(length);
    do @(negedge clk); while (axi_clk);
    rst_n = 1'b1;
    released = cycle;
    read_ticket = axi_read_nb(A_MODE);
    @(negedge clk);
    if (!uop_valid_next || issue_q.size() < 2) begin
      fail("bench: no two micro-ops offered in the first cycles after reset");
      return;
    end
    tags.push_back(uop_data_next[F_TAG +: 8]);
    tags.push_back(issue_q[1].word[F_TAG +: 8]);
    wait_tag(tags[1]);
    axi_idle();
    if (tag_accept[tags[0]] != released + 2)
      fail($sformatf("micro-op offered in the first cycle after reset taken in cycle %0d, expected %0d",
                     tag_accept[tags[0]], released + 2));
    if (r_taken_cycle[8'(read_ticket)] != released + 2)
      fail($sformatf("MODE read offered in the first cycle after reset taken at the end of cycle %0d, expected %0d",
                     r_taken_cycle[8'(read_ticket)], released + 2));
    if (serial_hazards) check_stream(tags, writes, 1'b1, "first micro-ops after core reset");
  endtask

  // AXI reset with MODE at 7, first sampled low at the edge ending reset_cycle, for length AXI cycles
  // or, with length 0, until every micro-op is woken and then with micro-ops offered in the first
  // cycle after it. A write setting SERIAL and a read of MODE are held across it.
  task automatic serial_axi_reset(int offset, int length);
    bit [7:0] tags [$];
    bit [7:0] later [$];
    serial_write_t writes [$];
    int lead;
    int held_write;
    int held_read;
    longint reset_cycle;
    longint released;
    longint release_cycle;
    axi_write(A_MODE, 32'h7);
    wait_idle();
    axi_idle();
    cycles(8);
    lead = (offset < 0) ? (1 - offset) / 2 + 1 : 1;
    do @(negedge clk); while (axi_clk);
    reset_cycle = cycle + 2 * lead;
    for (int k = 0; k < 4; k++) tags.push_back(push(round_uop(k), (k == 0) ? reset_cycle + offset : 0));
    while (cycle < reset_cycle) @(negedge clk);
    axi_rst_n = 1'b0;
    held_write = axi_write_nb(A_MODE, 32'h4);
    held_read = axi_read_nb(A_MODE);
    repeat (length) axi_cycle_start();
    if (length == 0) wait_idle();
    do @(negedge clk); while (axi_clk);
    axi_rst_n = 1'b1;
    released = acycle;
    release_cycle = cycle;
    if (length == 0)
      for (int k = 0; k < 4; k++) later.push_back(push(round_uop(k + 4), (k == 0) ? release_cycle + 1 : 0));
    wait_idle();
    axi_idle();

    if (tag_accept[tags[0]] != reset_cycle + offset) fail("bench: first micro-op around the AXI reset not taken as planned");
    if (w_taken[8'(held_write)] != released + 2 || r_taken[8'(held_read)] != released + 2)
      fail($sformatf("MODE write and read held across AXI reset taken in AXI cycles %0d and %0d, expected %0d",
                     w_taken[8'(held_write)], r_taken[8'(held_read)], released + 2));
    if (r_value[8'(held_read)] != 0)
      fail($sformatf("MODE read at the edge of the first write after AXI reset returned %08h, expected 0", r_value[8'(held_read)]));
    writes.push_back(serial_write(reset_cycle, 1'b0));
    writes.push_back(serial_write(release_cycle + 4, 1'b1));
    check_stream(tags, writes, 1'b1, $sformatf("AXI reset at the end of cycle %0d, first micro-op in %0d",
                                             reset_cycle, reset_cycle + offset));
    if (length == 0) begin
      if (tag_accept[later[0]] != release_cycle + 1)
        fail($sformatf("micro-op offered in the first cycle after AXI reset taken in cycle %0d, expected %0d",
                       tag_accept[later[0]], release_cycle + 1));
      check_stream(later, writes, 1'b1, "first micro-ops after AXI reset");
    end
  endtask

  task automatic run_serial_reset();
    longint latency;
    int offsets [$];
    int taken_at_reset;
    serial_registers();

    // core resets
    set_grants(70, 2, 20);
    set_slots(70, 1, 60);
    taken_at_reset = 0;
    for (int round = 0; round < 8; round++) begin
      int point;
      point = round % 6;
      if (!bench_serial) axi_write(A_MODE, 32'h4 | 32'($urandom % 4));
      serial_hazards = 1'b1;
      for (int k = 0; k < 10; k++) void'(push(random_uop()));
      case (point)
        // micro-op taken at the reset edge
        0, 5: begin
          cycles(20 + $urandom % 40);
          do @(negedge clk); while (!(uop_valid_next && uop_ready === 1'b1));
        end
        // wakeup in the reset cycle
        1: do @(negedge clk); while (wakeup_valid !== 1'b1);
        // writes under way
        2: do @(negedge clk); while (rf_wr_en === '0);
        // reads refused for a long time
        3: begin
          set_grants(5);
          cycles(200);
        end
        // reads refused and asked for again, then a one-cycle reset
        6: begin
          set_grants(5);
          cycles(20 + $urandom % 40);
        end
        default: cycles(100 + $urandom % 100);
      endcase
      if (point == 4 || point == 6) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        cycles(5);
      end else begin
        serial_core_reset(6 + $urandom % 6, (point == 1) ? int'(32'h4 | $urandom % 4) : (point == 3) ? 0 : -1);
      end
      if ((point == 0 || point == 5) && discarded != taken_at_reset + 1)
        fail("bench: no micro-op was taken at the reset edge");
      taken_at_reset = discarded;
      set_grants(70, 2, 20);
      cycles(50);
    end
    wait_idle();
    serial_hazards = 1'b0;
    drain();

    // AXI resets around a wakeup
    set_grants(100);
    set_slots(100);
    round_latency(latency);
    offsets = '{-2, -1, 0, 2};
    foreach (offsets[k]) offsets[k] = offsets[k] - int'(latency);
    offsets.push_back(-3);
    offsets.push_back(1);
    offsets.push_back(2);
    offsets.push_back(3);
    foreach (offsets[k]) serial_axi_reset(offsets[k], (k % 3 == 2) ? 0 : k % 3 + 1);
    serial_axi_reset(-3, 0);
    drain();
  endtask

  // RUN PROCESSES
  // Every run has a process of its own. The simulator copies each task into the process that
  // calls it, and a single process holding all runs is too large for the C++ build.
  bit run_start = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_start);
    if (test_name == "basic") begin
      run_basic();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "random") begin
      run_random();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "compress") begin
      run_compress();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "contention") begin
      run_contention();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "hazard") begin
      run_hazard();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "axi") begin
      run_axi();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "serial") begin
      run_serial();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "serial_reset") begin
      run_serial_reset();
      run_done = 1'b1;
    end
  end

  // MAIN
  initial begin
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    acycle = 0;
    last_progress = 0;
    checks_on = 1'b0;
    next_tag = 0;
    head_id = 0;
    wake_id = 0;
    tail_id = 0;
    offering = 1'b0;
    issue_hold = 1'b0;
    outside_pm = 0;
    outside_done = 0;
    hazard_armed = 1'b0;
    bench_mode = '0;
    bench_serial = 1'b0;
    serial_pending = 1'b0;
    serial_hazards = 1'b0;
    reset_id = 0;
    ready_known = 1'b0;
    taken_before = 1'b0;
    busy_before = 1'b0;
    serial_before = 1'b0;
    bready_pct = 100;
    rready_pct = 100;
    audit_request = 1'b0;
    fill_request = 1'b0;
    pipeline_requests = 1'b0;
    split_writes = 1'b0;
    forced_skew = 0;
    discarded = 0;
    writes_checked = 0;
    aw_sent = 1'b0;
    w_sent = 1'b0;
    expect_no_stalls = 1'b0;
    last_clear = 0;
    bank_reads_expected = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_entry[b] = -1;
      bank_reads_base[b] = 0;
    end
    w_tickets = 0;
    r_tickets = 0;
    aw_busy = 1'b0;
    ar_busy = 1'b0;
    b_pending = 1'b0;
    r_pending = 1'b0;
    mode_write = 1'b0;
    for (int r = 0; r < 32; r++) reg_free_cycle[r] = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_id[l] = 0;
      lane_beat[l] = 0;
      burst_left[l] = 0;
      withhold_left[l] = 0;
      slot_block[l] = 1'b0;
      slot_hist[l] = '0;
      req_prev[l] = 1'b0;
    end
    set_grants(100);
    set_slots(100);

    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "random", "contention": max_cycles = 120000;
      default:                max_cycles = 40000;
    endcase

    // inputs at rest, both resets
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    gnt_next = '0;
    slot_next = '0;
    rd_data_next = '0;
    uop_valid_next = 1'b0;
    uop_data_next = '0;
    awvalid_next = 1'b0;
    wvalid_next = 1'b0;
    awaddr_next = '0;
    wdata_next = '0;
    wstrb_next = '0;
    bready_next = 1'b1;
    arvalid_next = 1'b0;
    araddr_next = '0;
    rready_next = 1'b1;
    fill_registers();
    cycles(10);
    find_banks();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    cycles(6);
    checks_on = 1'b1;

    case (test_name)
      "basic", "random", "compress", "contention", "hazard", "reset_core", "reset_axi", "axi", "workload", "serial",
      "serial_reset": begin
        run_start = 1'b1;
        wait (run_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("%s: %0d micro-ops, %0d beats checked, %0d cycles, %0d refused reads, %0d discarded at reset, %0d reads of each bank since the last core reset",
             test_name, tail_id, writes_checked, cycle, refusals_total, discarded, bank_reads_expected);
    report_errors();
    if (!finished) end_run();
  end

endmodule
