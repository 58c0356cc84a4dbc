`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int PULSE = 8;
  localparam int MARGIN = 24;

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  logic         req_ready, res_valid;
  logic [319:0] res_data;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [31:0]  s_axi_rdata;

  // shift clocks, both at 100 MHz and in phase
  always #5 clk = ~clk;
  always #5 aclk = ~aclk;

  resolver dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_data      (48'd0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .aclk          (aclk),
    .s_axi_aresetn (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int second_start;
  int cycles;

  // a one walks through zeros, then a zero through ones
  function automatic logic pattern(int cycle);
    if (cycle < second_start) begin
      return cycle == PULSE;
    end
    return cycle != second_start + PULSE;
  endfunction

  // where a lone bit left a chain in the first half, or -1
  function automatic int arrival(logic seen []);
    for (int cycle = 1; cycle + 1 < second_start; cycle++) begin
      if (!$isunknown({seen[cycle - 1], seen[cycle], seen[cycle + 1]})
          && seen[cycle] != seen[cycle - 1] && seen[cycle] != seen[cycle + 1]) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  initial begin
    string table_file;
    int file, index, flops, polarity, count;
    logic seen [CHAINS][];
    int errors;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", table_file);
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, polarity) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        $fatal(1, "bad line in %s: %0d %0d %0d", table_file, index, flops, polarity);
      end
      length[index] = flops;
      invert[index] = polarity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", table_file, count, CHAINS);
    end

    errors = 0;
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    second_start = longest + MARGIN;
    cycles = 2 * (longest + MARGIN);
    foreach (seen[chain]) begin
      seen[chain] = new[cycles];
    end

    // drive between rising edges, and read each output just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (seen[chain]) begin
        seen[chain][cycle] = scan_out[chain];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
    end

    // a bit driven after read n is read again at read n + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong, first;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (pattern(cycle - length[chain]) ^ invert[chain])) begin
          wrong++;
          first = first < 0 ? cycle : first;
        end
      end
      if (wrong) begin
        int measured;
        measured = arrival(seen[chain]);
        $display("chain %0d: %0d of %0d bits wrong, the first at cycle %0d (%b, expected %b)",
                 chain, wrong, cycles - length[chain], first, seen[chain][first],
                 pattern(first - length[chain]) ^ invert[chain]);
        if (measured < 0) begin
          $display("chain %0d: the walking one never came out", chain);
        end else begin
          $display("chain %0d: the walking one came out after %0d cycles %s, expected %0d %s", chain,
                   measured - PULSE, seen[chain][measured] ? "true" : "inverted",
                   length[chain], invert[chain] ? "inverted" : "true");
        end
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %s, both patterns through", chain, length[chain],
                 invert[chain] ? "inverted" : "true");
      end
    end

    if (errors) begin
      $error("%0d of %0d chains failed to shift", errors, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
