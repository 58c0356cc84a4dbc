module resolver_completion_arbiter #(
  parameter int WALKERS = resolver_pkg::WALKERS,
  parameter int RESULT_WORD_BITS = resolver_pkg::COLLECTOR_WORD_BITS
) (
  input  logic                                             clk,
  input  logic                                             reset,
  input  logic [resolver_pkg::ENTRY_BITS-1:0]              commit_head,

  // completion registers of the walkers
  input  logic [WALKERS-1:0]                               valid,
  input  logic [WALKERS-1:0][resolver_pkg::ENTRY_BITS-1:0] entry,
  input  logic [WALKERS-1:0][RESULT_WORD_BITS-1:0]         result,
  output logic [WALKERS-1:0]                               drain,

  // to the collector
  output logic                                             done_valid,
  output logic [resolver_pkg::ENTRY_BITS-1:0]              done_entry,
  output logic [RESULT_WORD_BITS-1:0]                      done_result
);

  localparam int ENTRY_BITS = resolver_pkg::ENTRY_BITS;
  localparam int PAIRS = WALKERS * (WALKERS - 1) / 2;

  logic [ENTRY_BITS-1:0]           head;
  logic [WALKERS-1:0]              wrapped;
  logic [PAIRS-1:0]                older;
  logic [WALKERS-1:0]              settled;
  logic [WALKERS-1:0]              eligible;
  logic [WALKERS-1:0][WALKERS-1:0] first;
  logic [WALKERS-1:0]              pick;
  logic [ENTRY_BITS-1:0]           drain_entry;
  logic [RESULT_WORD_BITS-1:0]     drain_result;

  // position of register pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return i * WALKERS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // The pick takes two cycles. The age order of every pair is registered, and the oldest register that
  // has held its result for a cycle is drained. The order of two entries in flight never changes, and
  // the head may lag because the entries it has just passed were freed too recently to be here.
  always_ff @(posedge clk) begin
    head <= commit_head;
  end

  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      wrapped[i] = entry[i] < head;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = i + 1; j < WALKERS; j++) begin
        if (wrapped[i] == wrapped[j]) begin
          older[pair(i, j)] <= entry[i] < entry[j];
        end else begin
          older[pair(i, j)] <= wrapped[j];
        end
      end
    end
  end

  // a register that was neither empty nor drained last cycle still holds the same result
  always_ff @(posedge clk) begin
    if (reset) begin
      settled <= '0;
    end else begin
      settled <= valid & ~drain;
    end
  end

  assign eligible = valid & settled & ~drain;

  // oldest eligible register
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = 0; j < WALKERS; j++) begin
        if (i == j) begin
          first[i][j] = 1'b1;
        end else if (i < j) begin
          first[i][j] = older[pair(i, j)];
        end else begin
          first[i][j] = !older[pair(j, i)];
        end
      end
    end
    for (int i = 0; i < WALKERS; i++) begin
      pick[i] = eligible[i] && (&(first[i] | ~eligible));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else begin
      drain <= pick;
    end
  end

  // result of the drained register
  always_comb begin
    drain_entry = '0;
    drain_result = '0;
    for (int w = 0; w < WALKERS; w++) begin
      drain_entry = drain_entry | (drain[w] ? entry[w] : '0);
      drain_result = drain_result | (drain[w] ? result[w] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= |drain;
    end
  end

  always_ff @(posedge clk) begin
    if (|drain) begin
      done_entry <= drain_entry;
      done_result <= drain_result;
    end
  end

  drain_is_held: assert property (@(posedge clk) disable iff (reset)
    (drain & ~valid) == '0);

  one_drain: assert property (@(posedge clk) disable iff (reset)
    (drain & (drain - WALKERS'(1))) == '0);

  // some register is picked whenever one is waiting
  no_idle_pick: assert property (@(posedge clk) disable iff (reset)
    !(|eligible) || (|pick));

endmodule
