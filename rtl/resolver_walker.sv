module resolver_walker #(
  parameter int BANKS = 4,
  parameter int PAYLOAD_BITS = 39,
  parameter int RESULT_WORD_BITS = resolver_pkg::COLLECTOR_WORD_BITS
) (
  input  logic                                    clk,
  input  logic                                    reset,

  // lookup from the distributor
  input  logic                                    load,
  input  logic [resolver_pkg::ENTRY_BITS-1:0]     load_entry,
  input  logic [resolver_pkg::ADJ_INDEX_BITS-1:0] load_index,
  input  logic [resolver_pkg::HASH_BITS-1:0]      load_hash,
  input  logic                                    load_session_valid,
  output logic                                    free,

  // adjacency request, one bit per bank
  output logic [BANKS-1:0]                        request,
  output logic                                    member,
  output logic [resolver_pkg::ADJ_INDEX_BITS-1:0] index,
  input  logic                                    granted,

  // adjacency response, one per bank
  input  logic [BANKS-1:0]                        response,
  input  logic [BANKS-1:0][PAYLOAD_BITS-1:0]      response_data,

  // completion register
  output logic                                    done_valid,
  output logic [resolver_pkg::ENTRY_BITS-1:0]     done_entry,
  output logic [RESULT_WORD_BITS-1:0]             done_result,
  input  logic                                    drain
);

  localparam int ENTRY_BITS = resolver_pkg::ENTRY_BITS;
  localparam int INDEX_BITS = resolver_pkg::ADJ_INDEX_BITS;
  localparam int HASH_BITS = resolver_pkg::HASH_BITS;
  localparam int PART_BITS = HASH_BITS + 3;
  localparam int SUM_BITS = HASH_BITS + INDEX_BITS;

  logic                    busy;
  logic                    no_session;
  logic                    captured;
  logic [2:0]              level;
  logic [HASH_BITS-1:0]    hash;
  logic [ENTRY_BITS-1:0]   entry;
  logic [PAYLOAD_BITS-1:0] word;
  logic [PART_BITS-1:0]    low_part;
  logic [PART_BITS-1:0]    high_part;
  logic [PART_BITS-1:0]    triple;
  logic [PART_BITS-1:0]    quintuple;
  logic [PART_BITS-1:0]    septuple;

  logic [1:0]              bank;
  logic                    hit;
  logic [PAYLOAD_BITS-1:0] selected;
  logic [5:0]              selected_count;
  logic                    terminal;
  logic [1:0]              kind;
  logic [INDEX_BITS-1:0]   base;
  logic [24:0]             next_hop;
  logic                    last;
  logic                    finish;
  logic                    deliver;
  logic                    advance;
  logic [INDEX_BITS-1:0]   next_index;
  logic [1:0]              status;
  logic [RESULT_WORD_BITS-1:0] result;

  // response select
  assign bank = index[1:0];
  assign hit = response[bank];
  assign selected = response_data[bank];
  assign selected_count = selected[35:30];

  // captured entry fields
  assign terminal = word[PAYLOAD_BITS-1];
  assign kind = word[37:36];
  assign next_hop = word[35:11];
  assign base = word[10:0];

  // level 4 is the deepest read
  assign last = level[2];
  assign finish = (captured && (terminal || last)) || no_session;
  assign deliver = finish && (!done_valid || drain);
  assign advance = captured && !terminal && !last;
  assign free = !busy || deliver;

  // The member product is split over two cycles. Beside the response select, hash * count[2:0] and
  // hash * count[5:3] are picked from multiples of the hash, which are registered a cycle after the hash
  // changes and needed three cycles later at the earliest. Their sum with the base is taken in decode.
  always_ff @(posedge clk) begin
    triple <= PART_BITS'(hash) + (PART_BITS'(hash) << 1);
    quintuple <= PART_BITS'(hash) + (PART_BITS'(hash) << 2);
    septuple <= (PART_BITS'(hash) << 3) - PART_BITS'(hash);
  end

  function automatic logic [PART_BITS-1:0] multiple(input logic [2:0] digit, input logic [PART_BITS-1:0] single,
                                                    input logic [PART_BITS-1:0] three, input logic [PART_BITS-1:0] five,
                                                    input logic [PART_BITS-1:0] seven);
    case (digit)
      3'd0: multiple = '0;
      3'd1: multiple = single;
      3'd2: multiple = single << 1;
      3'd3: multiple = three;
      3'd4: multiple = single << 2;
      3'd5: multiple = five;
      3'd6: multiple = three << 1;
      default: multiple = seven;
    endcase
  endfunction

  assign next_index = INDEX_BITS'((SUM_BITS'(low_part) + (SUM_BITS'(high_part) << 3) + {base, {HASH_BITS{1'b0}}}) >> HASH_BITS);

  // result word
  always_comb begin
    if (no_session) begin
      status = 2'd1;
    end else if (!terminal) begin
      status = 2'd3;
    end else if (kind == 2'd1) begin
      status = 2'd0;
    end else begin
      status = 2'd2;
    end
    result = '0;
    result[45:44] = status;
    result[43:41] = no_session ? 3'd0 : level;
    result[40:30] = no_session ? '0 : index;
    result[29:5] = (status == 2'd0) ? next_hop : '0;
  end

  // walk state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      request <= '0;
      captured <= 1'b0;
      no_session <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
      request <= load_session_valid ? BANKS'(1) << load_index[1:0] : '0;
      captured <= 1'b0;
      no_session <= !load_session_valid;
    end else begin
      if (deliver) begin
        busy <= 1'b0;
        no_session <= 1'b0;
      end
      if (advance) begin
        request <= BANKS'(1) << next_index[1:0];
      end else if (granted) begin
        request <= '0;
      end
      captured <= hit || (captured && !deliver && !advance);
    end
  end

  // The index is reset because it selects the bank response that sets captured. Left unknown,
  // it would make captured unknown after reset in a four-state simulation.
  always_ff @(posedge clk) begin
    if (reset) begin
      index <= '0;
    end else if (load) begin
      index <= load_index;
    end else if (advance) begin
      index <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry <= load_entry;
      hash <= load_hash;
      level <= 3'd1;
      member <= 1'b0;
    end else if (advance) begin
      hash <= {hash[HASH_BITS-6:0], hash[HASH_BITS-1:HASH_BITS-5]};
      level <= level + 3'd1;
      member <= 1'b1;
    end
    if (hit) begin
      word <= selected;
      low_part <= multiple(selected_count[2:0], PART_BITS'(hash), triple, quintuple, septuple);
      high_part <= multiple(selected_count[5:3], PART_BITS'(hash), triple, quintuple, septuple);
    end
  end

  // completion register
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= deliver || (done_valid && !drain);
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      done_entry <= entry;
      done_result <= result;
    end
  end

  load_only_when_free: assert property (@(posedge clk) disable iff (reset)
    !load || free);

  // a held result must stay until the arbiter drains it
  result_kept: assert property (@(posedge clk) disable iff (reset)
    !$past(done_valid && !drain && !reset) || (done_valid && done_entry == $past(done_entry)));

endmodule
