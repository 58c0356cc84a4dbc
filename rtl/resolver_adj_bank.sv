module resolver_adj_bank #(
  parameter int WALKERS = resolver_pkg::WALKERS,
  parameter int ADDRESS_BITS = resolver_pkg::ADJ_INDEX_BITS - 2,
  parameter int PAYLOAD_BITS = 39
) (
  input  logic                                 clk,
  input  logic                                 reset,

  // requests from the walkers
  input  logic [WALKERS-1:0]                   request,
  input  logic [WALKERS-1:0]                   member,
  input  logic [WALKERS-1:0][ADDRESS_BITS-1:0] address,
  input  logic [WALKERS-1:0][WALKERS-1:0]      same_address,

  // update write in the slot cycle
  input  logic                                 write,
  input  logic [ADDRESS_BITS-1:0]              write_address,
  input  logic [63:0]                          write_data,

  // registered grant and response
  output logic [WALKERS-1:0]                   grant,
  output logic [WALKERS-1:0]                   response,
  output logic [PAYLOAD_BITS-1:0]              response_data
);

  logic [WALKERS-1:0]      eligible;
  logic                    read;
  logic [WALKERS-1:0]      read_winner;
  logic [WALKERS-1:0]      read_grant;

  logic                    port_valid;
  logic                    port_write;
  logic [WALKERS-1:0]      port_winner;
  logic [ADDRESS_BITS-1:0] port_write_address;
  logic [63:0]             port_data;
  logic [ADDRESS_BITS-1:0] port_address;

  logic [WALKERS-1:0]      read_mask;
  logic                    read_upper;
  logic [1:0][63:0]        macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PAYLOAD_BITS-1:0] payload;

  // walkers granted last cycle still hold their request
  assign eligible = request & ~grant;

  resolver_bank_arbiter #(
    .WALKERS(WALKERS)
  ) u_arbiter (
    .clk(clk),
    .reset(reset),
    .request(eligible),
    .member(member),
    .same_address(same_address),
    .read(read),
    .winner(read_winner),
    .grant(read_grant)
  );

  // bank register, the update write takes the port
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_write <= 1'b0;
      grant <= '0;
    end else begin
      port_valid <= write || read;
      port_write <= write;
      grant <= write ? '0 : read_grant;
    end
  end

  always_ff @(posedge clk) begin
    port_winner <= read_winner;
    if (write) begin
      port_write_address <= write_address;
      port_data <= write_data;
    end
  end

  // The read address is taken from the winner's walker in the access cycle, where there is time
  // for the mux. Its walker holds the address until the response has come back.
  always_comb begin
    port_address = '0;
    for (int w = 0; w < WALKERS; w++) begin
      port_address = port_address | (port_winner[w] ? address[w] : '0);
    end
    if (port_write) begin
      port_address = port_write_address;
    end
  end

  // two macros, top address bit selects
  for (genvar m = 0; m < 2; m++) begin : g_macro
    resolver_sram_256x64 u_sram (
      .clk(clk),
      .ce(port_valid && (port_address[ADDRESS_BITS-1] == 1'(m))),
      .we(port_write),
      .addr(port_address[ADDRESS_BITS-2:0]),
      .wdata(port_data),
      .rdata(macro_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_mask <= '0;
    end else begin
      read_mask <= grant;
    end
  end

  always_ff @(posedge clk) begin
    read_upper <= port_address[ADDRESS_BITS-1];
  end

  // response register keeps type, next-hop fields and base, plus a terminal flag
  assign word = macro_data[read_upper];
  assign payload = {word[63] == 1'b0 || word[61:56] == 6'd0, word[63:37], word[10:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      response <= '0;
    end else begin
      response <= read_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_mask) begin
      response_data <= payload;
    end
  end

  no_read_on_write: assert property (@(posedge clk) disable iff (reset)
    !$past(write) || (grant == '0));

endmodule
