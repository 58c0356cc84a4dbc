module resolver_result_fifo
  import resolver_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [RESULT_BITS-1:0] write_data,
  output logic                   credit_return,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data
);

  // two of the credits are the output pair
  localparam int STORAGE_ENTRIES = RESULT_CREDITS - 2;
  localparam int POINTER_BITS = $clog2(STORAGE_ENTRIES);
  localparam int COUNT_BITS = $clog2(STORAGE_ENTRIES + 1);

  logic                                          rst_n_q;
  logic                                          ready_q;
  logic                                          shown_valid_q;
  logic                                          taken;

  logic                                          current_valid_q;
  logic                                          next_valid_q;
  logic [RESULT_BITS-1:0]                        current_q;
  logic [RESULT_BITS-1:0]                        next_q;
  logic                                          current_clk;
  logic                                          next_clk;

  logic [STORAGE_ENTRIES-1:0][RESULT_BITS-1:0]   storage;
  logic [POINTER_BITS-1:0]                       write_pointer_q;
  logic [POINTER_BITS-1:0]                       read_pointer_q;
  logic [COUNT_BITS-1:0]                         count_q;
  logic                                          stored;

  logic                                          source_valid;
  logic [RESULT_BITS-1:0]                        source_data;
  logic                                          shift;
  logic                                          fill_current;
  logic                                          fill_next;
  logic                                          take_source;
  logic                                          pop;
  logic                                          store;
  logic                                          load_current;
  logic                                          load_next;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // res_ready only reaches a flop, so a transfer is seen one cycle late. The pair shows the
  // next result in the cycle after a transfer and keeps the current one otherwise.
  always_ff @(posedge clk) begin
    ready_q <= res_ready;
  end

  assign taken = shown_valid_q & ready_q;
  assign res_valid = taken ? next_valid_q : current_valid_q;
  assign res_data = taken ? next_q : current_q;
  assign credit_return = taken;

  // refill of the output pair, from storage or straight from the rewrite
  assign stored = count_q != '0;
  assign source_valid = stored | write_valid;
  assign source_data = stored ? storage[read_pointer_q] : write_data;

  assign shift = taken & next_valid_q;
  assign fill_current = taken ? ~next_valid_q : ~current_valid_q;
  assign fill_next = ~taken & current_valid_q & ~next_valid_q;
  assign take_source = source_valid & (shift | fill_current | fill_next);
  assign pop = take_source & stored;
  assign store = write_valid & ~(take_source & ~stored);

  assign load_current = shift | (fill_current & source_valid);
  assign load_next = (shift | fill_next) & source_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      shown_valid_q <= 1'b0;
      current_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      shown_valid_q <= res_valid;
      if (shift) begin
        current_valid_q <= 1'b1;
        next_valid_q <= source_valid;
      end else if (fill_current) begin
        current_valid_q <= source_valid;
        next_valid_q <= 1'b0;
      end else if (fill_next) begin
        next_valid_q <= source_valid;
      end
    end
  end

  resolver_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (load_current),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  resolver_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (load_next),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge current_clk) begin
    current_q <= shift ? next_q : source_data;
  end

  always_ff @(posedge next_clk) begin
    next_q <= source_data;
  end

  // storage
  for (genvar i = 0; i < STORAGE_ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] entry_q;

    resolver_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_pointer_q == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign storage[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (store) begin
        write_pointer_q <= write_pointer_q == POINTER_BITS'(STORAGE_ENTRIES - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q == POINTER_BITS'(STORAGE_ENTRIES - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (store && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !store) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n_q) !store || pop || count_q != COUNT_BITS'(STORAGE_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n_q) !next_valid_q || current_valid_q);

endmodule
