module resolver_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         s_axi_aresetn,
  input  logic         scan_en,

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

  output logic         sess_wr_valid,
  output logic [13:0]  sess_wr_index,
  output logic [38:0]  sess_wr_data,
  output logic         adj_wr_valid,
  output logic [10:0]  adj_wr_index,
  output logic [63:0]  adj_wr_data,
  output logic         enc_op_valid,
  output logic         enc_op_write,
  output logic [9:0]   enc_op_word,
  output logic         enc_op_half,
  output logic [127:0] enc_op_record,
  output logic         enc_pending,
  output logic [2:0]   slot_count,

  input  logic         lookup_issue,
  input  logic         lookup_encap_read,
  output logic [47:0]  src_mac
);

  logic         command_push;
  logic [1:0]   command_table;
  logic [13:0]  command_index;
  logic [127:0] command_data;
  logic         queue_room;
  logic [2:0]   queue_count;
  logic         fence_queued;
  logic         fence_counting;
  logic         done_toggle;
  logic         popped_toggle;
  logic         head_valid;
  logic [1:0]   head_table;
  logic [13:0]  head_index;
  logic [127:0] head_data;
  logic         next_valid;
  logic [1:0]   next_table;
  logic         fence_load;
  logic         axi_reset;

  // aclk side
  resolver_axi_slave u_axi_slave (
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .command_push  (command_push),
    .command_table (command_table),
    .command_index (command_index),
    .command_data  (command_data),
    .queue_room    (queue_room),
    .queue_count   (queue_count),
    .fence_busy    (fence_queued || fence_counting),
    .src_mac       (src_mac)
  );

  resolver_command_queue u_command_queue (
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .axi_reset     (axi_reset),
    .push          (command_push),
    .push_table    (command_table),
    .push_index    (command_index),
    .push_data     (command_data),
    .room          (queue_room),
    .count         (queue_count),
    .fence_queued  (fence_queued),
    .done_toggle   (done_toggle),
    .popped_toggle (popped_toggle),
    .head_valid    (head_valid),
    .head_table    (head_table),
    .head_index    (head_index),
    .head_data     (head_data),
    .next_valid    (next_valid),
    .next_table    (next_table)
  );

  // clk side
  resolver_update_engine u_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_reset     (axi_reset),
    .popped_toggle (popped_toggle),
    .head_valid    (head_valid),
    .head_table    (head_table),
    .next_valid    (next_valid),
    .next_table    (next_table),
    .done_toggle   (done_toggle),
    .slot_count    (slot_count),
    .sess_wr_valid (sess_wr_valid),
    .adj_wr_valid  (adj_wr_valid),
    .enc_op_valid  (enc_op_valid),
    .enc_op_write  (enc_op_write),
    .enc_pending   (enc_pending),
    .fence_load    (fence_load)
  );

  resolver_fence_counter u_fence_counter (
    .clk               (clk),
    .rst_n             (rst_n),
    .load              (fence_load),
    .lookup_issue      (lookup_issue),
    .lookup_encap_read (lookup_encap_read),
    .counting          (fence_counting)
  );

  // the head entry is stable from before the slot until its pop, so the
  // tables capture it directly at the end of the slot
  assign sess_wr_index = head_index;
  assign sess_wr_data  = head_data[38:0];
  assign adj_wr_index  = head_index[10:0];
  assign adj_wr_data   = head_data[63:0];
  assign enc_op_word   = head_index[10:1];
  assign enc_op_half   = head_index[0];
  assign enc_op_record = head_data;

endmodule
