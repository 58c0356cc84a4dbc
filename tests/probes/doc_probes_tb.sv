`timescale 1ps / 100fs

// a few events are read inside the block, where no port shows the cycle at which they happen
module doc_probes_tb;

  localparam realtime CLK_HALF = 454.5;

  localparam logic [11:0] DATA0 = 12'h000;
  localparam logic [11:0] DATA1 = 12'h004;
  localparam logic [11:0] DATA2 = 12'h008;
  localparam logic [11:0] DATA3 = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] SRC_MAC_LO = 12'h018;
  localparam logic [11:0] SRC_MAC_HI = 12'h01C;
  localparam logic [11:0] INFO = 12'h020;

  localparam logic [1:0] TABLE_SESSION = 2'd0;
  localparam logic [1:0] TABLE_ADJACENCY = 2'd1;
  localparam logic [1:0] TABLE_ENCAP = 2'd2;
  localparam logic [1:0] TABLE_FENCE = 2'd3;

  localparam int TIMEOUT = 5000;

  // clocks: aclk rises at every second rising edge of clk, the odd-numbered ones

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #(CLK_HALF);
    clk = 1'b1;
    aclk = !aclk;
    #(CLK_HALF);
    clk = 1'b0;
  end

  // ports

  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [47:0]  req_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [319:0] res_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [11:0]  scan_out;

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

  // internal events that no port shows at its cycle: a command leaving the queue, STATUS bit 0 as a read
  // taken at this edge would return it, and a lookup's encapsulation read
  wire queue_pop = dut.u_update.u_command_queue.pop;
  wire fence_busy = dut.u_update.u_axi_slave.fence_busy;
  wire encap_read = dut.u_rewrite.lookup_encap_read;
  wire [2:0] slot_count = dut.slot_count;

  // the stages of a lookup alone, for the rows of the latency table: issue to the session table, push into
  // the lookup queue, load into a walker, its completion register, and the commit out of the collector
  wire stage_issue = dut.u_ingress.issue_valid;
  wire stage_push = dut.lq_push_valid;
  wire stage_load = dut.u_walk_cluster.pop;
  wire stage_complete = |dut.u_walk_cluster.complete;
  wire stage_commit = dut.u_collector.commit;

  // figures

  int failures = 0;

  function automatic void figure(string name, longint measured, longint stated, string unit = "");
    longint wanted = stated;
    void'($value$plusargs({"expect_", name, "=%d"}, wanted));
    if (measured == wanted) begin
      $display("FIGURE %s %0d %s(stated %0d)", name, measured, unit, wanted);
    end else begin
      $display("FAIL %s %0d %s(the documents state %0d)", name, measured, unit, wanted);
      failures++;
    end
  endfunction

  // a rate is met to within 0.5% of its target
  function automatic void rate(string name, int measured, int stated);
    int wanted = stated;
    void'($value$plusargs({"expect_", name, "=%d"}, wanted));
    if (measured >= 0.995 * wanted && measured <= wanted) begin
      $display("FIGURE %s %0d per 1000 cycles (stated %0d, within 0.5%%)", name, measured, wanted);
    end else begin
      $display("FAIL %s %0d per 1000 cycles (the documents state %0d, within 0.5%%)", name, measured, wanted);
      failures++;
    end
  endfunction

  // a bound: the measured figure may not exceed the stated one
  function automatic void bound(string name, int measured, int stated, string unit = "");
    int wanted = stated;
    void'($value$plusargs({"expect_", name, "=%d"}, wanted));
    if (measured <= wanted) begin
      $display("FIGURE %s %0d %s(stated at most %0d)", name, measured, unit, wanted);
    end else begin
      $display("FAIL %s %0d %s(the documents state at most %0d)", name, measured, unit, wanted);
      failures++;
    end
  endfunction

  // clk edges as aclk cycles, rounded away from zero
  function automatic int aclk_cycles(int edges);
    return edges <= 0 ? edges / 2 : (edges + 1) / 2;
  endfunction

  function automatic void broken(string what);
    $display("FAIL %s", what);
    failures++;
  endfunction

  // monitor: every rising edge of clk is numbered, and every event is recorded with the number of the edge
  // at which it happens (a register set there shows its value in the cycle after it)

  int edge_no = 0;
  int axi_high = 0;
  int axi_high_at [int];

  int req_count = 0;
  int req_edges [$];
  bit offer_open = 1'b0;
  int offer_edge = 0;
  int res_count = 0;
  int res_offer_edges [$];
  int res_take_edges [$];
  logic [319:0] res_values [$];

  int aw_count = 0;
  int w_count = 0;
  int fired = 0;
  int aw_edges [$];
  int w_edges [$];
  int fire_edges [$];
  int b_count = 0;
  int b_edges [$];
  int ar_count = 0;
  int ar_edges [$];
  int r_count = 0;
  int r_edges [$];
  logic [31:0] r_values [$];

  int pop_edges [$];
  int encap_read_edges [$];
  int fence_clear_edge = -1;
  int ready_rise_edge = -1;
  bit busy_before = 1'b0;
  int issue_edge = 0;
  int push_edge = 0;
  int load_edge = 0;
  int complete_edge = 0;
  int commit_edge = 0;
  bit complete_before = 1'b0;
  bit readies_before = 1'b0;

  always @(posedge clk) begin : monitor
    edge_no = edge_no + 1;

    // lookup port
    if (req_valid && req_ready === 1'b1) begin
      req_count++;
      req_edges.push_back(edge_no);
    end
    if (res_valid === 1'b1 && !offer_open) begin
      offer_open = 1'b1;
      offer_edge = edge_no - 1;
    end
    if (res_valid === 1'b1 && res_ready) begin
      res_count++;
      res_offer_edges.push_back(offer_edge);
      res_take_edges.push_back(edge_no);
      res_values.push_back(res_data);
      offer_open = 1'b0;
    end
    if (stage_issue === 1'b1) issue_edge = edge_no;
    if (stage_push === 1'b1) push_edge = edge_no;
    if (stage_load === 1'b1) load_edge = edge_no;
    if (stage_complete === 1'b1 && !complete_before) complete_edge = edge_no - 1;
    complete_before = stage_complete === 1'b1;
    if (stage_commit === 1'b1) commit_edge = edge_no;
    if (busy_before && fence_busy === 1'b0) fence_clear_edge = edge_no - 1;
    busy_before = fence_busy === 1'b1;
    if (encap_read === 1'b1) encap_read_edges.push_back(edge_no);

    // AXI4-Lite port, at the edges of aclk
    if (edge_no % 2 == 1) begin
      axi_high = s_axi_aresetn ? axi_high + 1 : 0;
      axi_high_at[edge_no] = axi_high;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_count++;
        aw_edges.push_back(edge_no);
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_count++;
        w_edges.push_back(edge_no);
      end
      while (aw_count > fired && w_count > fired) begin
        fired++;
        fire_edges.push_back(edge_no);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        b_count++;
        b_edges.push_back(edge_no);
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_count++;
        ar_edges.push_back(edge_no);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        r_count++;
        r_edges.push_back(edge_no);
        r_values.push_back(s_axi_rdata);
      end
      if (queue_pop === 1'b1) pop_edges.push_back(edge_no);
      // the register values seen here were set at the edge before
      if (!readies_before && {s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111) ready_rise_edge = edge_no - 2;
      readies_before = {s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111;
    end
  end

  // sequencing: inputs change at falling edges of clk

  task automatic clock_step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // to the falling edge just before a rising edge of aclk
  task automatic before_aclk();
    do @(negedge clk); while (edge_no % 2 != 0);
  endtask

  task automatic aclk_step(int count = 1);
    repeat (count) begin
      @(posedge aclk);
      @(negedge clk);
    end
  endtask

  // AXI4-Lite master, holding each valid until its beat is taken

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
    int aw_mark;
    int w_mark;
    int waited;

    before_aclk();
    aw_mark = aw_count;
    w_mark = w_count;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aclk_step();
      if (aw_count != aw_mark) s_axi_awvalid = 1'b0;
      if (w_count != w_mark) s_axi_wvalid = 1'b0;
      if (++waited > TIMEOUT) begin
        broken($sformatf("a write to %h was not taken", address));
        $finish;
      end
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int r_mark;
    int ar_mark;
    int waited;

    before_aclk();
    r_mark = r_count;
    ar_mark = ar_count;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (r_count == r_mark) begin
      aclk_step();
      if (ar_count != ar_mark) s_axi_arvalid = 1'b0;
      if (++waited > TIMEOUT) begin
        broken($sformatf("a read of %h was not answered", address));
        $finish;
      end
    end
    s_axi_arvalid = 1'b0;
    data = r_values[$];
  endtask

  task automatic command(logic [1:0] table_select, logic [13:0] index, logic [127:0] data = '0,
                         logic [31:0] extra = '0);
    int words;

    words = table_select == TABLE_ENCAP ? 4 : table_select == TABLE_FENCE ? 0 : 2;
    for (int word = 0; word < words; word++) axi_write(DATA0 + 12'(4 * word), data[32 * word +: 32]);
    axi_write(COMMAND, {1'b1, 1'b0, table_select, 14'd0, index} | extra);
  endtask

  task automatic wait_queue_empty();
    int waited = 0;
    while (dut.u_update.u_command_queue.valid !== '0) begin
      aclk_step();
      if (++waited > TIMEOUT) begin
        broken("the command queue did not drain");
        $finish;
      end
    end
  endtask

  // records

  function automatic logic [127:0] session(logic [10:0] encap, logic [10:0] next_hop, logic [15:0] queue = 16'h0);
    return 128'({1'b1, queue, encap, next_hop});
  endfunction

  function automatic logic [127:0] next_hop(logic [7:0] egress);
    return 128'({2'd1, 1'b0, 1'b0, 3'd0, 12'd0, egress, 37'd0});
  endfunction

  function automatic logic [127:0] group(int count, logic [10:0] base);
    return 128'({2'd2, 6'(count), 45'd0, base});
  endfunction

  function automatic logic [127:0] encap_record(logic [47:0] destination);
    return {destination, 16'h0, 16'h0, 16'h0, 16'h0, 2'd0, 1'b0, 1'b0, 1'b0, 11'd0};
  endfunction

  // lookups

  task automatic lookup(logic [13:0] index, logic [15:0] hash = 16'h0, logic [17:0] tag = 18'h0);
    int mark;
    int waited;

    @(negedge clk);
    mark = req_count;
    req_data = {tag, hash, index};
    req_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > TIMEOUT) begin
        broken($sformatf("a lookup of session %0d was not taken", index));
        $finish;
      end
    end while (req_count == mark);
    req_valid = 1'b0;
  endtask

  // lookups that rst_n discarded
  int lost = 0;

  task automatic wait_results(int count);
    int waited = 0;
    while (res_count + lost < count) begin
      clock_step();
      if (++waited > TIMEOUT) begin
        broken($sformatf("%0d results never came", count - res_count));
        $finish;
      end
    end
  endtask

  // a stream offers a request in every cycle: a session from a list, with a hash from a fixed sequence or a
  // constant one

  bit stream_on = 1'b0;
  logic [13:0] stream_sessions [$];
  bit stream_random_hash = 1'b1;
  logic [15:0] stream_hash = '0;
  logic [31:0] random_state = 32'h1234_5678;
  int stream_mark = 0;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(negedge clk) begin : stream_driver
    logic [31:0] pick;
    if (stream_on) begin
      if (!req_valid || req_count != stream_mark) begin
        pick = random_next();
        req_data = {18'h0, stream_random_hash ? pick[31:16] : stream_hash,
                    stream_sessions[pick[15:0] % stream_sessions.size()]};
        req_valid = 1'b1;
        stream_mark = req_count;
      end
    end
  end

  // results taken in 1000 cycles, after 300 to settle
  task automatic stream_rate(output int count);
    int first;

    res_ready = 1'b1;
    stream_mark = req_count;
    stream_on = 1'b1;
    clock_step(300);
    first = res_count;
    clock_step(1000);
    count = res_count - first;
    stream_on = 1'b0;
    while (req_valid && req_count == stream_mark) clock_step();
    req_valid = 1'b0;
    wait_results(req_count);
  endtask

  // resets

  // from the falling edge the caller is at
  task automatic clock_reset(int low_edges = 4);
    rst_n = 1'b0;
    clock_step(low_edges);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int low_edges = 2);
    before_aclk();
    s_axi_aresetn = 1'b0;
    aclk_step(low_edges);
    s_axi_aresetn = 1'b1;
  endtask

  // table layout

  localparam logic [13:0] S_ONE = 14'd1;
  localparam logic [13:0] S_TWO = 14'd2;
  localparam logic [13:0] S_THREE = 14'd3;
  localparam logic [13:0] S_FOUR = 14'd4;
  localparam logic [13:0] S_SPARE = 14'd5;
  localparam logic [10:0] NH_A = 11'd5;
  localparam logic [10:0] NH_B = 11'd6;
  localparam logic [47:0] SOURCE_MAC = 48'hA1B2_C3D4_E5F6;

  int next_block = 64;

  // a free block of four adjacency entries, one in each bank
  function automatic logic [10:0] block();
    next_block += 4;
    return 11'(next_block - 4);
  endfunction

  // a tree of groups of four consecutive members, `depth` levels deep, whose leaves are next hops
  task automatic tree(int depth, output logic [127:0] root);
    logic [10:0] base;
    logic [127:0] member;

    base = block();
    for (int offset = 0; offset < 4; offset++) begin
      if (depth == 1) member = next_hop(8'(base + offset));
      else tree(depth - 1, member);
      command(TABLE_ADJACENCY, 14'(base + offset), member);
    end
    root = group(4, base);
  endtask

  task automatic tables();
    axi_write(SRC_MAC_LO, SOURCE_MAC[31:0]);
    axi_write(SRC_MAC_HI, 32'(SOURCE_MAC[47:32]));
    command(TABLE_ENCAP, 14'd0, encap_record(48'h0200_5E00_0001));
    command(TABLE_ENCAP, 14'd1, encap_record(48'h0200_5E00_0002));
    // chains of one to four levels, each level in the next bank
    command(TABLE_ADJACENCY, 14'(NH_A), next_hop(8'h42));
    command(TABLE_ADJACENCY, 14'd20, group(1, NH_A));
    command(TABLE_ADJACENCY, 14'd35, group(1, 11'd20));
    command(TABLE_ADJACENCY, 14'd50, group(1, 11'd35));
    command(TABLE_SESSION, S_ONE, session(11'd0, NH_A));
    command(TABLE_SESSION, S_TWO, session(11'd1, 11'd20));
    command(TABLE_SESSION, S_THREE, session(11'd0, 11'd35));
    command(TABLE_SESSION, S_FOUR, session(11'd1, 11'd50));
    command(TABLE_ADJACENCY, 14'(NH_B), next_hop(8'h66));
    wait_queue_empty();
  endtask

  // figures, one task for each rule

  function automatic int levels_of(logic [319:0] value);
    return int'(value[298:296]);
  endfunction

  int walkers = 0;

  // each lookup alone, timed from the edge that takes its request; the stages of the two-level one
  task automatic probe_latency();
    int offer [5];
    int take [5];
    int stages [6];
    int hold;
    logic [13:0] sessions [5] = '{0, S_ONE, S_TWO, S_THREE, S_FOUR};

    for (int levels = 1; levels <= 4; levels++) begin
      clock_step(40);
      lookup(sessions[levels], 16'h1234);
      wait_results(req_count);
      offer[levels] = res_offer_edges[$] - req_edges[$];
      take[levels] = res_take_edges[$] - req_edges[$];
      if (levels_of(res_values[$]) != levels || res_values[$][300:299] != 2'd0)
        broken($sformatf("the lookup of %0d levels read %0d, status %0d", levels, levels_of(res_values[$]),
                         res_values[$][300:299]));
      $display("lookup of %0d levels alone: taken at edge %0d, result first offered after edge %0d, taken at edge %0d",
               levels, req_edges[$], res_offer_edges[$], res_take_edges[$]);
      if (levels == 2) begin
        $display("  issue %0d, lookup queue %0d, walker %0d, completion register %0d, commit %0d",
                 issue_edge, push_edge, load_edge, complete_edge, commit_edge);
        stages = '{issue_edge - req_edges[$], push_edge - issue_edge, load_edge - push_edge,
                   complete_edge - load_edge, commit_edge - complete_edge, res_offer_edges[$] - commit_edge};
        hold = commit_edge - issue_edge;
      end
    end
    figure("latency_one_level", offer[1], 21, "cycles from the edge that takes the request to the first offer ");
    figure("latency_two_level", offer[2], 26, "cycles from the edge that takes the request to the first offer ");
    figure("latency_level_step_3", offer[3] - offer[2], 5, "cycles for the third level ");
    figure("latency_level_step_4", offer[4] - offer[3], 5, "cycles for the fourth level ");
    figure("latency_one_level_taken", take[1], 22, "cycles to the edge that can take the result ");
    figure("latency_two_level_taken", take[2], 27, "cycles to the edge that can take the result ");
    figure("stage_ingress", stages[0], 1, "cycles ");
    figure("stage_session_read", stages[1], 4, "cycles ");
    figure("stage_queue_distributor", stages[2], 1, "cycles ");
    figure("stage_walker_two_levels", stages[3], 10, "cycles ");
    figure("stage_completion_to_commit", stages[4], 5, "cycles ");
    figure("stage_rewrite", stages[5], 5, "cycles ");
    figure("collector_hold_two_level", hold, 20, "cycles from issue to commit ");
  endtask

  task automatic probe_source_mac();
    logic [47:0] bytes;
    lookup(S_ONE);
    wait_results(req_count);
    // prefix bytes 6 to 11, byte i at res_data[255-8i -: 8]
    bytes = res_values[$][255 - 48 -: 48];
    $display("source MAC registers %h, prefix bytes 6 to 11 %h", SOURCE_MAC, bytes);
    figure("src_mac_first_byte_is_bits_47_40", bytes[47:40] == SOURCE_MAC[47:40] && bytes == SOURCE_MAC, 1);
  endtask

  // every read-write register keeps the bytes whose strobe is clear
  task automatic probe_strobes();
    logic [11:0] registers [6] = '{DATA0, DATA1, DATA2, DATA3, SRC_MAC_LO, SRC_MAC_HI};
    string names [6] = '{"DATA0", "DATA1", "DATA2", "DATA3", "SRC_MAC_LO", "SRC_MAC_HI"};
    logic [3:0] patterns [2] = '{4'b0101, 4'b1010};
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] wanted;
    logic [31:0] width;
    int kept;

    for (int r = 0; r < 6; r++) begin
      kept = 1;
      width = registers[r] == SRC_MAC_HI ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      foreach (patterns[p]) begin
        axi_write(registers[r], 32'hFFFF_FFFF);
        axi_write(registers[r], 32'h1234_5678, patterns[p]);
        axi_read(registers[r], value);
        mask = {{8{patterns[p][3]}}, {8{patterns[p][2]}}, {8{patterns[p][1]}}, {8{patterns[p][0]}}};
        wanted = ((32'h1234_5678 & mask) | (32'hFFFF_FFFF & ~mask)) & width;
        if (value !== wanted) begin
          $display("%s after a write of 12345678 with strobes %b over FFFFFFFF reads %h, expected %h",
                   names[r], patterns[p], value, wanted);
          kept = 0;
        end
      end
      figure({"strobes_apply_", names[r]}, kept, 1);
    end
    axi_write(SRC_MAC_LO, SOURCE_MAC[31:0]);
    axi_write(SRC_MAC_HI, 32'(SOURCE_MAC[47:32]));
  endtask

  // COMMAND bits 30 and 27:14 set: the command is the one its other bits give
  task automatic probe_command_bits();
    logic [31:0] extra;
    bit right;

    extra = 32'h4FFF_C000;
    command(TABLE_SESSION, S_SPARE, session(11'd1, NH_B, 16'hBEEF), extra);
    wait_queue_empty();
    lookup(S_SPARE);
    wait_results(req_count);
    right = res_values[$][300:299] == 2'd0 && res_values[$][319:312] == 8'h66 && res_values[$][289:274] == 16'hBEEF;
    $display("session %0d written with COMMAND bits 30 and 27:14 set: status %0d, egress %h, queue %h", S_SPARE,
             res_values[$][300:299], res_values[$][319:312], res_values[$][289:274]);
    figure("command_other_bits_ignored", right, 1);
  endtask

  // write responses and read data: their first offer, in aclk cycles after the edge that performs the write
  // (both beats held) or takes the read address
  task automatic probe_responses();
    logic [31:0] value;
    int b_mark;
    int worst_b;
    int worst_r;
    int cycles;

    worst_b = 0;
    worst_r = 0;
    // together, address first, data first
    for (int shape = 0; shape < 3; shape++) begin
      b_mark = b_count;
      before_aclk();
      s_axi_awaddr = DATA2;
      s_axi_wdata = 32'(shape);
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = shape != 2;
      s_axi_wvalid = shape != 1;
      // a lone beat is held, and its partner comes two aclk cycles after it was taken
      for (int beat = shape == 0; beat < 2; beat++) begin
        if (beat == 1 && shape != 0) begin
          aclk_step(2);
          s_axi_awvalid = shape == 2;
          s_axi_wvalid = shape == 1;
        end
        while (s_axi_awvalid || s_axi_wvalid) begin
          aclk_step();
          if (aw_edges.size() != 0 && aw_edges[$] == edge_no) s_axi_awvalid = 1'b0;
          if (w_edges.size() != 0 && w_edges[$] == edge_no) s_axi_wvalid = 1'b0;
        end
      end
      while (b_count == b_mark) aclk_step();
      cycles = (b_edges[$] - fire_edges[$]) / 2;
      $display("write %0d: address at edge %0d, data at edge %0d, performed at %0d, response taken at %0d",
               shape, aw_edges[$], w_edges[$], fire_edges[$], b_edges[$]);
      if (cycles > worst_b) worst_b = cycles;
    end
    // two responses held back: the younger follows in the cycle after the older is taken
    s_axi_bready = 1'b0;
    b_mark = b_count;
    axi_write(DATA2, 32'h5);
    axi_write(DATA3, 32'h6);
    aclk_step(3);
    s_axi_bready = 1'b1;
    while (b_count < b_mark + 2) aclk_step();
    $display("two writes performed at edges %0d and %0d, responses taken at %0d and %0d",
             fire_edges[fire_edges.size() - 2], fire_edges[$], b_edges[b_edges.size() - 2], b_edges[$]);
    figure("write_response_behind_older_aclk_cycles", (b_edges[$] - b_edges[b_edges.size() - 2]) / 2, 1,
           "aclk cycles from taking the older response to taking the younger ");
    for (int read = 0; read < 2; read++) begin
      axi_read(read == 0 ? DATA2 : STATUS, value);
      cycles = (r_edges[$] - ar_edges[$]) / 2;
      if (cycles > worst_r) worst_r = cycles;
    end
    figure("write_response_aclk_cycles", worst_b, 1, "aclk cycles from the write to the edge that takes its response ");
    figure("read_data_aclk_cycles", worst_r, 1, "aclk cycles from the address to the edge that takes the data ");
  endtask

  // a command of each kind reaches the head of an empty queue at each of the eight phases of the slot period
  // (the four aclk phases, with the slot counter started at an even and at an odd clk edge), and then
  // commands back to back; each is timed from the edge at which it reaches the head to the edge that
  // removes it
  int removal_worst [4];

  task automatic removal(logic [1:0] table_select, int head_edge);
    int cycles;
    wait_queue_empty();
    cycles = (pop_edges[$] - head_edge) / 2;
    if ($test$plusargs("verbose"))
      $display("command %0d at the head from edge %0d, removed at edge %0d", table_select, head_edge, pop_edges[$]);
    if (cycles > removal_worst[table_select]) removal_worst[table_select] = cycles;
  endtask

  task automatic probe_command_removal();
    logic [13:0] index;
    int head_edge;
    int aw_mark;
    int w_mark;
    int waited;
    int worst;

    foreach (removal_worst[k]) removal_worst[k] = 0;
    for (int parity = 0; parity < 2; parity++) begin
      before_aclk();
      clock_reset(4 + parity);
      clock_step(20);
      for (int kind = 0; kind < 4; kind++) begin
        index = kind == 0 ? S_SPARE : 14'(NH_B);
        command(2'(kind), index, kind == 0 ? session(11'd1, NH_B, 16'hBEEF) : kind == 1 ? next_hop(8'h66) :
                                 encap_record(48'h0200_5E00_0002));
        removal(2'(kind), fire_edges[$]);
        // the command write taken with the slot counter at each value the parity allows
        for (int target = 0; target < 8; target++) begin
          waited = 0;
          do before_aclk(); while (slot_count !== 3'(target) && ++waited < 8);
          if (slot_count !== 3'(target)) continue;
          aw_mark = aw_count;
          w_mark = w_count;
          s_axi_awaddr = COMMAND;
          s_axi_wdata = {1'b1, 1'b0, 2'(kind), 14'd0, index};
          s_axi_wstrb = 4'hF;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          aclk_step();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          if (aw_count == aw_mark || w_count == w_mark) broken("a command write with the queue empty was not taken at once");
          removal(2'(kind), fire_edges[$]);
        end
        // four back to back, each reaching the head when the one before it leaves
        for (int count = 0; count < 4; count++) axi_write(COMMAND, {1'b1, 1'b0, 2'(kind), 14'd0, index});
        wait_queue_empty();
        for (int count = 1; count < 4; count++) begin
          head_edge = pop_edges[pop_edges.size() - 5 + count];
          if ($test$plusargs("verbose"))
            $display("command %0d at the head from edge %0d, removed at edge %0d (back to back)", kind, head_edge,
                     pop_edges[pop_edges.size() - 4 + count]);
          if (pop_edges[pop_edges.size() - 4 + count] - head_edge > 2 * removal_worst[kind])
            removal_worst[kind] = (pop_edges[pop_edges.size() - 4 + count] - head_edge) / 2;
        end
      end
    end
    $display("a command leaves the queue at most this many aclk cycles after reaching its head: session %0d, adjacency %0d, encapsulation %0d, fence %0d",
             removal_worst[0], removal_worst[1], removal_worst[2], removal_worst[3]);
    worst = removal_worst[0];
    if (removal_worst[1] > worst) worst = removal_worst[1];
    if (removal_worst[3] > worst) worst = removal_worst[3];
    bound("command_removal_aclk_cycles", worst, 7, "aclk cycles from reaching the head ");
    bound("encap_removal_aclk_cycles", removal_worst[2], 14, "aclk cycles from reaching the head ");
  endtask

  // the readies rise at the edge that releases the aclk domain; a reset high at a single edge releases the
  // domain for one cycle
  task automatic probe_readies();
    int high_edge;
    ready_rise_edge = -1;
    axi_reset(2);
    high_edge = edge_no + 2;
    aclk_step(6);
    $display("s_axi_aresetn sampled high from edge %0d, readies set at edge %0d", high_edge, ready_rise_edge);
    figure("readies_rise_at_high_sample", ready_rise_edge > 0 ? axi_high_at[ready_rise_edge] : -1, 2,
           "(the nth edge at which s_axi_aresetn is sampled high) ");
    // high for two cycles between two low periods: released at the second high edge as ever
    before_aclk();
    s_axi_aresetn = 1'b0;
    aclk_step(3);
    ready_rise_edge = -1;
    s_axi_aresetn = 1'b1;
    aclk_step(2);
    s_axi_aresetn = 1'b0;
    aclk_step(4);
    figure("readies_rise_two_cycles_high", ready_rise_edge > 0 ? axi_high_at[ready_rise_edge] : -1, 2,
           "(high for two aclk cycles between low periods) ");
    // a pulse high at one edge between two low periods
    before_aclk();
    s_axi_aresetn = 1'b0;
    aclk_step(3);
    ready_rise_edge = -1;
    s_axi_aresetn = 1'b1;
    aclk_step(1);
    s_axi_aresetn = 1'b0;
    aclk_step(4);
    $display("INFO s_axi_aresetn high at one edge between low periods: readies set at edge %0d, where the port is sampled %s",
             ready_rise_edge, ready_rise_edge > 0 && axi_high_at[ready_rise_edge] == 0 ? "low" : "high");
    s_axi_aresetn = 1'b1;
    aclk_step(4);
  endtask

  // results held back, lookups taken, then a fence that the engine reaches
  task automatic held_fence(string name, int lookups, output int last_result);
    logic [31:0] value;
    res_ready = 1'b0;
    for (int index = 0; index < lookups; index++) lookup(S_ONE, 16'(index));
    last_result = req_count;
    clock_step(40);
    command(TABLE_FENCE, 14'd0);
    wait_queue_empty();
    axi_read(STATUS, value);
    figure(name, value, 1, "(STATUS with the fence reached and results held) ");
  endtask

  // STATUS bit 0 after s_axi_aresetn, with the fence's older lookups held back
  task automatic probe_status_after_aresetn();
    logic [31:0] value;
    int last;
    int ready_edge;

    held_fence("status_fence_before_aresetn", 20, last);
    axi_reset(2);
    aclk_step(2);
    axi_read(STATUS, value);
    figure("status_after_aresetn", value, 1, "(STATUS read after s_axi_aresetn) ");
    aclk_step(20);
    axi_read(STATUS, value);
    figure("status_after_aresetn_later", value, 1, "(STATUS 20 aclk cycles later, results still held) ");
    fence_clear_edge = -1;
    @(negedge clk);
    res_ready = 1'b1;
    ready_edge = edge_no + 1;
    wait_results(last);
    aclk_step(12);
    $display("res_ready high from edge %0d: last older encapsulation read at edge %0d, last older result offered after edge %0d, STATUS bit 0 clear from edge %0d",
             ready_edge, encap_read_edges[encap_read_edges.size() - 1], res_offer_edges[last - 1], fence_clear_edge);
    $display("INFO STATUS bit 0 cleared at the %0dth edge after the first at which res_ready is sampled high",
             fence_clear_edge - ready_edge);
    figure("fence_clear_after_last_encap_read", fence_clear_edge > encap_read_edges[encap_read_edges.size() - 1], 1);
    bound("fence_clear_after_aresetn", aclk_cycles(fence_clear_edge - res_offer_edges[last - 1]), 8,
          "aclk cycles after the first offer of the last older result ");
    axi_read(STATUS, value);
    figure("status_after_fence", value, 0);
  endtask

  // a fence whose older lookups rst_n discards: reached before the reset, and still queued at it
  task automatic probe_fence_rst_n();
    logic [31:0] value;
    int last;
    int release_edge;

    held_fence("status_fence_before_rst_n", 20, last);
    fence_clear_edge = -1;
    @(negedge clk);
    clock_reset(4);
    release_edge = edge_no + 2;
    lost = req_count - res_count;
    aclk_step(12);
    res_ready = 1'b1;
    $display("INFO fence reached before rst_n: STATUS bit 0 clear from edge %0d, the domain released at edge %0d",
             fence_clear_edge, release_edge);
    if (fence_clear_edge < 0) broken("the fence reached before rst_n never cleared");
    bound("fence_rst_n_reached", aclk_cycles(fence_clear_edge - release_edge), 8, "aclk cycles after the release of rst_n ");
    axi_read(STATUS, value);
    figure("status_after_rst_n_reached", value, 0);

    // the fence is written while lookups are held and rst_n falls before the engine reaches it
    res_ready = 1'b0;
    for (int index = 0; index < 20; index++) lookup(S_ONE, 16'(index));
    clock_step(40);
    fence_clear_edge = -1;
    fork
      command(TABLE_FENCE, 14'd0);
      begin
        while (!(dut.u_update.u_command_queue.fence_queued === 1'b1)) @(negedge clk);
        rst_n = 1'b0;
        clock_step(4);
        rst_n = 1'b1;
        release_edge = edge_no + 2;
      end
    join
    lost = req_count - res_count;
    aclk_step(16);
    res_ready = 1'b1;
    $display("INFO fence queued at rst_n: STATUS bit 0 clear from edge %0d, the domain released at edge %0d",
             fence_clear_edge, release_edge);
    if (fence_clear_edge < 0) broken("the fence queued at rst_n never cleared");
    bound("fence_rst_n_queued", aclk_cycles(fence_clear_edge - release_edge), 8, "aclk cycles after the release of rst_n ");
    axi_read(STATUS, value);
    figure("status_after_rst_n_queued", value, 0);
    clock_step(100);
  endtask

  // rates of three- and four-level chains and of two-level lookups over tables laid out as advised
  task automatic probe_rates();
    logic [127:0] root;
    logic [10:0] roots [4];
    logic [13:0] index;
    int count;

    // chains whose levels lie in banks 0, 1, 2 and 3 (groups of one member): no two reads meet at a bank
    stream_sessions = '{S_THREE};
    stream_rate(count);
    rate("three_level_apart_per_kcycle", count, 1000 * walkers / 15 > 1000 ? 1000 : 1000 * walkers / 15);
    stream_sessions = '{S_FOUR};
    stream_rate(count);
    rate("four_level_apart_per_kcycle", count, 1000 * walkers / 20);

    // groups of four consecutive members at every level, members picked by random hashes
    for (int depth = 3; depth <= 4; depth++) begin
      stream_sessions.delete();
      for (int r = 0; r < 4; r++) begin
        tree(depth - 1, root);
        roots[r] = 11'(block() + r);
        command(TABLE_ADJACENCY, 14'(roots[r]), root);
        for (int s = 0; s < 4; s++) begin
          index = 14'(100 * depth + 4 * r + s);
          command(TABLE_SESSION, index, session(11'(s % 2), roots[r]));
          stream_sessions.push_back(index);
        end
      end
      wait_queue_empty();
      stream_rate(count);
      $display("INFO %0d-level lookups over groups of four consecutive members, random hashes: %0d per 1000 cycles",
               depth, count);
    end

    // two levels: groups in the four banks, members at consecutive indices, next hops over the four banks
    stream_sessions.delete();
    for (int g = 0; g < 4; g++) begin
      logic [10:0] base;
      base = block();
      void'(block());
      void'(block());
      for (int m = 0; m < 3 + g; m++) command(TABLE_ADJACENCY, 14'(base + m + g), next_hop(8'(m)));
      roots[g] = 11'(block() + g);
      command(TABLE_ADJACENCY, 14'(roots[g]), group(3 + g, base + 11'(g)));
      for (int s = 0; s < 8; s++) begin
        index = 14'(600 + 8 * g + s);
        command(TABLE_SESSION, index, session(11'(s % 2), roots[g]));
        stream_sessions.push_back(index);
      end
    end
    wait_queue_empty();
    stream_random_hash = 1'b1;
    stream_rate(count);
    rate("two_level_spread_per_kcycle", count, 1000 * (walkers < 12 ? walkers : 12) / 12);
    stream_random_hash = 1'b0;
    for (int k = 0; k < 3; k++) begin
      stream_hash = k == 0 ? 16'h0000 : k == 1 ? 16'hFFFF : 16'h5555;
      stream_rate(count);
      $display("INFO two-level lookups over the same tables, every hash %h: %0d per 1000 cycles", stream_hash, count);
    end
    stream_random_hash = 1'b1;
  endtask

  initial begin : sequencer
    logic [31:0] value;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    aclk_step(4);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    aclk_step(4);
    axi_read(INFO, value);
    walkers = int'(value[7:0]);
    $display("INFO walkers %0d", walkers);
    tables();

    probe_latency();
    probe_source_mac();
    probe_strobes();
    probe_command_bits();
    probe_responses();
    probe_command_removal();
    probe_readies();
    probe_status_after_aresetn();
    probe_fence_rst_n();
    probe_rates();

    if (failures == 0) begin
      $display("DOC PROBES PASS");
    end else begin
      $error("%0d figures differ from the documents", failures);
      $display("DOC PROBES FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #(2.0 * CLK_HALF * 200000);
    broken("the probes did not finish");
    $display("DOC PROBES FAIL");
    $finish;
  end

endmodule
