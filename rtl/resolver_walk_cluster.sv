module resolver_walk_cluster #(
  parameter int WALKERS = resolver_pkg::WALKERS
) (
  input  logic                                         clk,
  input  logic                                         rst_n,

  // lookup queue
  input  logic                                         lq_push_valid,
  input  logic [resolver_pkg::ENTRY_BITS-1:0]          lq_push_entry,
  input  logic [resolver_pkg::ADJ_INDEX_BITS-1:0]      lq_push_nexthop,
  input  logic [resolver_pkg::HASH_BITS-1:0]           lq_push_hash,
  input  logic                                         lq_push_session_valid,
  output logic                                         lq_release,

  // adjacency update
  input  logic                                         adj_wr_valid,
  input  logic [resolver_pkg::ADJ_INDEX_BITS-1:0]      adj_wr_index,
  input  logic [63:0]                                  adj_wr_data,

  // completion
  input  logic [resolver_pkg::ENTRY_BITS-1:0]          commit_head,
  output logic                                         done_valid,
  output logic [resolver_pkg::ENTRY_BITS-1:0]          done_entry,
  output logic [resolver_pkg::COLLECTOR_WORD_BITS-1:0] done_result
);

  localparam int ENTRY_BITS = resolver_pkg::ENTRY_BITS;
  localparam int INDEX_BITS = resolver_pkg::ADJ_INDEX_BITS;
  localparam int HASH_BITS = resolver_pkg::HASH_BITS;
  localparam int BANKS = 4;
  localparam int ADDRESS_BITS = INDEX_BITS - 2;
  localparam int PAYLOAD_BITS = 39;
  localparam int RESULT_WORD_BITS = resolver_pkg::COLLECTOR_WORD_BITS;
  localparam int LOOKUP_BITS = ENTRY_BITS + INDEX_BITS + HASH_BITS + 1;

  logic reset;

  logic                   head_valid;
  logic [LOOKUP_BITS-1:0] head;
  logic                   pop;

  logic [WALKERS-1:0]                       free;
  logic [WALKERS-1:0]                       load;
  logic [WALKERS-1:0][BANKS-1:0]            request;
  logic [WALKERS-1:0]                       member;
  logic [WALKERS-1:0][INDEX_BITS-1:0]       index;
  logic [WALKERS-1:0][ADDRESS_BITS-1:0]     address;
  logic [WALKERS-1:0][WALKERS-1:0]          same_address;
  logic [WALKERS-1:0]                       granted;
  logic [WALKERS-1:0][BANKS-1:0]            response;
  logic [WALKERS-1:0]                       complete;
  logic [WALKERS-1:0][ENTRY_BITS-1:0]       complete_entry;
  logic [WALKERS-1:0][RESULT_WORD_BITS-1:0] complete_result;
  logic [WALKERS-1:0]                       drain;

  logic [BANKS-1:0][WALKERS-1:0]      bank_request;
  logic [BANKS-1:0][WALKERS-1:0]      bank_grant;
  logic [BANKS-1:0][WALKERS-1:0]      bank_response;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] bank_data;

  // local reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // lookup queue
  resolver_lookup_queue #(
    .DEPTH(resolver_pkg::LOOKUP_QUEUE_DEPTH),
    .WIDTH(LOOKUP_BITS)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .push(lq_push_valid),
    .push_data({lq_push_entry, lq_push_nexthop, lq_push_hash, lq_push_session_valid}),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      lq_release <= 1'b0;
    end else begin
      lq_release <= pop;
    end
  end

  // distributor
  resolver_distributor #(
    .WALKERS(WALKERS)
  ) u_distributor (
    .head_valid(head_valid),
    .free(free),
    .pop(pop),
    .load(load)
  );

  // walkers
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    resolver_walker #(
      .BANKS(BANKS),
      .PAYLOAD_BITS(PAYLOAD_BITS),
      .RESULT_WORD_BITS(RESULT_WORD_BITS)
    ) u_walker (
      .clk(clk),
      .reset(reset),
      .load(load[w]),
      .load_entry(head[LOOKUP_BITS-1 -: ENTRY_BITS]),
      .load_index(head[HASH_BITS+1 +: INDEX_BITS]),
      .load_hash(head[1 +: HASH_BITS]),
      .load_session_valid(head[0]),
      .free(free[w]),
      .request(request[w]),
      .member(member[w]),
      .index(index[w]),
      .granted(granted[w]),
      .response(response[w]),
      .response_data(bank_data),
      .done_valid(complete[w]),
      .done_entry(complete_entry[w]),
      .done_result(complete_result[w]),
      .drain(drain[w])
    );
  end

  // request crossbar, address compares are shared by the four banks
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      address[w] = index[w][INDEX_BITS-1:2];
      for (int b = 0; b < BANKS; b++) begin
        bank_request[b][w] = request[w][b];
      end
    end
    for (int i = 0; i < WALKERS; i++) begin
      same_address[i][i] = 1'b1;
      for (int j = i + 1; j < WALKERS; j++) begin
        same_address[i][j] = address[i] == address[j];
        same_address[j][i] = same_address[i][j];
      end
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    resolver_adj_bank #(
      .WALKERS(WALKERS),
      .ADDRESS_BITS(ADDRESS_BITS),
      .PAYLOAD_BITS(PAYLOAD_BITS)
    ) u_bank (
      .clk(clk),
      .reset(reset),
      .request(bank_request[b]),
      .member(member),
      .address(address),
      .same_address(same_address),
      .write(adj_wr_valid && (adj_wr_index[1:0] == 2'(b))),
      .write_address(adj_wr_index[INDEX_BITS-1:2]),
      .write_data(adj_wr_data),
      .grant(bank_grant[b]),
      .response(bank_response[b]),
      .response_data(bank_data[b])
    );
  end

  // response crossbar
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      granted[w] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted[w] = granted[w] || bank_grant[b][w];
        response[w][b] = bank_response[b][w];
      end
    end
  end

  // completion
  resolver_completion_arbiter #(
    .WALKERS(WALKERS),
    .RESULT_WORD_BITS(RESULT_WORD_BITS)
  ) u_completion (
    .clk(clk),
    .reset(reset),
    .commit_head(commit_head),
    .valid(complete),
    .entry(complete_entry),
    .result(complete_result),
    .drain(drain),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_result(done_result)
  );

  one_load: assert property (@(posedge clk) disable iff (reset)
    (load & (load - WALKERS'(1))) == '0);

endmodule
