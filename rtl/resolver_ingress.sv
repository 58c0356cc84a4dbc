module resolver_ingress
  import resolver_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [47:0]                   req_data,

  input  logic                          sess_wr_valid,
  input  logic                          entry_free,
  input  logic                          lq_release,

  output logic                          issue_valid,
  output logic [ENTRY_BITS-1:0]         issue_entry,
  output logic [SESSION_INDEX_BITS-1:0] issue_index,
  output logic [HASH_BITS-1:0]          issue_hash,
  output logic [TAG_BITS-1:0]           issue_tag
);

  localparam int REQUEST_BITS = TAG_BITS + HASH_BITS + SESSION_INDEX_BITS;

  logic                    rst_n_q;

  logic                    ready_q;
  logic                    head_valid_q;
  logic                    skid_valid_q;
  logic [REQUEST_BITS-1:0] head_data_q;
  logic [REQUEST_BITS-1:0] skid_data_q;
  logic                    push;
  logic                    head_open;
  logic                    head_valid_next;
  logic                    skid_valid_next;

  logic [ENTRY_BITS:0]     inflight_q;
  logic [ENTRY_BITS:0]     inflight_next;
  logic                    collector_credit_q;
  logic [3:0]              queue_count_q;
  logic [3:0]              queue_count_next;
  logic                    queue_credit_q;
  logic [ENTRY_BITS-1:0]   next_entry_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // two-entry skid buffer
  assign req_ready = ready_q & rst_n;
  assign push = req_valid & req_ready;
  assign head_open = issue_valid | ~head_valid_q;

  always_comb begin
    if (head_open) begin
      head_valid_next = skid_valid_q | push;
      skid_valid_next = skid_valid_q & push;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid_q | push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open && (skid_valid_q || push)) begin
      head_data_q <= skid_valid_q ? skid_data_q : req_data;
    end
    if (push && (skid_valid_q || !head_open)) begin
      skid_data_q <= req_data;
    end
  end

  // issue
  assign issue_valid = head_valid_q & collector_credit_q & queue_credit_q & ~sess_wr_valid;
  assign issue_entry = next_entry_q;
  assign issue_index = head_data_q[SESSION_INDEX_BITS-1:0];
  assign issue_hash = head_data_q[SESSION_INDEX_BITS +: HASH_BITS];
  assign issue_tag = head_data_q[SESSION_INDEX_BITS + HASH_BITS +: TAG_BITS];

  // collector and lookup queue credits
  always_comb begin
    inflight_next = inflight_q;
    if (issue_valid && !entry_free) begin
      inflight_next = inflight_q + 1'b1;
    end else if (!issue_valid && entry_free) begin
      inflight_next = inflight_q - 1'b1;
    end
    queue_count_next = queue_count_q;
    if (issue_valid && !lq_release) begin
      queue_count_next = queue_count_q + 1'b1;
    end else if (!issue_valid && lq_release) begin
      queue_count_next = queue_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      inflight_q <= '0;
      collector_credit_q <= 1'b0;
      queue_count_q <= '0;
      queue_credit_q <= 1'b0;
      next_entry_q <= '0;
    end else begin
      inflight_q <= inflight_next;
      collector_credit_q <= inflight_next != (ENTRY_BITS + 1)'(COLLECTOR_ENTRIES);
      queue_count_q <= queue_count_next;
      queue_credit_q <= queue_count_next != 4'(LOOKUP_QUEUE_DEPTH);
      if (issue_valid) begin
        next_entry_q <= next_entry_q + 1'b1;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n_q) inflight_q <= (ENTRY_BITS + 1)'(COLLECTOR_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n_q) queue_count_q <= 4'(LOOKUP_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n_q) !entry_free || inflight_q != '0);
  assert property (@(posedge clk) disable iff (!rst_n_q) !lq_release || queue_count_q != '0);
  assert property (@(posedge clk) disable iff (!rst_n_q) !(skid_valid_q && push));

endmodule
