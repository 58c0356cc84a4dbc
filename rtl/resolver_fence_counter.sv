module resolver_fence_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic lookup_issue,
  input  logic lookup_encap_read,
  output logic counting
);

  // wide enough for the 32 collector entries and the rewrite pipeline
  localparam int COUNT_BITS = 7;

  logic                  reset_q;
  logic                  issue_q;
  logic                  read_q;
  logic [COUNT_BITS-1:0] inflight;
  logic [COUNT_BITS-1:0] inflight_next;
  logic [COUNT_BITS-1:0] remaining;
  logic [COUNT_BITS-1:0] remaining_next;

  always_ff @(posedge clk)
    reset_q <= !rst_n;

  // both pulses come from far across the block, so they are registered first.
  // the lag only holds busy longer, and a lookup issued within it follows the
  // last table write before the fence by a whole slot period
  always_comb begin
    inflight_next = inflight;
    if (issue_q && !read_q)
      inflight_next = inflight + 1'b1;
    else if (read_q && !issue_q && inflight != '0)
      inflight_next = inflight - 1'b1;
  end

  // lookups leave in issue order, and the first reads after a load are
  // exactly the lookups it counted
  always_comb begin
    remaining_next = remaining;
    if (load)
      remaining_next = inflight_next;
    else if (read_q && remaining != '0)
      remaining_next = remaining - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_q   <= 1'b0;
      read_q    <= 1'b0;
      inflight  <= '0;
      remaining <= '0;
    end else begin
      issue_q   <= lookup_issue;
      read_q    <= lookup_encap_read;
      inflight  <= inflight_next;
      remaining <= remaining_next;
    end
  end

  assign counting = remaining != '0;

  // invariants
  logic checks_off;

  assign checks_off = !rst_n || reset_q;

  inflight_no_underflow: assert property (@(posedge clk)
    checks_off || !(read_q && !issue_q && inflight == '0));

  inflight_no_overflow: assert property (@(posedge clk)
    checks_off || !(issue_q && !read_q && inflight == '1));

  remaining_within_inflight: assert property (@(posedge clk)
    checks_off || (remaining <= inflight));

endmodule
