// Lane read engine: pending staging words, register-file requests, retries and returned data.
module vperm_lane_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,

  // PREFETCH COMMAND
  input  logic        seq_pf_valid,
  input  logic [2:0]  seq_pf_slot,
  input  logic [4:0]  seq_pf_reg,
  input  logic        seq_pf_full,

  // REGISTER FILE READ PORT
  output logic        rf_rd_req,
  output logic [7:0]  rf_rd_addr,
  input  logic        rf_rd_gnt,
  input  logic [63:0] rf_rd_data,

  // STAGING WRITE
  output logic        stage_write_valid,
  output logic [5:0]  stage_write_word,
  output logic [63:0] stage_write_data,

  // STATUS
  output logic        stat_staged_valid,
  output logic [5:0]  stat_staged_word,
  output logic        stat_refused
);

  // PREFETCH REGISTER
  logic       prefetch_valid;
  logic [2:0] prefetch_slot;
  logic [4:0] prefetch_reg;
  logic       prefetch_full;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= seq_pf_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefetch_slot <= seq_pf_slot;
    prefetch_reg <= seq_pf_reg;
    prefetch_full <= seq_pf_full;
  end

  // SLOT REGISTERS
  logic [4:0] slot_reg [8];

  always_ff @(posedge clk) begin
    if (prefetch_valid) begin
      slot_reg[prefetch_slot] <= prefetch_reg;
    end
  end

  // LOWEST PENDING WORD
  logic [63:0] pending;
  logic [7:0]  group_any;
  logic [2:0]  group_low [8];
  logic [2:0]  lowest_group;
  logic [5:0]  lowest_word;

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    lowest_of8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of8 = 3'(i);
      end
    end
  endfunction

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pending[8*g +: 8];
      group_low[g] = lowest_of8(pending[8*g +: 8]);
    end
    lowest_group = lowest_of8(group_any);
    lowest_word = {lowest_group, group_low[lowest_group]};
  end

  // REQUEST CHOICE
  // A refusal seen in c+2 is requested again in c+3, ahead of everything else. Otherwise the lowest
  // pending word goes out. With none pending, a refused word still in flight (the request of the last
  // cycle or of this one, a retry or an earlier repeat) is asked for again before its answer is seen,
  // so that a lane with a refused word requests in every cycle from its retry on and meets every turn
  // of a read port shared in fixed turns. Refused words never leave the three requests in flight, since each refusal
  // is retried, so these two requests hold every candidate. A request is stale once the first grant of
  // its word has been seen: its grant is dropped, its refusal is not retried and it is not repeated.
  logic       retry_valid;
  logic [5:0] retry_word;
  logic [7:0] retry_addr;
  logic       take_pending;
  logic       request_next;
  logic [5:0] request_word_next;
  logic [7:0] request_addr_next;
  logic [5:0] request_word;
  logic       request_again;
  logic       request_again_next;
  logic       issued_again;
  logic       issued_stale;
  logic       answer_stale;
  logic       first_grant;
  logic       granted_issued;
  logic       granted_request;
  logic       repeat_issued;
  logic       repeat_request;
  logic       granted;
  logic       issued_valid;
  logic [5:0] issued_word;
  logic [7:0] issued_addr;

  assign first_grant = granted && !answer_stale;
  assign granted_issued = first_grant && retry_word == issued_word;
  assign granted_request = first_grant && retry_word == request_word;
  assign repeat_issued = issued_valid && issued_again && !issued_stale && !granted_issued;
  assign repeat_request = rf_rd_req && request_again && !granted_request;

  assign retry_valid = stat_refused && !answer_stale;
  assign take_pending = !retry_valid && (|group_any);
  assign request_next = retry_valid || (|group_any) || repeat_issued || repeat_request;
  assign request_again_next = !take_pending;
  assign request_word_next = retry_valid ? retry_word
                           : (|group_any) ? lowest_word
                           : repeat_issued ? issued_word
                           : request_word;
  assign request_addr_next = retry_valid ? retry_addr
                           : (|group_any) ? {slot_reg[lowest_group], lowest_word[2:0]}
                           : repeat_issued ? issued_addr
                           : rf_rd_addr;

  // PENDING BITS
  logic [63:0] pending_set;
  logic [63:0] pending_clear;

  // The slot is decoded by a loop. Yosys writes an indexed part-select here as a select with a negative base,
  // which Verilator then reads from bit 0, so the mutant runs would see only slot 0 prefetched.
  always_comb begin
    pending_set = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (prefetch_valid && prefetch_slot == 3'(slot)) begin
        pending_set[8*slot +: 8] = prefetch_full ? 8'hff : 8'h01;
      end
    end
    pending_clear = '0;
    if (take_pending) begin
      pending_clear[lowest_word] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~pending_clear) | pending_set;
    end
  end

  // REQUEST AND RETURN PIPELINE
  logic       return_valid;
  logic [5:0] return_word;
  logic       data_valid;
  logic [5:0] data_word;
  logic [63:0] data;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rf_rd_req <= 1'b0;
      issued_valid <= 1'b0;
      stat_refused <= 1'b0;
      granted <= 1'b0;
      return_valid <= 1'b0;
      data_valid <= 1'b0;
      stat_staged_valid <= 1'b0;
    end else begin
      rf_rd_req <= rst_n && request_next;
      issued_valid <= rf_rd_req;
      stat_refused <= rst_n && issued_valid && !rf_rd_gnt;
      granted <= issued_valid && rf_rd_gnt;
      return_valid <= first_grant;
      data_valid <= return_valid;
      stat_staged_valid <= rst_n && data_valid;
    end
  end

  always_ff @(posedge clk) begin
    rf_rd_addr <= request_addr_next;
    request_word <= request_word_next;
    request_again <= request_again_next;
    issued_again <= request_again;
    issued_stale <= granted_request;
    answer_stale <= issued_stale || granted_issued;
    issued_word <= request_word;
    issued_addr <= rf_rd_addr;
    retry_word <= issued_word;
    retry_addr <= issued_addr;
    return_word <= retry_word;
    data_word <= return_word;
    stat_staged_word <= data_word;
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      data <= rf_rd_data;
    end
  end

  assign stage_write_valid = data_valid;
  assign stage_write_word = data_word;
  assign stage_write_data = data;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) retry_valid |=> rf_rd_req && rf_rd_addr == $past(retry_addr))
    else $error("refused read not requested again three cycles later");

  // A refused word is in flight until its first grant is seen, so a lane that has seen a refusal keeps
  // requesting in every cycle until the refused words are granted.
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) rst_q && rst_n && (retry_valid || repeat_issued || repeat_request) |=> rf_rd_req)
    else $error("no request in a cycle after one with a refused word in flight");

  // A word asked for again is never taken from the pending words in the meantime.
  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) rf_rd_req && request_again |-> !pending[request_word])
    else $error("refused word pending while asked for again");

endmodule
