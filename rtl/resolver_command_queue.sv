module resolver_command_queue (
  input  logic         aclk,
  input  logic         s_axi_aresetn,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         axi_reset,

  input  logic         push,
  input  logic [1:0]   push_table,
  input  logic [13:0]  push_index,
  input  logic [127:0] push_data,
  output logic         room,
  output logic [2:0]   count,
  output logic         fence_queued,

  input  logic         done_toggle,
  output logic         popped_toggle,
  output logic         head_valid,
  output logic [1:0]   head_table,
  output logic [13:0]  head_index,
  output logic [127:0] head_data,
  output logic         next_valid,
  output logic [1:0]   next_table
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 144;
  localparam logic [1:0] TABLE_FENCE = 2'd3;

  logic             reset_q;
  logic             clk_reset_q;
  logic             done_q;
  logic             pop;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] fence_entry;
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] entry [DEPTH];

  // reset and toggle sampling
  always_ff @(posedge aclk) begin
    reset_q     <= !s_axi_aresetn;
    clk_reset_q <= !rst_n;
    done_q      <= done_toggle;
  end

  // either reset holds the pop back. the engine clears its done toggle with
  // the same reset, and the command at the head runs again
  assign pop = valid[0] && (done_q != popped_toggle) && !reset_q && !clk_reset_q;

  always_ff @(posedge aclk) begin
    if (reset_q || clk_reset_q)
      popped_toggle <= 1'b0;
    else if (pop)
      popped_toggle <= !popped_toggle;
  end

  // occupancy
  always_comb begin
    valid_next = valid;
    if (push && !pop)
      valid_next = {valid[DEPTH-2:0], 1'b1};
    else if (pop && !push)
      valid_next = {1'b0, valid[DEPTH-1:1]};
  end

  always_ff @(posedge aclk) begin
    if (reset_q)
      valid <= '0;
    else
      valid <= valid_next;
  end

  assign room = !valid_next[DEPTH-1];
  assign count = {valid[3], valid[1] && !valid[3], (valid[0] && !valid[1]) || (valid[2] && !valid[3])};

  // entry 0 is always the head and is read by the other domain straight from its registers
  assign push_word = {push_table, push_index, push_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    if (i == DEPTH - 1) begin : g_last
      assign shift[i]  = 1'b0;
      assign target[i] = pop ? valid[i] : valid[i-1] && !valid[i];
    end else if (i == 0) begin : g_first
      assign shift[i]  = pop && valid[i+1];
      assign target[i] = pop ? valid[i] && !valid[i+1] : !valid[i];
    end else begin : g_middle
      assign shift[i]  = pop && valid[i+1];
      assign target[i] = pop ? valid[i] && !valid[i+1] : valid[i-1] && !valid[i];
    end

    assign load[i] = shift[i] || (push && target[i]);

    resolver_clock_gate u_gate (
      .clk       (aclk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    if (i == DEPTH - 1) begin : g_load_last
      always_ff @(posedge entry_clk)
        word <= push_word;
    end else begin : g_load
      always_ff @(posedge entry_clk)
        word <= shift[i] ? entry[i+1] : push_word;
    end

    assign entry[i] = word;

    assign fence_entry[i] = valid[i] && entry[i][WIDTH-1 -: 2] == TABLE_FENCE;
  end

  assign fence_queued = |fence_entry;

  assign axi_reset = reset_q;

  // head and next as seen by the engine
  assign head_valid = valid[0];
  assign head_table = entry[0][WIDTH-1 -: 2];
  assign head_index = entry[0][128 +: 14];
  assign head_data  = entry[0][127:0];
  assign next_valid = valid[1];
  assign next_table = entry[1][WIDTH-1 -: 2];

  // invariants
  logic checks_off;

  assign checks_off = !s_axi_aresetn || !rst_n || reset_q || clk_reset_q;

  queue_no_overflow: assert property (@(posedge aclk)
    checks_off || !(push && valid[DEPTH-1]));

  queue_thermometer: assert property (@(posedge aclk)
    checks_off || (valid == {valid[3] && valid[2], valid[2] && valid[1], valid[1] && valid[0], valid[0]}));

  done_needs_command: assert property (@(posedge aclk)
    checks_off || (done_q == popped_toggle || valid[0]));

  popped_follows_done: assert property (@(posedge aclk)
    checks_off || (popped_toggle == $past(popped_toggle) || $past(checks_off) || $past(done_q != popped_toggle)));

endmodule
