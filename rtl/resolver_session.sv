module resolver_session
  import resolver_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           issue_valid,
  input  logic [ENTRY_BITS-1:0]          issue_entry,
  input  logic [SESSION_INDEX_BITS-1:0]  issue_index,
  input  logic [HASH_BITS-1:0]           issue_hash,
  input  logic [TAG_BITS-1:0]            issue_tag,

  input  logic                           sess_wr_valid,
  input  logic [SESSION_INDEX_BITS-1:0]  sess_wr_index,
  input  logic [SESSION_RECORD_BITS-1:0] sess_wr_data,

  output logic                           lq_push_valid,
  output logic [ENTRY_BITS-1:0]          lq_push_entry,
  output logic [ADJ_INDEX_BITS-1:0]      lq_push_nexthop,
  output logic [HASH_BITS-1:0]           lq_push_hash,
  output logic                           lq_push_session_valid,

  output logic                           context_valid,
  output logic [ENTRY_BITS-1:0]          context_entry,
  output logic [COLLECTOR_WORD_BITS-1:0] context_word
);

  localparam int PAIRS = 4;
  localparam int MACROS = 2 * PAIRS;
  localparam int ROW_BITS = 11;
  localparam int SIDEBAND_BITS = ENTRY_BITS + HASH_BITS + TAG_BITS;

  logic                                      rst_n_q;

  logic                                      access_valid;
  logic [SESSION_INDEX_BITS-1:0]             access_index;

  logic [PAIRS-1:0][1:0]                     pair_ce_q;
  logic [PAIRS-1:0]                          pair_we_q;
  logic [PAIRS-1:0][ROW_BITS-1:0]            pair_addr_q;
  logic [PAIRS-1:0][SESSION_RECORD_BITS-1:0] pair_wdata_q;
  logic [MACROS-1:0][SESSION_RECORD_BITS-1:0] macro_data;
  logic [PAIRS-1:0][SESSION_RECORD_BITS-1:0] pair_data_q;
  logic [SESSION_RECORD_BITS-1:0]            record_q;

  logic                                      address_valid_q;
  logic                                      read_valid_q;
  logic                                      pair_valid_q;
  logic                                      record_valid_q;
  logic [2:0]                                address_macro_q;
  logic [2:0]                                read_macro_q;
  logic [1:0]                                pair_select_q;
  logic [SIDEBAND_BITS-1:0]                  address_sideband_q;
  logic [SIDEBAND_BITS-1:0]                  read_sideband_q;
  logic [SIDEBAND_BITS-1:0]                  pair_sideband_q;
  logic [SIDEBAND_BITS-1:0]                  record_sideband_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // port registers, one set per macro pair
  // The ingress holds its lookup in the slot cycle, so the update write never meets a lookup here.
  assign access_valid = sess_wr_valid | issue_valid;
  assign access_index = sess_wr_valid ? sess_wr_index : issue_index;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic selected;

    assign selected = access_valid & (access_index[SESSION_INDEX_BITS-1 -: 2] == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        pair_ce_q[p] <= 2'b00;
        pair_we_q[p] <= 1'b0;
      end else begin
        pair_ce_q[p][0] <= selected & ~access_index[ROW_BITS];
        pair_ce_q[p][1] <= selected & access_index[ROW_BITS];
        pair_we_q[p] <= selected & sess_wr_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (selected) begin
        pair_addr_q[p] <= access_index[ROW_BITS-1:0];
      end
      if (selected && sess_wr_valid) begin
        pair_wdata_q[p] <= sess_wr_data;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    resolver_sram_2048x39 u_ram (
      .clk   (clk),
      .ce    (pair_ce_q[m / 2][m % 2]),
      .we    (pair_we_q[m / 2]),
      .addr  (pair_addr_q[m / 2]),
      .wdata (pair_wdata_q[m / 2]),
      .rdata (macro_data[m])
    );
  end

  // lookup sideband beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      address_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      record_valid_q <= 1'b0;
    end else begin
      address_valid_q <= issue_valid;
      read_valid_q <= address_valid_q;
      pair_valid_q <= read_valid_q;
      record_valid_q <= pair_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    address_macro_q <= issue_index[SESSION_INDEX_BITS-1 -: 3];
    address_sideband_q <= {issue_tag, issue_hash, issue_entry};
    read_macro_q <= address_macro_q;
    read_sideband_q <= address_sideband_q;
    pair_select_q <= read_macro_q[2:1];
    pair_sideband_q <= read_sideband_q;
    record_sideband_q <= pair_sideband_q;
  end

  // 2:1 gather in each pair channel, then 4:1
  for (genvar p = 0; p < PAIRS; p++) begin : g_gather
    always_ff @(posedge clk) begin
      if (read_valid_q && read_macro_q[2:1] == 2'(p)) begin
        pair_data_q[p] <= read_macro_q[0] ? macro_data[2 * p + 1] : macro_data[2 * p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid_q) begin
      record_q <= pair_data_q[pair_select_q];
    end
  end

  // lookup queue push and collector context
  assign lq_push_valid = record_valid_q;
  assign lq_push_entry = record_sideband_q[ENTRY_BITS-1:0];
  assign lq_push_hash = record_sideband_q[ENTRY_BITS +: HASH_BITS];
  assign lq_push_nexthop = record_q[ADJ_INDEX_BITS-1:0];
  assign lq_push_session_valid = record_q[38];

  assign context_valid = record_valid_q;
  assign context_entry = record_sideband_q[ENTRY_BITS-1:0];
  assign context_word = {record_q[38], record_sideband_q[ENTRY_BITS + HASH_BITS +: TAG_BITS], record_q[37:11]};

  assert property (@(posedge clk) disable iff (!rst_n_q) !(issue_valid && sess_wr_valid));

endmodule
