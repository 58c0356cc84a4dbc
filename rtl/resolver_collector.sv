module resolver_collector
  import resolver_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           context_valid,
  input  logic [ENTRY_BITS-1:0]          context_entry,
  input  logic [COLLECTOR_WORD_BITS-1:0] context_word,

  input  logic                           done_valid,
  input  logic [ENTRY_BITS-1:0]          done_entry,
  input  logic [COLLECTOR_WORD_BITS-1:0] done_result,
  output logic [ENTRY_BITS-1:0]          commit_head,

  input  logic                           enc_pending,
  input  logic [2:0]                     slot_count,
  input  logic                           result_credit_return,
  output logic                           entry_free,

  output logic                           commit_valid,
  output logic [COLLECTOR_WORD_BITS-1:0] commit_context,
  output logic [COLLECTOR_WORD_BITS-1:0] commit_result
);

  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  // A commit reaches the encapsulation port two edges later. The slot count is seen here one
  // cycle late, so the commit decided while it reads 4 would land on the slot cycle.
  localparam logic [2:0] SKIP_COUNT = SLOT_CYCLE - 3'd3;

  logic                           rst_n_q;

  logic [ENTRY_BITS-1:0]          head_q;
  logic [COLLECTOR_ENTRIES-1:0]   done_q;
  logic [CREDIT_BITS-1:0]         credits_q;
  logic                           enc_pending_q;
  logic [2:0]                     slot_count_q;
  logic                           skip;
  logic                           commit;
  logic                           free_q;
  logic                           read_valid_q;
  logic                           output_valid_q;
  logic [COLLECTOR_WORD_BITS-1:0] context_data;
  logic [COLLECTOR_WORD_BITS-1:0] result_data;
  logic [COLLECTOR_WORD_BITS-1:0] output_context_q;
  logic [COLLECTOR_WORD_BITS-1:0] output_result_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // context and result words
  resolver_regfile_32x46 u_context (
    .clk   (clk),
    .we    (context_valid),
    .waddr (context_entry),
    .wdata (context_word),
    .re    (commit),
    .raddr (head_q),
    .rdata (context_data)
  );

  resolver_regfile_32x46 u_result (
    .clk   (clk),
    .we    (done_valid),
    .waddr (done_entry),
    .wdata (done_result),
    .re    (commit),
    .raddr (head_q),
    .rdata (result_data)
  );

  // in-order commit
  always_ff @(posedge clk) begin
    enc_pending_q <= enc_pending;
    slot_count_q <= slot_count;
  end

  assign skip = enc_pending_q & (slot_count_q == SKIP_COUNT);
  assign commit = done_q[head_q] & (credits_q != '0) & ~skip;
  assign commit_head = head_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_q <= '0;
      done_q <= '0;
      credits_q <= CREDIT_BITS'(RESULT_CREDITS);
      free_q <= 1'b0;
      read_valid_q <= 1'b0;
      output_valid_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < COLLECTOR_ENTRIES; entry++) begin
        if (done_valid && done_entry == ENTRY_BITS'(entry)) begin
          done_q[entry] <= 1'b1;
        end else if (commit && head_q == ENTRY_BITS'(entry)) begin
          done_q[entry] <= 1'b0;
        end
      end
      if (commit) begin
        head_q <= head_q + 1'b1;
      end
      if (commit && !result_credit_return) begin
        credits_q <= credits_q - 1'b1;
      end else if (!commit && result_credit_return) begin
        credits_q <= credits_q + 1'b1;
      end
      free_q <= commit;
      read_valid_q <= commit;
      output_valid_q <= read_valid_q;
    end
  end

  assign entry_free = free_q;

  // output register before the run east to the rewrite
  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      output_context_q <= context_data;
      output_result_q <= result_data;
    end
  end

  assign commit_valid = output_valid_q;
  assign commit_context = output_context_q;
  assign commit_result = output_result_q;

  assert property (@(posedge clk) disable iff (!rst_n_q) !(done_valid && done_q[done_entry]));
  assert property (@(posedge clk) disable iff (!rst_n_q) credits_q <= CREDIT_BITS'(RESULT_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n_q) !result_credit_return || credits_q != CREDIT_BITS'(RESULT_CREDITS));

endmodule
