`timescale 1ps / 100fs

module reset_x_tb;

  localparam realtime CLK_HALF = 454.5;
  localparam int IDLE_CYCLES = 400;
  localparam int LOOKUPS = 48;
  localparam int TIMEOUT = 20000;

  localparam logic [11:0] DATA0 = 12'h000;
  localparam logic [11:0] DATA1 = 12'h004;
  localparam logic [11:0] DATA2 = 12'h008;
  localparam logic [11:0] DATA3 = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] SRC_MAC_LO = 12'h018;
  localparam logic [11:0] SRC_MAC_HI = 12'h01C;
  localparam logic [11:0] INFO = 12'h020;

  localparam logic [13:0] SESSION = 14'd5;
  localparam logic [10:0] NEXT_HOP = 11'd7;
  localparam logic [10:0] RECORD = 11'd3;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [47:0]  req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [319:0] res_data;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [11:0]  scan_out;

  // aclk rises with every second rising edge of clk, in the same time step
  always begin
    #(CLK_HALF);
    clk = 1'b1;
    aclk = !aclk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  resolver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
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
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  wire [6:0] controls = {req_ready, res_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid};
  string names [7] = '{"req_ready", "res_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready",
                       "s_axi_bvalid", "s_axi_rvalid"};

  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;

  // every control output, just before each rising edge of clk once both resets are released
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if ($isunknown(controls[6 - bit_index])) begin
          unknown++;
          if (unknown <= 20) begin
            $display("%0.1f ps: %s is %b", $realtime, names[bit_index], controls[6 - bit_index]);
          end
        end
      end
    end
  end

  int requests = 0;
  int results = 0;

  // outputs are read half a cycle ahead of the edge that acts on them, and inputs change just after it
  always @(negedge clk) begin
    if (checking && req_valid === 1'b1 && req_ready === 1'b1) begin
      requests++;
    end
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      results++;
    end
  end

  bit stalled = 1'b0;

  task automatic report();
    $display("%0d cycles checked, %0d lookups taken, %0d results, %0d unknown control outputs", checked,
             requests, results, unknown);
    if (unknown) begin
      $error("control outputs were unknown after reset");
    end
    if (!stalled && (requests != LOOKUPS || results != requests)) begin
      $error("%0d of %0d lookups taken and %0d results returned", requests, LOOKUPS, results);
    end
    if (!stalled && unknown == 0 && requests == LOOKUPS && results == requests) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  endtask

  // a handshake that never completes ends the run
  task automatic stop(string reason);
    $error("%s", reason);
    stalled = 1'b1;
    report();
  endtask

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic before_aclk_edge();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic aclk_edge();
    @(posedge aclk);
    #1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    bit address_taken, data_taken;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      before_aclk_edge();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      aclk_edge();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (++waited > TIMEOUT) stop($sformatf("write to %h not taken", address));
    end
    do begin
      before_aclk_edge();
      if (++waited > TIMEOUT) stop($sformatf("no response to the write to %h", address));
    end while (s_axi_bvalid !== 1'b1);
    aclk_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    bit taken;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      before_aclk_edge();
      taken = s_axi_arready === 1'b1;
      aclk_edge();
      if (++waited > TIMEOUT) stop($sformatf("read of %h not taken", address));
    end while (!taken);
    s_axi_arvalid = 1'b0;
    do begin
      before_aclk_edge();
      if (++waited > TIMEOUT) stop($sformatf("no data for the read of %h", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    aclk_edge();
    s_axi_rready = 1'b0;
  endtask

  task automatic command(logic [1:0] table_select, logic [13:0] index, logic [127:0] record);
    axi_write(DATA0, record[31:0]);
    axi_write(DATA1, record[63:32]);
    axi_write(DATA2, record[95:64]);
    axi_write(DATA3, record[127:96]);
    axi_write(COMMAND, {1'b1, 1'b0, table_select, 14'd0, index});
  endtask

  initial begin
    logic [31:0] value;
    logic [63:0] next_hop;
    logic [127:0] encapsulation;
    logic [38:0] session;
    int waited;

    // both resets low from power-up for the shortest allowed time, two aclk and four clk edges
    clock_cycles(4);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;

    // idle
    clock_cycles(IDLE_CYCLES);

    // a next hop, an encapsulation record and a session that uses them
    next_hop = '0;
    next_hop[63:62] = 2'd1;
    next_hop[44:37] = 8'd9;
    encapsulation = {48'h02_00_5E_10_20_30, 16'h0064, 16'h0000, 16'h0000, 16'h0000, 2'd1, 1'b0, 1'b0, 1'b0, 11'd0};
    session = {1'b1, 16'd21, RECORD, NEXT_HOP};
    axi_write(SRC_MAC_LO, 32'h0A0B0C0D);
    axi_write(SRC_MAC_HI, 32'h00000E0F);
    command(2'd1, 14'(NEXT_HOP), 128'(next_hop));
    command(2'd2, 14'(RECORD), encapsulation);
    command(2'd0, SESSION, 128'(session));
    axi_write(COMMAND, {1'b1, 1'b0, 2'd3, 28'd0});
    waited = 0;
    do begin
      axi_read(STATUS, value);
      if (++waited > 200) stop($sformatf("the fence never cleared, STATUS %h", value));
    end while (value[0] !== 1'b0 || value[3:1] !== 3'd0);
    axi_read(INFO, value);
    axi_read(12'h0FC, value);

    // lookups of that session, with the consumer stalling now and then
    fork
      begin
        for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
          req_valid = 1'b1;
          req_data = {18'(lookup), 16'($urandom), SESSION};
          waited = 0;
          do begin
            @(negedge clk);
            if (++waited > TIMEOUT) stop($sformatf("lookup %0d not taken", lookup));
          end while (req_ready !== 1'b1);
          clock_cycles(1);
          req_valid = 1'b0;
          clock_cycles(lookup % 3);
        end
      end
      begin
        for (int cycle = 0; cycle < 4 * IDLE_CYCLES; cycle++) begin
          clock_cycles(1);
          res_ready = (cycle % 7) != 3;
        end
      end
    join_any
    disable fork;
    res_ready = 1'b1;
    clock_cycles(IDLE_CYCLES);

    report();
  end

endmodule
