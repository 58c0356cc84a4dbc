module resolver
  import resolver_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [47:0]  req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [319:0] res_data,

  input  logic         aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  // scan chains are stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // ingress to session table
  logic                           issue_valid;
  logic [ENTRY_BITS-1:0]          issue_entry;
  logic [SESSION_INDEX_BITS-1:0]  issue_index;
  logic [HASH_BITS-1:0]           issue_hash;
  logic [TAG_BITS-1:0]            issue_tag;

  // session table to walk cluster and collector
  logic                           lq_push_valid;
  logic [ENTRY_BITS-1:0]          lq_push_entry;
  logic [ADJ_INDEX_BITS-1:0]      lq_push_nexthop;
  logic [HASH_BITS-1:0]           lq_push_hash;
  logic                           lq_push_session_valid;
  logic                           lq_release;
  logic                           context_valid;
  logic [ENTRY_BITS-1:0]          context_entry;
  logic [COLLECTOR_WORD_BITS-1:0] context_word;

  // walk cluster to collector
  logic [ENTRY_BITS-1:0]          commit_head;
  logic                           done_valid;
  logic [ENTRY_BITS-1:0]          done_entry;
  logic [COLLECTOR_WORD_BITS-1:0] done_result;
  logic                           entry_free;

  // collector to rewrite and result buffer
  logic                           commit_valid;
  logic [COLLECTOR_WORD_BITS-1:0] commit_context;
  logic [COLLECTOR_WORD_BITS-1:0] commit_result;
  logic                           result_valid;
  logic [RESULT_BITS-1:0]         result_data;
  logic                           result_credit_return;

  // table updates
  logic                           sess_wr_valid;
  logic [SESSION_INDEX_BITS-1:0]  sess_wr_index;
  logic [SESSION_RECORD_BITS-1:0] sess_wr_data;
  logic                           adj_wr_valid;
  logic [ADJ_INDEX_BITS-1:0]      adj_wr_index;
  logic [ADJ_ENTRY_BITS-1:0]      adj_wr_data;
  logic                           enc_op_valid;
  logic                           enc_op_write;
  logic [9:0]                     enc_op_word;
  logic                           enc_op_half;
  logic [ENCAP_RECORD_BITS-1:0]   enc_op_record;
  logic                           enc_pending;
  logic [2:0]                     slot_count;
  logic                           lookup_encap_read;
  logic [47:0]                    src_mac;

  assign scan_out = '0;

  resolver_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .sess_wr_valid (sess_wr_valid),
    .entry_free    (entry_free),
    .lq_release    (lq_release),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_index   (issue_index),
    .issue_hash    (issue_hash),
    .issue_tag     (issue_tag)
  );

  resolver_session u_session (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .issue_valid           (issue_valid),
    .issue_entry           (issue_entry),
    .issue_index           (issue_index),
    .issue_hash            (issue_hash),
    .issue_tag             (issue_tag),
    .sess_wr_valid         (sess_wr_valid),
    .sess_wr_index         (sess_wr_index),
    .sess_wr_data          (sess_wr_data),
    .lq_push_valid         (lq_push_valid),
    .lq_push_entry         (lq_push_entry),
    .lq_push_nexthop       (lq_push_nexthop),
    .lq_push_hash          (lq_push_hash),
    .lq_push_session_valid (lq_push_session_valid),
    .context_valid         (context_valid),
    .context_entry         (context_entry),
    .context_word          (context_word)
  );

  resolver_walk_cluster u_walk_cluster (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lq_push_valid         (lq_push_valid),
    .lq_push_entry         (lq_push_entry),
    .lq_push_nexthop       (lq_push_nexthop),
    .lq_push_hash          (lq_push_hash),
    .lq_push_session_valid (lq_push_session_valid),
    .lq_release            (lq_release),
    .adj_wr_valid          (adj_wr_valid),
    .adj_wr_index          (adj_wr_index),
    .adj_wr_data           (adj_wr_data),
    .commit_head           (commit_head),
    .done_valid            (done_valid),
    .done_entry            (done_entry),
    .done_result           (done_result)
  );

  resolver_collector u_collector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .context_valid        (context_valid),
    .context_entry        (context_entry),
    .context_word         (context_word),
    .done_valid           (done_valid),
    .done_entry           (done_entry),
    .done_result          (done_result),
    .commit_head          (commit_head),
    .enc_pending          (enc_pending),
    .slot_count           (slot_count),
    .result_credit_return (result_credit_return),
    .entry_free           (entry_free),
    .commit_valid         (commit_valid),
    .commit_context       (commit_context),
    .commit_result        (commit_result)
  );

  resolver_rewrite u_rewrite (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit_valid      (commit_valid),
    .commit_context    (commit_context),
    .commit_result     (commit_result),
    .enc_op_valid      (enc_op_valid),
    .enc_op_write      (enc_op_write),
    .enc_op_word       (enc_op_word),
    .enc_op_half       (enc_op_half),
    .enc_op_record     (enc_op_record),
    .src_mac           (src_mac),
    .lookup_encap_read (lookup_encap_read),
    .result_valid      (result_valid),
    .result_data       (result_data)
  );

  resolver_result_fifo u_result_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_valid   (result_valid),
    .write_data    (result_data),
    .credit_return (result_credit_return),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  resolver_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .aclk              (aclk),
    .s_axi_aresetn     (s_axi_aresetn),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .sess_wr_valid     (sess_wr_valid),
    .sess_wr_index     (sess_wr_index),
    .sess_wr_data      (sess_wr_data),
    .adj_wr_valid      (adj_wr_valid),
    .adj_wr_index      (adj_wr_index),
    .adj_wr_data       (adj_wr_data),
    .enc_op_valid      (enc_op_valid),
    .enc_op_write      (enc_op_write),
    .enc_op_word       (enc_op_word),
    .enc_op_half       (enc_op_half),
    .enc_op_record     (enc_op_record),
    .enc_pending       (enc_pending),
    .slot_count        (slot_count),
    .lookup_issue      (issue_valid),
    .lookup_encap_read (lookup_encap_read),
    .src_mac           (src_mac)
  );

endmodule
