module resolver_rewrite
  import resolver_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           commit_valid,
  input  logic [COLLECTOR_WORD_BITS-1:0] commit_context,
  // the low five bits are pad
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COLLECTOR_WORD_BITS-1:0] commit_result,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                           enc_op_valid,
  input  logic                           enc_op_write,
  input  logic [9:0]                     enc_op_word,
  input  logic                           enc_op_half,
  input  logic [ENCAP_RECORD_BITS-1:0]   enc_op_record,
  input  logic [47:0]                    src_mac,
  output logic                           lookup_encap_read,

  output logic                           result_valid,
  output logic [RESULT_BITS-1:0]         result_data
);

  localparam int MACROS = 4;
  localparam int ROW_BITS = 8;
  // session valid, tag and shaper queue from the context, the walk result without its pad
  localparam int META_BITS = 35 + 41;

  logic                                    rst_n_q;
  logic [47:0]                             src_mac_q;

  logic [META_BITS-1:0]                    commit_meta;
  logic [ENCAP_INDEX_BITS-1:0]             commit_pointer;
  logic                                    commit_ok;

  logic [MACROS-1:0]                       port_ce_q;
  logic                                    port_we_q;
  logic [ROW_BITS-1:0]                     port_addr_q;
  logic [ENCAP_WORD_BITS-1:0]              port_wdata_q;
  logic [ENCAP_WORD_BITS-1:0]              write_word;
  logic                                    wdata_clk;
  logic [MACROS-1:0][ENCAP_WORD_BITS-1:0]  macro_data;

  logic                                    read_valid_q;
  logic                                    read_half_q;
  logic [1:0]                              read_macro_q;
  logic [META_BITS-1:0]                    read_meta_q;
  logic                                    word_valid_q;
  logic                                    word_half_q;
  logic [1:0]                              word_macro_q;
  logic [META_BITS-1:0]                    word_meta_q;
  logic                                    record_valid_q;
  logic [ENCAP_RECORD_BITS-1:11]           record_q;
  logic [META_BITS-1:0]                    record_meta_q;
  // bits 10:0 of each record are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENCAP_WORD_BITS-1:0]              macro_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                    op_read_q;
  logic [1:0]                              op_macro_q;
  logic                                    rmw_capture_q;
  logic [1:0]                              rmw_macro_q;
  logic [ENCAP_WORD_BITS-1:0]              rmw_q;
  logic                                    rmw_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    src_mac_q <= src_mac;
  end

  // encapsulation port register
  // The collector leaves the slot cycle free whenever an update op is due, so the op never
  // displaces a lookup here.
  assign commit_pointer = commit_context[ENCAP_INDEX_BITS-1:0];
  assign commit_ok = commit_result[45:44] == STATUS_OK;
  assign commit_meta = {commit_context[45:11], commit_result[45:5]};

  assign write_word = enc_op_half ? {enc_op_record, rmw_q[ENCAP_RECORD_BITS-1:0]}
                                  : {rmw_q[ENCAP_WORD_BITS-1:ENCAP_RECORD_BITS], enc_op_record};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      port_ce_q <= '0;
      port_we_q <= 1'b0;
      op_read_q <= 1'b0;
    end else begin
      port_ce_q <= '0;
      port_we_q <= 1'b0;
      op_read_q <= 1'b0;
      if (enc_op_valid) begin
        port_ce_q[enc_op_word[9:8]] <= 1'b1;
        port_we_q <= enc_op_write;
        op_read_q <= ~enc_op_write;
      end else if (commit_valid && commit_ok) begin
        port_ce_q[commit_pointer[10:9]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enc_op_valid) begin
      port_addr_q <= enc_op_word[ROW_BITS-1:0];
      op_macro_q <= enc_op_word[9:8];
    end else if (commit_valid) begin
      port_addr_q <= commit_pointer[ROW_BITS:1];
    end
  end

  resolver_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (enc_op_valid & enc_op_write),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    port_wdata_q <= write_word;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    resolver_sram_256x256 u_ram (
      .clk   (clk),
      .ce    (port_ce_q[m]),
      .we    (port_we_q),
      .addr  (port_addr_q),
      .wdata (port_wdata_q),
      .rdata (macro_data[m])
    );
  end

  // lookup pipeline
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
      record_valid_q <= 1'b0;
      rmw_capture_q <= 1'b0;
    end else begin
      read_valid_q <= commit_valid;
      word_valid_q <= read_valid_q;
      record_valid_q <= word_valid_q;
      rmw_capture_q <= op_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_half_q <= commit_pointer[0];
    read_macro_q <= commit_pointer[10:9];
    read_meta_q <= commit_meta;
    word_half_q <= read_half_q;
    word_macro_q <= read_macro_q;
    word_meta_q <= read_meta_q;
    rmw_macro_q <= op_macro_q;
    record_q <= word_half_q ? macro_word[ENCAP_WORD_BITS-1:ENCAP_RECORD_BITS + 11]
                            : macro_word[ENCAP_RECORD_BITS-1:11];
    record_meta_q <= word_meta_q;
  end

  assign macro_word = macro_data[word_macro_q];
  assign lookup_encap_read = read_valid_q;

  // read-modify-write word for encapsulation updates
  resolver_clock_gate u_rmw_gate (
    .clk       (clk),
    .enable    (rmw_capture_q),
    .scan_en   (scan_en),
    .gated_clk (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    rmw_q <= macro_data[rmw_macro_q];
  end

  // header prefix
  logic                     session_valid;
  logic [TAG_BITS-1:0]      tag;
  logic [QUEUE_BITS-1:0]    queue;
  logic [1:0]               status;
  logic [2:0]               levels;
  logic [ADJ_INDEX_BITS-1:0] next_hop;
  logic                     outer_present;
  logic                     outer_tpid_select;
  logic [2:0]               outer_pcp;
  logic [11:0]              outer_vid;
  logic [7:0]               egress;

  logic [1:0]               record_tag_count;
  logic                     pppoe;
  logic [31:0]              adjacency_tag;
  logic [31:0]              record_tag0;
  logic [31:0]              record_tag1;
  logic [31:0]              first_tag;
  logic [31:0]              second_tag;
  logic [1:0]               tags;
  logic [2:0][31:0]         pppoe_word;
  logic [4:0][31:0]         tail_word;
  logic [5:0]               length;
  logic [255:0]             prefix;
  logic                     ok;

  assign {session_valid, tag, queue, status, levels, next_hop, outer_present, outer_tpid_select,
          outer_pcp, outer_vid, egress} = record_meta_q;

  assign record_tag_count = record_q[15:14] == 2'd3 ? 2'd2 : record_q[15:14];
  assign pppoe = record_q[13];
  assign adjacency_tag = {outer_tpid_select ? 16'h88a8 : 16'h8100, outer_pcp, 1'b0, outer_vid};
  assign record_tag0 = {record_q[12] ? 16'h88a8 : 16'h8100, record_q[79:64]};
  assign record_tag1 = {record_q[11] ? 16'h88a8 : 16'h8100, record_q[63:48]};

  // the adjacency tag takes the place of the record's outer tag
  always_comb begin
    if (outer_present) begin
      first_tag = adjacency_tag;
      second_tag = record_tag_count == 2'd2 ? record_tag1 : record_tag0;
      tags = record_tag_count == 2'd0 ? 2'd1 : 2'd2;
    end else begin
      first_tag = record_tag0;
      second_tag = record_tag1;
      tags = record_tag_count;
    end
  end

  // the two length bytes stay zero for the downstream block
  assign pppoe_word[0] = 32'h8864_1100;
  assign pppoe_word[1] = {record_q[47:32], 16'h0000};
  assign pppoe_word[2] = {record_q[31:16], 16'h0000};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      tail_word[k] = '0;
      if (k == 0 && tags != 2'd0) begin
        tail_word[k] = first_tag;
      end else if (k == 1 && tags == 2'd2) begin
        tail_word[k] = second_tag;
      end else if (pppoe && k >= int'(tags) && k - int'(tags) < 3) begin
        tail_word[k] = pppoe_word[k - int'(tags)];
      end
    end
  end

  assign ok = status == STATUS_OK;
  assign length = 6'd12 + {2'b00, tags, 2'b00} + (pppoe ? 6'd10 : 6'd0);
  assign prefix = {record_q[127:80], src_mac_q, tail_word[0], tail_word[1], tail_word[2], tail_word[3], tail_word[4]};

  assign result_valid = record_valid_q;
  assign result_data = {ok ? egress : 8'h00,
                        next_hop,
                        status,
                        levels,
                        ok ? length : 6'd0,
                        session_valid ? queue : '0,
                        tag,
                        ok ? prefix : 256'd0};

  assert property (@(posedge clk) disable iff (!rst_n_q) !(enc_op_valid && commit_valid));

endmodule
