module resolver_axi_slave
  import resolver_pkg::*;
(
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

  output logic         command_push,
  output logic [1:0]   command_table,
  output logic [13:0]  command_index,
  output logic [127:0] command_data,
  input  logic         queue_room,
  input  logic [2:0]   queue_count,
  input  logic         fence_busy,
  output logic [47:0]  src_mac
);

  localparam logic [11:0] ADDR_DATA0      = 12'h000;
  localparam logic [11:0] ADDR_DATA1      = 12'h004;
  localparam logic [11:0] ADDR_DATA2      = 12'h008;
  localparam logic [11:0] ADDR_DATA3      = 12'h00C;
  localparam logic [11:0] ADDR_COMMAND    = 12'h010;
  localparam logic [11:0] ADDR_STATUS     = 12'h014;
  localparam logic [11:0] ADDR_SRC_MAC_LO = 12'h018;
  localparam logic [11:0] ADDR_SRC_MAC_HI = 12'h01C;
  localparam logic [11:0] ADDR_INFO       = 12'h020;
  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;
  localparam int          B_DEPTH         = 4;

  logic reset_q;

  always_ff @(posedge aclk)
    reset_q <= !s_axi_aresetn;

  // write address and data, one holding register each
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic        aw_have;
  logic        w_have;
  logic        aw_alone;
  logic        w_alone;
  logic        write_fire;
  logic [11:0] address_held;
  logic [31:0] data_held;
  logic [3:0]  strobe_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready  = w_ready_q;

  assign aw_take    = s_axi_awvalid && aw_ready_q;
  assign w_take     = s_axi_wvalid && w_ready_q;
  assign aw_have    = aw_full || aw_take;
  assign w_have     = w_full || w_take;
  assign aw_alone   = aw_have && !w_have;
  assign w_alone    = w_have && !aw_have;
  assign write_fire = aw_have && w_have;

  assign write_address = aw_full ? address_held : s_axi_awaddr;
  assign write_data    = w_full ? data_held : s_axi_wdata;
  assign write_strobe  = w_full ? strobe_held : s_axi_wstrb;

  always_ff @(posedge aclk) begin
    if (reset_q) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      aw_full <= aw_alone;
      w_full  <= w_alone;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take && aw_alone)
      address_held <= s_axi_awaddr;
  end

  always_ff @(posedge aclk) begin
    if (w_take && w_alone) begin
      data_held   <= s_axi_wdata;
      strobe_held <= s_axi_wstrb;
    end
  end

  // write decode
  logic [3:0] write_staging;
  logic       write_command;
  logic       write_mac_lo;
  logic       write_mac_hi;
  logic       write_mapped;

  always_comb begin
    for (int k = 0; k < 4; k++)
      write_staging[k] = write_fire && write_address == ADDR_DATA0 + 12'(4 * k);
  end

  assign write_command = write_fire && write_address == ADDR_COMMAND;
  assign write_mac_lo  = write_fire && write_address == ADDR_SRC_MAC_LO;
  assign write_mac_hi  = write_fire && write_address == ADDR_SRC_MAC_HI;
  assign write_mapped  = write_address inside {ADDR_DATA0, ADDR_DATA1, ADDR_DATA2, ADDR_DATA3, ADDR_COMMAND,
                                               ADDR_STATUS, ADDR_SRC_MAC_LO, ADDR_SRC_MAC_HI, ADDR_INFO};

  // staging data and source mac
  logic [31:0] staging [4];
  logic [31:0] mac_lo;
  logic [15:0] mac_hi;
  logic [31:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  for (genvar k = 0; k < 4; k++) begin : g_data
    logic        data_clk;
    logic [31:0] word;

    resolver_clock_gate u_gate (
      .clk       (aclk),
      .enable    (write_staging[k] || reset_q),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (reset_q)
        word <= '0;
      else
        word <= (write_data & strobe_mask) | (word & ~strobe_mask);
    end

    assign staging[k] = word;
  end

  logic mac_lo_clk;
  logic mac_hi_clk;

  resolver_clock_gate u_gate_mac_lo (
    .clk       (aclk),
    .enable    (write_mac_lo || reset_q),
    .scan_en   (scan_en),
    .gated_clk (mac_lo_clk)
  );

  resolver_clock_gate u_gate_mac_hi (
    .clk       (aclk),
    .enable    (write_mac_hi || reset_q),
    .scan_en   (scan_en),
    .gated_clk (mac_hi_clk)
  );

  always_ff @(posedge mac_lo_clk) begin
    if (reset_q)
      mac_lo <= '0;
    else
      mac_lo <= (write_data & strobe_mask) | (mac_lo & ~strobe_mask);
  end

  always_ff @(posedge mac_hi_clk) begin
    if (reset_q)
      mac_hi <= '0;
    else
      mac_hi <= (write_data[15:0] & strobe_mask[15:0]) | (mac_hi & ~strobe_mask[15:0]);
  end

  assign src_mac = {mac_hi, mac_lo};

  // command
  assign command_push  = write_command && write_data[31];
  assign command_table = write_data[29:28];
  assign command_index = write_data[13:0];
  assign command_data  = {staging[3], staging[2], staging[1], staging[0]};

  // write responses, oldest in entry 0
  logic [B_DEPTH-1:0] b_valid;
  logic [B_DEPTH-1:0] b_valid_next;
  logic [B_DEPTH-1:0] b_error;
  logic               b_pop;

  assign b_pop = b_valid[0] && s_axi_bready;

  always_comb begin
    b_valid_next = b_valid;
    if (write_fire && !b_pop)
      b_valid_next = {b_valid[B_DEPTH-2:0], 1'b1};
    else if (b_pop && !write_fire)
      b_valid_next = {1'b0, b_valid[B_DEPTH-1:1]};
  end

  // the AXI4-Lite rule wants BVALID and RVALID low during reset, so the response queue and the read data
  // flag clear at the first edge at which the port is sampled low, not only when the registered reset acts
  always_ff @(posedge aclk) begin
    if (reset_q || !s_axi_aresetn)
      b_valid <= '0;
    else
      b_valid <= b_valid_next;
  end

  for (genvar i = 0; i < B_DEPTH; i++) begin : g_response
    logic target;

    if (i == B_DEPTH - 1) begin : g_last
      assign target = b_pop ? b_valid[i] : b_valid[i-1] && !b_valid[i];

      always_ff @(posedge aclk)
        if (write_fire && target)
          b_error[i] <= !write_mapped;
    end else begin : g_other
      if (i == 0) begin : g_first
        assign target = b_pop ? b_valid[i] && !b_valid[i+1] : !b_valid[i];
      end else begin : g_middle
        assign target = b_pop ? b_valid[i] && !b_valid[i+1] : b_valid[i-1] && !b_valid[i];
      end

      always_ff @(posedge aclk)
        if (write_fire && target)
          b_error[i] <= !write_mapped;
        else if (b_pop)
          b_error[i] <= b_error[i+1];
    end
  end

  assign s_axi_bvalid = b_valid[0];
  assign s_axi_bresp  = b_error[0] ? RESP_SLVERR : RESP_OKAY;

  // readies for the next cycle. both fall while the command queue is full,
  // whatever the address, to keep the address compare off the ready path.
  // no readies take a term from s_axi_aresetn, because a port-to-port path
  // cannot meet the port budgets. the master keeps its valids low in reset
  logic room_next;

  assign room_next = !b_valid_next[B_DEPTH-1] && queue_room;

  always_ff @(posedge aclk) begin
    if (reset_q) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
    end else begin
      aw_ready_q <= room_next && !aw_alone;
      w_ready_q  <= room_next && !w_alone;
    end
  end

  // read channel
  logic        ar_ready_q;
  logic        ar_take;
  logic        r_valid;
  logic        r_valid_next;
  logic        r_error;
  logic [31:0] read_value;
  logic        read_mapped;

  assign s_axi_arready = ar_ready_q;
  assign ar_take       = s_axi_arvalid && s_axi_arready;
  assign r_valid_next  = ar_take || (r_valid && !s_axi_rready);

  always_comb begin
    read_mapped = 1'b1;
    read_value  = '0;
    case (s_axi_araddr)
      ADDR_DATA0:      read_value = staging[0];
      ADDR_DATA1:      read_value = staging[1];
      ADDR_DATA2:      read_value = staging[2];
      ADDR_DATA3:      read_value = staging[3];
      ADDR_COMMAND:    read_value = '0;
      ADDR_STATUS:     read_value = {27'd0, queue_count[2], queue_count, fence_busy};
      ADDR_SRC_MAC_LO: read_value = mac_lo;
      ADDR_SRC_MAC_HI: read_value = {16'd0, mac_hi};
      ADDR_INFO:       read_value = {24'd0, 8'(WALKERS)};
      default:         read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (reset_q || !s_axi_aresetn)
      r_valid <= 1'b0;
    else
      r_valid <= r_valid_next;
  end

  always_ff @(posedge aclk) begin
    if (reset_q)
      ar_ready_q <= 1'b0;
    else
      ar_ready_q <= !r_valid_next;
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      s_axi_rdata <= read_value;
      r_error     <= !read_mapped;
    end
  end

  assign s_axi_rvalid = r_valid;
  assign s_axi_rresp  = r_error ? RESP_SLVERR : RESP_OKAY;

  // invariants
  logic checks_off;

  assign checks_off = !s_axi_aresetn || reset_q;

  address_hold_no_overwrite: assert property (@(posedge aclk)
    checks_off || !(aw_take && aw_full));

  data_hold_no_overwrite: assert property (@(posedge aclk)
    checks_off || !(w_take && w_full));

  // the first $past sample is unknown in a four-state simulation
  address_hold_kept: assert property (@(posedge aclk)
    $past(checks_off) !== 1'b0 || !$past(aw_full && aw_alone) || (aw_full && address_held == $past(address_held)));

  data_hold_kept: assert property (@(posedge aclk)
    $past(checks_off) !== 1'b0 || !$past(w_full && w_alone)
    || (w_full && data_held == $past(data_held) && strobe_held == $past(strobe_held)));

  holds_not_both_full: assert property (@(posedge aclk)
    checks_off || !(aw_full && w_full));

  response_no_overflow: assert property (@(posedge aclk)
    checks_off || !(write_fire && b_valid[B_DEPTH-1]));

  command_has_room: assert property (@(posedge aclk)
    checks_off || (!command_push || queue_count != 3'd4));

endmodule
