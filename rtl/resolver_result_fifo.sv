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

  // one of the credits is the output register
  localparam int STORAGE_ENTRIES = RESULT_CREDITS - 1;
  localparam int COUNT_BITS = $clog2(STORAGE_ENTRIES + 1);

  logic                                        rst_n_q;

  logic                                        output_valid_q;
  logic [RESULT_BITS-1:0]                      output_q;
  logic                                        holding;
  logic                                        filling;
  logic                                        output_load;
  logic                                        output_clk;

  logic                                        ready_q;
  logic                                        offered_q;
  logic                                        source_valid_q;
  logic                                        consumed;

  logic [STORAGE_ENTRIES-1:0][RESULT_BITS-1:0] storage;
  logic [STORAGE_ENTRIES-1:0]                  write_select_q;
  logic [STORAGE_ENTRIES-1:0]                  read_select_q;
  logic [STORAGE_ENTRIES-1:0]                  read_select;
  logic [RESULT_BITS-1:0]                      stored_data;
  logic [COUNT_BITS-1:0]                       count_q;
  logic                                        waiting;

  logic                                        source_valid;
  logic [RESULT_BITS-1:0]                      source_data;

  // one-hot ring pointers
  function automatic logic [STORAGE_ENTRIES-1:0] advance(input logic [STORAGE_ENTRIES-1:0] select);
    return {select[STORAGE_ENTRIES-2:0], select[STORAGE_ENTRIES-1]};
  endfunction

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // res_ready passes a single AND-OR gate and the clock gate's latch on its way to the output
  // register, because its input delay leaves no time for the fill logic. An empty register
  // loads only while a result is stored or written, or in reset to clear res_valid, so that
  // it is not clocked while idle. The stored count stands in for waiting to keep the consumed
  // logic off the clock gate's enable, which is due early.
  assign holding = output_valid_q & rst_n_q;
  assign filling = ~holding & ((count_q != '0) | write_valid | ~rst_n_q);
  assign output_load = (res_ready & holding) | filling;

  resolver_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_valid_q <= rst_n_q & source_valid;
    output_q <= source_data;
  end

  assign res_valid = output_valid_q;
  assign res_data = output_q;

  // The transfer and the load at the last edge are rebuilt from registers in the next cycle,
  // so that ready_q is the only other load on res_ready.
  always_ff @(posedge clk) begin
    ready_q <= res_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      offered_q <= 1'b0;
      source_valid_q <= 1'b0;
    end else begin
      offered_q <= output_valid_q;
      source_valid_q <= source_valid;
    end
  end

  assign credit_return = ready_q & offered_q;
  assign consumed = (ready_q | ~offered_q) & source_valid_q;

  // Every result is written to storage, also one that goes straight on to the output register.
  // The copy is dropped one edge later, when consumed shows that the output register took it,
  // so that neither the fill nor the storage enables wait for res_ready.
  assign waiting = count_q > COUNT_BITS'(consumed);
  assign read_select = consumed ? advance(read_select_q) : read_select_q;

  always_comb begin
    stored_data = '0;
    for (int i = 0; i < STORAGE_ENTRIES; i++) begin
      stored_data = stored_data | (read_select[i] ? storage[i] : '0);
    end
  end

  assign source_valid = waiting | write_valid;
  assign source_data = waiting ? stored_data : write_data;

  // storage
  for (genvar i = 0; i < STORAGE_ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic [RESULT_BITS-1:0] entry_q;

    resolver_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & write_select_q[i]),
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
      write_select_q <= STORAGE_ENTRIES'(1);
      read_select_q <= STORAGE_ENTRIES'(1);
      count_q <= '0;
    end else begin
      if (write_valid) begin
        write_select_q <= advance(write_select_q);
      end
      if (consumed) begin
        read_select_q <= advance(read_select_q);
      end
      if (write_valid && !consumed) begin
        count_q <= count_q + 1'b1;
      end else if (consumed && !write_valid) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n_q)
    !write_valid || consumed || count_q != COUNT_BITS'(STORAGE_ENTRIES));

  consumed_is_stored: assert property (@(posedge clk) disable iff (!rst_n_q)
    !consumed || count_q != '0);

endmodule
