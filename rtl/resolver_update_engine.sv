module resolver_update_engine
  import resolver_pkg::SLOT_CYCLE;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_reset,

  input  logic       popped_toggle,
  input  logic       head_valid,
  input  logic [1:0] head_table,
  input  logic       next_valid,
  input  logic [1:0] next_table,
  output logic       done_toggle,

  output logic [2:0] slot_count,
  output logic       sess_wr_valid,
  output logic       adj_wr_valid,
  output logic       enc_op_valid,
  output logic       enc_op_write,
  output logic       enc_pending,
  output logic       fence_load
);

  localparam logic [1:0] TABLE_SESSION   = 2'd0;
  localparam logic [1:0] TABLE_ADJACENCY = 2'd1;
  localparam logic [1:0] TABLE_ENCAP     = 2'd2;
  localparam logic [1:0] TABLE_FENCE     = 2'd3;
  localparam logic [2:0] SLOT_PREPARE    = SLOT_CYCLE - 3'd1;

  // local reset, and the aclk reset as seen here. the aclk side's reset
  // register is sampled rather than its port, because the port's input delay
  // leaves no time before the next clk edge
  logic reset_q;
  logic axi_reset_q;
  logic abandon;

  always_ff @(posedge clk) begin
    reset_q     <= !rst_n;
    axi_reset_q <= axi_reset;
  end

  assign abandon = reset_q || axi_reset_q;

  // queue state, registered once in clk
  logic       popped_q;
  logic       head_valid_q;
  logic [1:0] head_table_q;
  logic       next_valid_q;
  logic [1:0] next_table_q;

  always_ff @(posedge clk) begin
    popped_q     <= popped_toggle;
    head_valid_q <= head_valid;
    head_table_q <= head_table;
    next_valid_q <= next_valid;
    next_table_q <= next_table;
  end

  // slot counter
  always_ff @(posedge clk) begin
    if (reset_q)
      slot_count <= '0;
    else
      slot_count <= slot_count + 3'd1;
  end

  // slot selection
  logic head_ready;
  logic prepare;
  logic take_read;
  logic take_write;
  logic take_session;
  logic take_adjacency;
  logic take_fence;
  logic read_done;
  logic fence_op;
  logic finish;
  logic forecast;

  assign head_ready = head_valid_q && done_toggle == popped_q;
  assign prepare    = slot_count == SLOT_PREPARE;

  // enc_pending fixes an encapsulation op one period ahead. session, adjacency
  // and fence commands are picked up in the cycle before the slot
  assign take_write     = enc_pending && read_done;
  assign take_read      = enc_pending && !read_done && head_ready && head_table_q == TABLE_ENCAP;
  assign take_session   = !enc_pending && head_ready && head_table_q == TABLE_SESSION;
  assign take_adjacency = !enc_pending && head_ready && head_table_q == TABLE_ADJACENCY;
  assign take_fence     = !enc_pending && head_ready && head_table_q == TABLE_FENCE;

  always_ff @(posedge clk) begin
    if (abandon) begin
      sess_wr_valid <= 1'b0;
      adj_wr_valid  <= 1'b0;
      enc_op_valid  <= 1'b0;
      enc_op_write  <= 1'b0;
      fence_op      <= 1'b0;
    end else begin
      sess_wr_valid <= prepare && take_session;
      adj_wr_valid  <= prepare && take_adjacency;
      enc_op_valid  <= prepare && (take_read || take_write);
      enc_op_write  <= prepare && take_write;
      fence_op      <= prepare && take_fence;
    end
  end

  // completion at the end of the slot
  assign finish = sess_wr_valid || adj_wr_valid || fence_op || (enc_op_valid && enc_op_write);

  always_ff @(posedge clk) begin
    if (abandon) begin
      done_toggle <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      if (finish) begin
        done_toggle <= !done_toggle;
        read_done   <= 1'b0;
      end else if (enc_op_valid) begin
        read_done   <= 1'b1;
      end
    end
  end

  assign fence_load = fence_op && !abandon;

  // plan for the next period: the write after a read, else the command that
  // will be at the head once this one has left the queue
  always_comb begin
    if (enc_op_valid && !enc_op_write)
      forecast = 1'b1;
    else if (finish)
      forecast = next_valid_q && next_table_q == TABLE_ENCAP;
    else
      forecast = head_ready && head_table_q == TABLE_ENCAP;
  end

  always_ff @(posedge clk) begin
    if (abandon)
      enc_pending <= 1'b0;
    else if (slot_count == SLOT_CYCLE)
      enc_pending <= forecast;
  end

  // invariants
  logic checks_off;

  assign checks_off = !rst_n || axi_reset || abandon;

  ops_in_slot: assert property (@(posedge clk)
    checks_off || (!(sess_wr_valid || adj_wr_valid || enc_op_valid || fence_op) || slot_count == SLOT_CYCLE));

  one_op_per_slot: assert property (@(posedge clk)
    checks_off || (32'(sess_wr_valid) + 32'(adj_wr_valid) + 32'(enc_op_valid) + 32'(fence_op) <= 1));

  encap_op_announced: assert property (@(posedge clk)
    checks_off || (!enc_op_valid || enc_pending));

  encap_write_after_read: assert property (@(posedge clk)
    checks_off || (!(enc_op_valid && enc_op_write) || read_done));

  announced_read_taken: assert property (@(posedge clk)
    checks_off || (!(prepare && enc_pending && !read_done) || take_read));

  write_keeps_head: assert property (@(posedge clk)
    checks_off || (!(prepare && take_write) || (head_ready && head_table_q == TABLE_ENCAP)));

  done_from_equal_toggles: assert property (@(posedge clk)
    checks_off || (done_toggle == $past(done_toggle) || $past(checks_off) || $past(done_toggle == popped_q)));

  handshake_settled_by_prepare: assert property (@(posedge clk)
    checks_off || (!prepare || done_toggle == popped_q));

endmodule
