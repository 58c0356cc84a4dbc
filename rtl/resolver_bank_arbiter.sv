module resolver_bank_arbiter #(
  parameter int WALKERS = resolver_pkg::WALKERS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [WALKERS-1:0]              request,
  input  logic [WALKERS-1:0]              member,
  input  logic [WALKERS-1:0][WALKERS-1:0] same_address,
  output logic                            read,
  output logic [WALKERS-1:0]              winner,
  output logic [WALKERS-1:0]              grant
);

  localparam int PAIRS = WALKERS * (WALKERS - 1) / 2;

  logic [PAIRS-1:0]                earlier;
  logic [WALKERS-1:0]              waiting;
  logic [WALKERS-1:0][WALKERS-1:0] first;

  // position of walker pair (i, j), i < j
  function automatic int pair(input int i, input int j);
    return i * WALKERS - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // Requests that lost last cycle go first, then fresh member reads, then the walker served longest
  // ago, because a group read that waits is joined by the next lookup's read while a starved member
  // read holds its walker. The order is compared pairwise from registers to keep priority chains off
  // the path to the bank register.
  always_comb begin
    for (int i = 0; i < WALKERS; i++) begin
      for (int j = 0; j < WALKERS; j++) begin
        if (i == j) begin
          first[i][j] = 1'b1;
        end else if (waiting[i] != waiting[j]) begin
          first[i][j] = waiting[i];
        end else if (!waiting[i] && member[i] != member[j]) begin
          first[i][j] = member[i];
        end else if (i < j) begin
          first[i][j] = earlier[pair(i, j)];
        end else begin
          first[i][j] = !earlier[pair(j, i)];
        end
      end
    end
    for (int i = 0; i < WALKERS; i++) begin
      winner[i] = request[i] && (&(first[i] | ~request));
    end
    read = |request;
  end

  // combine every request for the winner's address
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      grant[w] = request[w] && (|(winner & same_address[w]));
    end
  end

  // a walker still asking after a cycle has lost, since a granted one is masked
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= request;
    end
  end

  // the winner moves behind every other walker, also when an update write took the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      earlier <= '1;
    end else if (read) begin
      for (int i = 0; i < WALKERS; i++) begin
        for (int j = i + 1; j < WALKERS; j++) begin
          earlier[pair(i, j)] <= (earlier[pair(i, j)] && !winner[i]) || winner[j];
        end
      end
    end
  end

  one_winner: assert property (@(posedge clk) disable iff (reset)
    (winner & (winner - WALKERS'(1))) == '0 && (winner != '0) == read);

endmodule
