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

  // REFUSAL COUNT
  // Every 64th refusal returns its word to the pending words in place of the retry in c+3. A fixed
  // retry distance keeps a word in the same turn of a read port shared in fixed turns.
  logic [5:0] refusal_count;
  logic       retry_deferred;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      refusal_count <= '0;
    end else if (stat_refused) begin
      refusal_count <= refusal_count + 6'd1;
    end
  end

  assign retry_deferred = stat_refused && (&refusal_count);

  // REQUEST CHOICE
  logic       retry_valid;
  logic [5:0] retry_word;
  logic [7:0] retry_addr;
  logic       take_pending;
  logic       request_next;
  logic [5:0] request_word_next;
  logic [7:0] request_addr_next;
  logic [5:0] request_word;

  assign retry_valid = stat_refused && !retry_deferred;
  assign take_pending = !retry_valid && (|group_any);
  assign request_next = retry_valid || (|group_any);
  assign request_word_next = retry_valid ? retry_word : lowest_word;
  assign request_addr_next = retry_valid ? retry_addr : {slot_reg[lowest_group], lowest_word[2:0]};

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
    if (retry_deferred) begin
      pending_set[retry_word] = 1'b1;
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
  logic       issued_valid;
  logic [5:0] issued_word;
  logic [7:0] issued_addr;
  logic       granted;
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
      return_valid <= granted;
      data_valid <= return_valid;
      stat_staged_valid <= rst_n && data_valid;
    end
  end

  always_ff @(posedge clk) begin
    rf_rd_addr <= request_addr_next;
    request_word <= request_word_next;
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

  assert property (@(posedge clk) disable iff (!rst_q || !rst_n) retry_deferred |=> pending[$past(retry_word)])
    else $error("deferred read not returned to the pending words");

endmodule
