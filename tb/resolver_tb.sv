`timescale 1ns/1ps

module resolver_tb;

  localparam logic [11:0] DATA0 = 12'h000;
  localparam logic [11:0] DATA1 = 12'h004;
  localparam logic [11:0] DATA2 = 12'h008;
  localparam logic [11:0] DATA3 = 12'h00C;
  localparam logic [11:0] COMMAND = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] SRC_MAC_LO = 12'h018;
  localparam logic [11:0] SRC_MAC_HI = 12'h01C;
  localparam logic [11:0] INFO = 12'h020;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [3:0] OP_FENCE = 4'd3;
  localparam logic [3:0] OP_WRITE = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;
  localparam logic [3:0] OP_WRITE_READ = 4'd6;
  localparam logic [3:0] OP_DRAIN = 4'd7;

  localparam int RESET_CLOCK = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  // clocks

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  real period_ns = 0.909;
  int cycle = 0;
  int aclk_edges = 0;

  initial begin : clocks
    real low_ns;
    real high_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    high_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - low_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = !aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports

  logic req_valid = 1'b0;
  logic req_ready;
  logic [47:0] req_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [319:0] res_data;

  logic aw_offer = 1'b0;
  logic w_offer = 1'b0;
  logic ar_offer = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b1;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // the master keeps its valids low while s_axi_aresetn is low
  wire s_axi_awvalid = aw_offer && s_axi_aresetn;
  wire s_axi_wvalid = w_offer && s_axi_aresetn;
  wire s_axi_arvalid = ar_offer && s_axi_aresetn;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // errors and the watchdog

  int errors = 0;
  int cycle_limit = 100000;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 50) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle >= cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, %s did not finish", cycle, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // case data

  string case_name;
  logic [319:0] result_memory [0:2047];
  logic [87:0] stream_memory [0:16383];
  logic [147:0] program_memory [0:511];
  logic [147:0] update_memory [0:511];

  function automatic string case_file(string name);
    return {"tests/cases/", case_name, "_", name, ".hex"};
  endfunction

  // lookup port

  typedef struct packed {
    logic [17:0] tag;
    logic [15:0] expected;
    logic [15:0] other;
    logic [7:0]  kind;
    logic        other_allowed;
    logic [47:0] request;
  } lookup_t;

  lookup_t pending [$];
  lookup_t offer;
  bit traffic_on = 1'b0;
  int gap_percent = 0;
  int ready_percent = 100;
  logic [15:0] alternate_open = '1;
  int stream_length = 0;
  int stream_position = 0;
  int stream_passes = 0;
  logic [17:0] sequence_number = '0;
  int requests_taken = 0;
  int results_checked = 0;
  int watched_results = -1;
  int watched_edge = 0;
  int alternates_seen = 0;
  int discarded = 0;
  int stalled_cycles = 0;
  int stalls = 0;
  int taken_edges [$];
  int latencies [$];
  int result_edges [$];
  int window_start = 0;
  int window_end = 0;
  int window_results = 0;
  bit next_hop_seen [0:2047];

  int clock_low_run = 0;
  int clock_high_run = 0;
  bit clock_armed = 1'b0;
  bit results_quiet = 1'b0;
  bit handshake_before = 1'b0;
  int clock_resets = 0;
  int resets_on_offer = 0;

  // a stream entry of this class offers nothing for one cycle
  localparam logic [7:0] IDLE = 8'hFF;

  function automatic void step_stream();
    stream_position = (stream_position + 1) % stream_length;
    if (stream_position == 0) stream_passes++;
  endfunction

  // an odd multiplier spreads the sequence over every tag bit and keeps tags unique
  function automatic logic [17:0] tag_of(logic [17:0] number);
    return number * 18'd9209 + 18'h15A5A;
  endfunction

  function automatic void show(string label, logic [319:0] value);
    $display("  %s status %0d levels %0d next hop %h egress %h length %0d queue %h tag %h prefix %h", label,
             value[300:299], value[298:296], value[311:301], value[319:312], value[295:290], value[289:274],
             value[273:256], value[255:0]);
  endfunction

  function automatic void report_mismatch(lookup_t entry, logic [319:0] expected, logic [319:0] other,
                                          logic [319:0] got);
    fail($sformatf("result for tag %h (session %h, hash %h) differs from the model",
                   entry.tag, entry.request[13:0], entry.request[29:14]));
    if (errors <= 20) begin
      show("expected", expected);
      if (entry.other_allowed) show("or      ", other);
      show("got     ", got);
    end
  endfunction

  function automatic void check_result(logic [319:0] got);
    lookup_t entry;
    logic [319:0] expected;
    logic [319:0] other;

    if (pending.size() == 0) begin
      fail($sformatf("a result came with no lookup outstanding: %h", got));
      return;
    end
    entry = pending.pop_front();
    expected = result_memory[1 + int'(entry.expected)];
    expected[273:256] = entry.tag;
    other = result_memory[1 + int'(entry.other)];
    other[273:256] = entry.tag;
    if (got === expected || (entry.other_allowed && got === other)) begin
      results_checked++;
      if (got !== expected) alternates_seen++;
      if (got[300:299] == 2'd0) next_hop_seen[got[311:301]] = 1'b1;
    end else begin
      report_mismatch(entry, expected, other, got);
    end
  endfunction

  always @(posedge clk) begin : lookup_port
    int edge_number;
    int low_now;
    int high_now;
    bit taken;
    lookup_t accepted;
    lookup_t upcoming;
    logic [87:0] entry;

    edge_number = cycle + 1;
    low_now = rst_n === 1'b0 ? clock_low_run + 1 : 0;
    high_now = rst_n === 1'b1 ? clock_high_run + 1 : 0;

    // port rules
    if (clock_armed) begin
      if ($isunknown({req_ready, res_valid}))
        fail("req_ready or res_valid is unknown");
      if (low_now > 0 && req_ready !== 1'b0)
        fail("req_ready is high while rst_n is low");
      else if (high_now <= 2 && req_ready !== 1'b0)
        fail("req_ready rose before the second cycle after rst_n was released");
      if (results_quiet && res_valid !== 1'b0)
        fail("res_valid is high after the reset acted and before a new lookup was taken");
    end

    // result
    if (clock_armed && res_valid === 1'b1 && res_ready) begin
      check_result(res_data);
      if (taken_edges.size() != 0) begin
        latencies.push_back(edge_number - taken_edges.pop_front());
        result_edges.push_back(edge_number);
      end
      if (results_checked == watched_results) watched_edge = edge_number;
      if (edge_number >= window_start && edge_number < window_end) window_results++;
    end

    // request
    taken = req_valid && req_ready === 1'b1;
    if (taken) begin
      accepted = offer;
      accepted.other_allowed = offer.kind != 8'd0 && alternate_open[offer.kind[3:0]];
      pending.push_back(accepted);
      taken_edges.push_back(edge_number);
      requests_taken++;
      results_quiet = 1'b0;
      sequence_number = sequence_number + 1'b1;
      step_stream();
    end
    stalled_cycles = req_valid && !taken ? stalled_cycles + 1 : 0;
    if (req_valid && !taken) stalls++;

    // the reset acts at its second low sample, and lookups taken before it are discarded
    if (low_now == 1 && handshake_before) resets_on_offer++;
    handshake_before = taken;
    if (low_now == 2) begin
      discarded += pending.size();
      pending.delete();
      taken_edges.delete();
      results_quiet = 1'b1;
      clock_armed = 1'b1;
      clock_resets++;
    end
    clock_low_run = low_now;
    clock_high_run = high_now;

    // next offer, held until taken
    if (taken || !req_valid) begin
      entry = stream_memory[1 + stream_position];
      if (traffic_on && stream_length > 0 && entry[87:80] == IDLE) begin
        step_stream();
        req_valid <= 1'b0;
      end else if (traffic_on && stream_length > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        upcoming.tag = tag_of(sequence_number);
        upcoming.expected = entry[63:48];
        upcoming.other = entry[79:64];
        upcoming.kind = entry[87:80];
        upcoming.other_allowed = 1'b0;
        upcoming.request = {upcoming.tag, entry[29:0]};
        offer <= upcoming;
        req_data <= upcoming.request;
        req_valid <= 1'b1;
      end else begin
        req_valid <= 1'b0;
      end
    end

    if (ready_percent >= 100) res_ready <= 1'b1;
    else if (ready_percent <= 0) res_ready <= 1'b0;
    else res_ready <= $urandom_range(99) < ready_percent;
  end

  // AXI port

  logic [1:0] b_expected [$];
  logic [1:0] offer_response = OKAY;
  int aw_handshakes = 0;
  int w_handshakes = 0;
  int ar_handshakes = 0;
  int r_handshakes = 0;
  int command_handshakes = 0;
  int aw_edge = 0;
  int w_edge = 0;
  int ar_edge = 0;
  int command_edge = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = OKAY;

  int axi_low_run = 0;
  int axi_high_run = 0;
  bit axi_armed = 1'b0;
  bit axi_in_reset = 1'b0;
  bit b_quiet = 1'b0;
  bit r_quiet = 1'b0;
  int axi_resets = 0;

  always @(posedge aclk) begin : axi_port
    int edge_number;
    int low_now;
    int high_now;

    edge_number = cycle + 1;
    aclk_edges++;
    low_now = s_axi_aresetn === 1'b0 ? axi_low_run + 1 : 0;
    high_now = s_axi_aresetn === 1'b1 ? axi_high_run + 1 : 0;

    // port rules
    if (axi_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid is unknown");
      // the readies are plain registers, so they fall only at the edge where the reset acts
      if (axi_in_reset && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail("an AXI ready is high after s_axi_aresetn acted and before the second cycle after its release");
      if (s_axi_arready === 1'b1 && s_axi_rvalid === 1'b1)
        fail("s_axi_arready is high while read data is waiting");
      if (b_quiet && s_axi_bvalid !== 1'b0)
        fail("s_axi_bvalid is high after s_axi_aresetn was sampled low and before a new write");
      if (r_quiet && s_axi_rvalid !== 1'b0)
        fail("s_axi_rvalid is high after s_axi_aresetn was sampled low and before a new read");
    end

    // responses
    if (axi_armed && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (b_expected.size() == 0) begin
        fail("a write response came with no write outstanding");
      end else begin
        logic [1:0] response;
        response = b_expected.pop_front();
        if (s_axi_bresp !== response)
          fail($sformatf("write response %b, expected %b", s_axi_bresp, response));
      end
    end
    if (axi_armed && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (ar_handshakes == r_handshakes) fail("read data came with no read outstanding");
      read_data = s_axi_rdata;
      read_response = s_axi_rresp;
      r_handshakes++;
    end

    // requests
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      aw_handshakes++;
      aw_edge = edge_number;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      b_expected.push_back(offer_response);
      w_handshakes++;
      w_edge = edge_number;
      b_quiet = 1'b0;
      if (s_axi_awaddr == COMMAND && s_axi_wdata[31]) begin
        command_handshakes++;
        command_edge = edge_number;
      end
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      ar_handshakes++;
      ar_edge = edge_number;
      r_quiet = 1'b0;
    end

    if (high_now == 2) axi_in_reset = 1'b0;
    // the AXI specification asks for BVALID and RVALID low during reset, so they fall at the first edge
    // at which the reset is sampled
    if (low_now == 1) begin
      b_quiet = 1'b1;
      r_quiet = 1'b1;
    end
    if (low_now == 2) begin
      axi_in_reset = 1'b1;
      b_expected.delete();
      ar_handshakes = r_handshakes;
      b_quiet = 1'b1;
      r_quiet = 1'b1;
      axi_armed = 1'b1;
      axi_resets++;
    end
    axi_low_run = low_now;
    axi_high_run = high_now;
  end

  // protocol at the ports

  assert property (@(posedge aclk) disable iff (!s_axi_aresetn)
                   s_axi_awvalid && !s_axi_awready |=> s_axi_awvalid && $stable(s_axi_awaddr))
    else $error("the master dropped or changed a write address before it was taken");
  assert property (@(posedge aclk) disable iff (!s_axi_aresetn)
                   s_axi_wvalid && !s_axi_wready |=> s_axi_wvalid && $stable(s_axi_wdata) && $stable(s_axi_wstrb))
    else $error("the master dropped or changed write data before it was taken");
  assert property (@(posedge aclk) disable iff (!s_axi_aresetn)
                   s_axi_arvalid && !s_axi_arready |=> s_axi_arvalid && $stable(s_axi_araddr))
    else $error("the master dropped or changed a read address before it was taken");
  assert property (@(posedge aclk) disable iff (!s_axi_aresetn || !axi_armed)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else $error("s_axi_bvalid or s_axi_bresp changed before the response was taken");
  assert property (@(posedge aclk) disable iff (!s_axi_aresetn || !axi_armed)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else $error("s_axi_rvalid or read data changed before the data was taken");
  assert property (@(posedge clk) disable iff (!rst_n || !clock_armed)
                   res_valid && !res_ready |=> res_valid && $stable(res_data))
    else $error("res_valid or res_data changed before the result was taken");
  assert property (@(posedge clk) disable iff (!rst_n)
                   req_valid && !req_ready |=> req_valid && $stable(req_data))
    else $error("the bench dropped or changed a request before it was taken");

  // sequencing, done at falling edges of clk so that every rising-edge update has settled

  task automatic clock_step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic aclk_step();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic aclk_align();
    if (!(clk === 1'b0 && aclk === 1'b1)) aclk_step();
  endtask

  task automatic clock_reset();
    rst_n = 1'b0;
    clock_step(4);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(bit with_clock);
    aclk_align();
    s_axi_aresetn = 1'b0;
    if (with_clock) rst_n = 1'b0;
    repeat (2) aclk_step();
    s_axi_aresetn = 1'b1;
    if (with_clock) rst_n = 1'b1;
  endtask

  // assertions stay off until both resets have acted, because the start state is random
  task automatic start_up();
    $assertoff;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    for (int index = 0; index < 2048; index++) next_hop_seen[index] = 1'b0;
    repeat (6) aclk_step();
    $asserton;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (3) aclk_step();
    if (!clock_armed || !axi_armed) fail("the resets were not seen");
  endtask

  // AXI master

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input logic [1:0] response, output bit taken);
    int aw_mark;
    int w_mark;
    int start;

    taken = 1'b0;
    aclk_align();
    if (s_axi_aresetn !== 1'b1) return;
    aw_mark = aw_handshakes;
    w_mark = w_handshakes;
    start = aclk_edges;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    offer_response = response;
    aw_offer = 1'b1;
    w_offer = 1'b1;
    while (aw_offer || w_offer) begin
      aclk_step();
      if (aw_handshakes != aw_mark) aw_offer = 1'b0;
      if (w_handshakes != w_mark) w_offer = 1'b0;
      if (!(aw_offer || w_offer)) break;
      if (s_axi_aresetn !== 1'b1 || axi_low_run > 0) begin
        aw_offer = 1'b0;
        w_offer = 1'b0;
        return;
      end
      if (aclk_edges - start > 4000) begin
        fail($sformatf("a write to %h was not taken", address));
        aw_offer = 1'b0;
        w_offer = 1'b0;
        return;
      end
    end
    taken = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit done);
    int ar_mark;
    int r_mark;
    int start;

    done = 1'b0;
    data = '0;
    response = 2'b11;
    aclk_align();
    if (s_axi_aresetn !== 1'b1) return;
    ar_mark = ar_handshakes;
    r_mark = r_handshakes;
    start = aclk_edges;
    s_axi_araddr = address;
    ar_offer = 1'b1;
    while (r_handshakes == r_mark) begin
      aclk_step();
      if (ar_handshakes != ar_mark) ar_offer = 1'b0;
      if (r_handshakes != r_mark) break;
      if (s_axi_aresetn !== 1'b1 || axi_low_run > 0) begin
        ar_offer = 1'b0;
        return;
      end
      if (aclk_edges - start > 4000) begin
        fail($sformatf("a read of %h was not answered", address));
        ar_offer = 1'b0;
        return;
      end
    end
    data = read_data;
    response = read_response;
    done = 1'b1;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] checked,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    axi_read(address, data, response, done);
    if (!done) return;
    if (response !== expected_response || (data & checked) !== (expected & checked))
      fail($sformatf("read of %h gave %h (%b), expected %h (%b) in bits %h",
                     address, data, response, expected, expected_response, checked));
  endtask

  task automatic read_status(output logic [31:0] status, output bit done);
    logic [1:0] response;

    axi_read(STATUS, status, response, done);
    if (!done) return;
    if (response !== OKAY) fail("STATUS read did not return OKAY");
    if (status[31:5] !== '0 || status[3:1] > 3'd4 || status[4] !== (status[3:1] == 3'd4))
      fail($sformatf("STATUS %h counts more than four commands, flags full wrongly or sets unused bits", status));
  endtask

  task automatic wait_commands_done(int limit = 20000);
    logic [31:0] status;
    bit done;
    int start;

    start = cycle;
    forever begin
      read_status(status, done);
      if (done && status[4:0] == 5'd0) break;
      if (cycle - start > limit) begin
        fail($sformatf("the command queue did not drain, STATUS %h", status));
        break;
      end
    end
  endtask

  task automatic wait_fence(output int cycles);
    logic [31:0] status;
    bit done;
    int start;

    start = cycle;
    forever begin
      read_status(status, done);
      if (done && !status[0]) break;
      if (cycle - start > 5000) begin
        fail("the fence did not clear");
        break;
      end
    end
    cycles = cycle - start;
  endtask

  // fence clear bound, in aclk cycles
  localparam int FENCE_BOUND = 8;

  // the bound runs from the command write, or from the result of the last older lookup if that comes later
  task automatic wait_fence_bound(int older_results, output int cycles);
    logic [31:0] status;
    bit done;
    int start;
    int from_edge;

    start = cycle;
    watched_results = older_results;
    watched_edge = 0;
    cycles = -1;
    forever begin
      read_status(status, done);
      if (!done) break;
      from_edge = results_checked < older_results ? -1 : watched_edge > command_edge ? watched_edge : command_edge;
      if (!status[0]) begin
        cycles = (ar_edge - from_edge) / 2;
        break;
      end
      if (from_edge >= 0 && ar_edge >= from_edge + 2 * FENCE_BOUND) begin
        fail($sformatf("the fence was still busy %0d aclk cycles after its write and the last older result",
                       (ar_edge - from_edge) / 2));
        break;
      end
      if (cycle - start > 5000) begin
        fail("the fence did not clear");
        break;
      end
    end
    watched_results = -1;
  endtask

  int walkers = 0;

  task automatic read_walkers();
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    axi_read(INFO, data, response, done);
    walkers = int'(data[7:0]);
    if (!done || response !== OKAY || data !== 32'(resolver_pkg::WALKERS) || walkers < 10 || walkers > 16)
      fail($sformatf("INFO reads %h, expected %0d walkers", data, resolver_pkg::WALKERS));
  endtask

  // programs: commands, register accesses and drains from the model

  int command_edges [$];
  int command_slots [$];

  task automatic issue_command(input logic [3:0] code, input logic [15:0] index, input logic [127:0] data,
                               output bit taken);
    int words;

    words = code == 4'd2 ? 4 : code == OP_FENCE ? 0 : 2;
    taken = 1'b1;
    for (int word = 0; word < words && taken; word++)
      axi_write(DATA0 + 12'(4 * word), data[32 * word +: 32], 4'hF, OKAY, taken);
    if (!taken) return;
    axi_write(COMMAND, {1'b1, 1'b0, code[1:0], 14'd0, index[13:0]}, 4'hF, OKAY, taken);
    if (taken) begin
      command_edges.push_back(command_edge);
      command_slots.push_back(code == 4'd2 ? 2 : code == OP_FENCE ? 0 : 1);
    end
  endtask

  task automatic write_and_read(input logic [127:0] data, input logic [11:0] address, output bit done);
    bit written;
    bit read;
    logic [31:0] value;
    logic [1:0] response;

    aclk_align();
    fork
      axi_write(address, data[31:0], data[35:32], data[37:36], written);
      axi_read(data[59:48], value, response, read);
    join
    done = written && read;
    if (!done) return;
    if (w_edge != ar_edge)
      fail("a read and a write offered together were not taken in the same cycle");
    if (value !== data[95:64] || response !== data[97:96])
      fail($sformatf("read of %h in the cycle of a write to %h gave %h (%b), expected the old %h (%b)",
                     data[59:48], address, value, response, data[95:64], data[97:96]));
  endtask

  task automatic run_operation(input logic [147:0] operation, output bit done);
    logic [3:0] code;
    logic [15:0] index;
    logic [127:0] data;

    code = operation[147:144];
    index = operation[143:128];
    data = operation[127:0];
    done = 1'b1;
    case (code)
      4'd0, 4'd1, 4'd2, OP_FENCE: issue_command(code, index, data, done);
      OP_WRITE: axi_write(index[11:0], data[31:0], data[35:32], data[37:36], done);
      OP_READ: check_read(index[11:0], data[31:0], data[63:32], data[65:64]);
      OP_WRITE_READ: write_and_read(data, index[11:0], done);
      OP_DRAIN: wait_commands_done();
      default: fail($sformatf("unknown program operation %h", operation));
    endcase
  endtask

  task automatic run_program(string name, bit wait_done = 1'b1);
    bit done;

    $readmemh(case_file(name), program_memory);
    for (int index = 1; index <= int'(program_memory[0]); index++)
      run_operation(program_memory[index], done);
    if (wait_done) wait_commands_done();
  endtask

  // traffic

  task automatic load_results();
    $readmemh(case_file("results"), result_memory);
  endtask

  task automatic load_stream(string name);
    if (req_valid) fail("a stream was loaded while a request was offered");
    $readmemh(case_file(name), stream_memory);
    stream_length = int'(stream_memory[0]);
    stream_position = 0;
  endtask

  task automatic start_traffic(int gaps = 0);
    gap_percent = gaps;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic();
    int start;

    start = cycle;
    traffic_on = 1'b0;
    while (req_valid) begin
      clock_step();
      if (cycle - start > 5000) begin
        fail("a request was never taken");
        break;
      end
    end
  endtask

  task automatic drain_results();
    int start;

    start = cycle;
    ready_percent = 100;
    while (pending.size() != 0) begin
      clock_step();
      if (cycle - start > 5000) begin
        fail($sformatf("%0d results never came", pending.size()));
        pending.delete();
        break;
      end
    end
  endtask

  task automatic measure(int edges, output int count);
    window_start = cycle + 1;
    window_end = cycle + 1 + edges;
    window_results = 0;
    clock_step(edges);
    count = window_results;
  endtask

  task automatic lookup_once(string stream);
    int mark;

    load_stream(stream);
    ready_percent = 100;
    mark = stream_passes;
    start_traffic();
    while (stream_passes == mark) clock_step();
    stop_traffic();
    drain_results();
  endtask

  task automatic rate_phase(string stream, int settle, int edges, output int count);
    load_stream(stream);
    ready_percent = 100;
    start_traffic();
    clock_step(settle);
    measure(edges, count);
    stop_traffic();
    drain_results();
  endtask

  // a rate passes at 99.5% of its target or more
  function automatic void check_rate(string what, int count, real target);
    if (count < 0.995 * target)
      fail($sformatf("%s is %0d per 1000 cycles, %0.2f%% below its target of %0.1f (at least %0.1f needed)",
                     what, count, 100.0 * (target - count) / target, target, 0.995 * target));
  endfunction

  function automatic real two_level_target();
    return 1000.0 * (walkers < 12 ? walkers : 12) / 12.0;
  endfunction

  // tests

  task automatic test_workload();
    int one_level;
    int two_level;

    case_name = "workload";
    cycle_limit = 12000;
    load_results();
    start_up();
    read_walkers();
    $display("FIGURE walkers %0d", walkers);
    run_program("tables");
    rate_phase("one_level", 300, 1000, one_level);
    rate_phase("two_level", 300, 1000, two_level);
    $display("FIGURE one_level_per_kcycle %0d", one_level);
    $display("FIGURE two_level_per_kcycle %0d", two_level);
    check_rate("one_level_per_kcycle", one_level, 1000.0);
    check_rate("two_level_per_kcycle", two_level, two_level_target());
  endtask

  bit updates_running = 1'b0;

  task automatic update_loop();
    int position;
    bit done;

    position = 1;
    while (updates_running) begin
      run_operation(update_memory[position], done);
      position = position == int'(update_memory[0]) ? 1 : position + 1;
    end
  endtask

  // the window runs between commands an even number apart, so that a pattern of two kinds stays whole
  function automatic int slot_rate(int first_edge, int last_edge);
    int first;
    int last;
    int slots;

    first = -1;
    last = -1;
    slots = 0;
    for (int index = 0; index < command_edges.size() && first < 0; index++)
      if (command_edges[index] >= first_edge) first = index;
    for (int index = command_edges.size() - 1; index > first && last < 0; index--)
      if (command_edges[index] < last_edge && (index - first) % 2 == 0) last = index;
    if (first < 0 || last < 0) return 0;
    for (int index = first + 1; index <= last; index++) slots += command_slots[index];
    return (slots * 1000 + (command_edges[last] - command_edges[first]) / 2)
           / (command_edges[last] - command_edges[first]);
  endfunction

  task automatic writes_phase(string stream, string updates, output int count, output int slots);
    case_name = "writes";
    $readmemh(case_file(updates), update_memory);
    case_name = "workload";
    load_stream(stream);
    ready_percent = 100;
    start_traffic();
    updates_running = 1'b1;
    fork
      update_loop();
      begin
        clock_step(400);
        measure(1000, count);
        slots = slot_rate(window_start, window_end);
        updates_running = 1'b0;
      end
    join
    stop_traffic();
    drain_results();
    wait_commands_done();
  endtask

  task automatic test_writes();
    int one_level;
    int two_level;
    int one_slots;
    int two_slots;
    int slots;

    case_name = "workload";
    cycle_limit = 12000;
    load_results();
    start_up();
    read_walkers();
    run_program("tables");
    writes_phase("one_level", "sessions", one_level, one_slots);
    writes_phase("two_level", "encaps", two_level, two_slots);
    slots = (one_slots + two_slots + 1) / 2;
    $display("FIGURE one_level_writes_per_kcycle %0d", one_level);
    $display("FIGURE two_level_writes_per_kcycle %0d", two_level);
    $display("FIGURE update_slots_per_kcycle %0d", slots);
    $display("writes: %0d update slots per 1000 cycles with one-level lookups, %0d with two-level lookups",
             one_slots, two_slots);
    check_rate("one_level_writes_per_kcycle", one_level, 875.0);
    check_rate("two_level_writes_per_kcycle", two_level, two_level_target() < 875.0 ? two_level_target() : 875.0);
    check_rate("update_slots_per_kcycle", slots, 125.0);
    check_rate("update slots with one-level lookups", one_slots, 125.0);
    check_rate("update slots with two-level lookups", two_slots, 125.0);
  endtask

  bit reset_finished = 1'b0;

  task automatic reset_episode(int kind, int offset, int position);
    bit done;
    int mark;

    wait_commands_done();
    mark = command_handshakes;
    reset_finished = 1'b0;
    fork
      begin
        run_operation(update_memory[position], done);
        if (done) run_operation(update_memory[position + 1], done);
        wait (reset_finished);
        run_operation(update_memory[position + 2], done);
        if (!done) fail("the command written after the reset was not taken");
      end
      begin
        while (command_handshakes == mark) clock_step();
        if (kind == RESET_CLOCK) begin
          clock_step(offset);
          clock_reset();
        end else begin
          aclk_align();
          repeat (offset) aclk_step();
          axi_reset(kind == RESET_BOTH);
        end
        reset_finished = 1'b1;
      end
    join
    if (kind != RESET_CLOCK) begin
      check_read(DATA2, 32'd0, '1, OKAY);
      check_read(DATA3, 32'd0, '1, OKAY);
      check_read(SRC_MAC_HI, 32'd0, '1, OKAY);
    end
  endtask

  task automatic test_resets();
    int position;

    case_name = "resets";
    cycle_limit = 60000;
    load_results();
    start_up();
    run_program("tables");
    $readmemh(case_file("updates"), update_memory);

    load_stream("traffic_zero");
    ready_percent = 90;
    start_traffic();
    clock_step(50);
    position = 1;
    for (int offset = 0; offset < 16; offset++) begin
      reset_episode(RESET_AXI, offset, position);
      position += 3;
    end
    for (int offset = 0; offset < 16; offset++) begin
      reset_episode(RESET_BOTH, offset, position);
      position += 3;
    end
    stop_traffic();
    drain_results();

    run_program("mac");
    load_stream("traffic");
    ready_percent = 90;
    start_traffic();
    for (int offset = 0; offset < 32; offset++) begin
      reset_episode(RESET_CLOCK, offset, position);
      position += 3;
    end
    wait_commands_done();
    stop_traffic();
    drain_results();

    load_stream("check");
    start_traffic();
    clock_step(120);
    stop_traffic();
    drain_results();
    $display("resets: %0d of rst_n, %0d of s_axi_aresetn, %0d falling just after a handshake",
             clock_resets, axi_resets, resets_on_offer);
  endtask

  task automatic phase(string stream, int settle, int edges, int ready = 100, int gaps = 0, int target = 0);
    int count;

    load_stream(stream);
    ready_percent = ready;
    start_traffic(gaps);
    clock_step(settle);
    measure(edges, count);
    $display("%s: %0d results per 1000 cycles", stream, count * 1000 / edges);
    if (target > 0) check_rate(stream, count * 1000 / edges, target);
    stop_traffic();
    drain_results();
  endtask

  task automatic test_shared();
    case_name = "shared";
    cycle_limit = 12000;
    load_results();
    start_up();
    read_walkers();
    run_program("tables");
    phase("one_level", 200, 600, 100, 0, 1000);
    phase("two_level", 200, 600, 100, 0, 1000 * (walkers < 12 ? walkers : 12) / 12);
    phase("same_bank", 100, 300);
    for (int bank = 0; bank < 4; bank++) phase($sformatf("bank%0d", bank), 200, 600, 100, 0, 500);
  endtask

  task automatic test_nested();
    bit expected_hop [0:2047];
    logic [319:0] result;
    int reached;
    int links;

    case_name = "nested";
    cycle_limit = 6000;
    load_results();
    start_up();
    run_program("tables");
    for (int index = 0; index < 2048; index++) next_hop_seen[index] = 1'b0;
    phase("mixed", 100, 600);
    for (int index = 0; index < 2048; index++) expected_hop[index] = 1'b0;
    for (int index = 1; index <= stream_length; index++) begin
      result = result_memory[1 + int'(stream_memory[index][63:48])];
      if (result[300:299] == 2'd0) expected_hop[result[311:301]] = 1'b1;
    end
    reached = 0;
    links = 0;
    for (int index = 0; index < 2048; index++) begin
      links += int'(expected_hop[index]);
      reached += int'(next_hop_seen[index] && expected_hop[index]);
    end
    if (reached != links) fail($sformatf("nested groups reached %0d of their %0d links", reached, links));
    $display("nested: %0d of %0d links reached", reached, links);
  endtask

  task automatic test_deep();
    case_name = "deep";
    cycle_limit = 12000;
    load_results();
    start_up();
    run_program("tables");
    phase("deep", 300, 1000);
    phase("mixed", 200, 600);
    phase("mixed", 100, 600, 60);
    phase("edges", 100, 400);
  endtask

  task automatic test_errors();
    case_name = "errors";
    cycle_limit = 10000;
    load_results();
    start_up();
    run_program("tables");
    load_stream("mixed");
    ready_percent = 100;
    start_traffic();
    clock_step(600);
    ready_percent = 0;
    clock_step(400);
    if (stalled_cycles < 200)
      fail("lookups were still taken after 400 cycles of result back-pressure");
    ready_percent = 50;
    gap_percent = 30;
    clock_step(800);
    stop_traffic();
    drain_results();
  endtask

  task automatic test_fence();
    logic [31:0] status;
    bit done;
    int cycles;
    int start;
    int older;
    int longest;

    case_name = "fence";
    cycle_limit = 20000;
    load_results();
    start_up();
    run_program("tables");

    // a fence behind lookups stuck in a full collector
    load_stream("fill");
    ready_percent = 0;
    start_traffic();
    start = cycle;
    while (stalled_cycles < 64 && cycle - start < 2000) clock_step();
    traffic_on = 1'b0;
    older = results_checked + pending.size();
    run_operation({OP_FENCE, 16'd0, 128'd0}, done);
    for (int read = 0; read < 12; read++) begin
      read_status(status, done);
      if (done && !status[0]) fail("the fence cleared while older lookups had not read their encapsulation");
    end
    ready_percent = 100;
    wait_fence_bound(older, cycles);
    $display("fence behind a full collector cleared %0d aclk cycles after the last older result", cycles);
    stop_traffic();
    drain_results();

    // a fence behind three encapsulation updates and a session update
    load_stream("order");
    alternate_open = '1;
    ready_percent = 70;
    start_traffic();
    clock_step(100);
    run_program("order_updates", 1'b0);
    read_status(status, done);
    if (done && !status[0]) fail("STATUS shows no fence busy right after the fence command");
    wait_fence(cycles);
    alternate_open[1] = 1'b0;
    clock_step(300);
    stop_traffic();
    drain_results();

    // a record released behind a fence and given to another session
    load_stream("reuse");
    alternate_open = '1;
    ready_percent = 60;
    start_traffic();
    clock_step(100);
    run_program("release_updates", 1'b0);
    wait_fence(cycles);
    alternate_open[2] = 1'b0;
    run_program("reuse_updates", 1'b0);
    wait_fence(cycles);
    alternate_open[3] = 1'b0;
    clock_step(300);
    stop_traffic();
    drain_results();

    // records rewritten under traffic, each lookup sees the whole old or the whole new record
    load_stream("swap");
    alternate_open = '1;
    ready_percent = 80;
    start_traffic();
    clock_step(60);
    run_program("swap_updates", 1'b0);
    wait_fence(cycles);
    alternate_open[4] = 1'b0;
    clock_step(200);
    stop_traffic();
    drain_results();
    phase("after", 20, 40);

    // fences with nothing in flight, at every phase of the slot period
    longest = 0;
    for (int offset = 0; offset < 8; offset++) begin
      clock_step(offset);
      run_operation({OP_FENCE, 16'd0, 128'd0}, done);
      wait_fence_bound(results_checked, cycles);
      if (cycles > longest) longest = cycles;
    end
    $display("fence: %0d results matched the record before its update, idle fences cleared within %0d aclk cycles",
             alternates_seen, longest);
  endtask

  task automatic test_updates();
    case_name = "updates";
    cycle_limit = 12000;
    load_results();
    start_up();
    run_program("ones_tables");
    phase("ones", 60, 60);
    run_program("zeros_tables");
    phase("zeros", 60, 60);
    phase("reuse", 100, 400);
    phase("reuse", 100, 400, 50);

    // records spread over every macro, written under traffic and then looked up
    load_stream("reuse");
    start_traffic();
    run_program("spread_tables");
    stop_traffic();
    drain_results();
    phase("spread", 100, 200);

    // entries of each bank written in consecutive slots, then every entry read back, twice over
    run_program("bank_tables");
    run_program("bank_writes");
    lookup_once("bank_reads");
    run_program("bank_rewrites");
    lookup_once("bank_rereads");
  endtask

  // a schedule is a stream built here, whose idle entries fix the cycle of every request

  task automatic schedule(logic [87:0] entry, int count = 1);
    repeat (count) begin
      stream_length++;
      stream_memory[stream_length] = entry;
    end
  endtask

  task automatic run_schedule();
    int mark;

    stream_memory[0] = 88'(stream_length);
    stream_position = 0;
    latencies.delete();
    result_edges.delete();
    stalls = 0;
    ready_percent = 100;
    mark = stream_passes;
    start_traffic();
    while (stream_passes == mark) clock_step();
    stop_traffic();
    drain_results();
    if (stalls != 0) fail($sformatf("requests of a schedule waited %0d cycles, so its timing was lost", stalls));
  endtask

  // plan slots, one request cycle each
  localparam int PLAN_SLOTS = 24;
  localparam logic [3:0] MEMBER_LOOKUP = 4'd1;
  localparam logic [3:0] GROUP_LOOKUP = 4'd2;

  logic [87:0] lookup_table [0:39];
  logic [103:0] plan_memory [0:511];

  // A member read at a bank goes ahead of a group read that has not waited, and the group read
  // follows in the next cycle. Each plan line puts a member lookup and, five cycles behind it, a
  // four-level group lookup on the walkers it names, with fillers of one to four levels in the two
  // other banks holding the walkers below. The member read then meets the group lookup's first read.
  task automatic test_priority();
    logic [87:0] idle;
    logic [103:0] plan;
    int member_alone [4];
    int group_alone [4];
    int member_positions [$];
    int group_positions [$];
    int member_walkers [$];
    int group_walkers [$];
    int plans;
    int lookups;
    int held;
    int member_latency;
    int group_latency;

    case_name = "priority";
    cycle_limit = 60000;
    load_results();
    start_up();
    read_walkers();
    run_program("tables");
    load_stream("lookups");
    for (int index = 0; index < 40; index++) lookup_table[index] = stream_memory[1 + index];
    $readmemh(case_file("plan"), plan_memory);
    plans = int'(plan_memory[0]);
    idle = {IDLE, 80'd0};

    // each lookup alone
    stream_length = 0;
    for (int bank = 0; bank < 4; bank++) begin
      schedule(idle, 10);
      schedule(lookup_table[10 * bank]);
      schedule(idle, 30);
      schedule(lookup_table[10 * bank + 1]);
      schedule(idle, 40);
    end
    run_schedule();
    for (int bank = 0; bank < 4; bank++) begin
      member_alone[bank] = latencies[2 * bank];
      group_alone[bank] = latencies[2 * bank + 1];
    end

    for (int bank = 0; bank < 4; bank++) begin
      stream_length = 0;
      lookups = 0;
      member_positions.delete();
      group_positions.delete();
      member_walkers.delete();
      group_walkers.delete();
      for (int line = 1; line <= plans; line++) begin
        plan = plan_memory[line];
        if (int'(plan[103:100]) >= walkers || int'(plan[99:96]) >= walkers) continue;
        member_walkers.push_back(int'(plan[99:96]));
        group_walkers.push_back(int'(plan[103:100]));
        schedule(idle, 24);
        for (int slot = 0; slot < PLAN_SLOTS; slot++) begin
          if (plan[4 * slot +: 4] == 4'd0) begin
            schedule(idle);
          end else begin
            if (plan[4 * slot +: 4] == MEMBER_LOOKUP) member_positions.push_back(lookups);
            if (plan[4 * slot +: 4] == GROUP_LOOKUP) group_positions.push_back(lookups);
            schedule(lookup_table[10 * bank + int'(plan[4 * slot +: 4]) - 1]);
            lookups++;
          end
        end
      end
      run_schedule();

      // The member lookup takes as long as alone, unless an older result holds it back, and then it
      // comes in the cycle after that result. The group lookup takes one cycle more than alone.
      held = 0;
      for (int index = 0; index < member_positions.size(); index++) begin
        member_latency = latencies[member_positions[index]];
        group_latency = latencies[group_positions[index]];
        if (member_latency != member_alone[bank] &&
            !(member_latency > member_alone[bank] && member_positions[index] > 0 &&
              result_edges[member_positions[index]] == result_edges[member_positions[index] - 1] + 1))
          fail($sformatf("bank %0d, member read of walker %0d against walker %0d: the member lookup took %0d cycles, %0d alone, with no older result ahead",
                         bank, member_walkers[index], group_walkers[index], member_latency, member_alone[bank]));
        if (member_latency != member_alone[bank]) held++;
        if (group_latency != group_alone[bank] + 1)
          fail($sformatf("bank %0d, member read of walker %0d against walker %0d: the group lookup took %0d cycles, expected %0d, one more than alone",
                         bank, member_walkers[index], group_walkers[index], group_latency, group_alone[bank] + 1));
      end
      $display("priority: bank %0d, %0d meetings, member lookups %0d cycles (%0d held by older results), group lookups %0d",
               bank, member_positions.size(), member_alone[bank], held, group_alone[bank] + 1);
    end
  endtask

  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  // the partner of a lone beat comes three cycles late, and a whole write follows it at once
  task automatic held_write(bit address_first, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] previous;
    logic [11:0] junk_address [3];
    int aw_mark;
    int w_mark;
    int start;
    int fire_edge;
    bit done;

    junk_address = '{SRC_MAC_LO, DATA2, 12'h7FC};
    previous = 32'hA5C3_0FF0 ^ data;
    axi_write(DATA3, previous, 4'hF, OKAY, done);
    aclk_align();
    aw_mark = aw_handshakes;
    w_mark = w_handshakes;
    s_axi_awaddr = DATA3;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    offer_response = OKAY;
    aw_offer = address_first;
    w_offer = !address_first;
    start = aclk_edges;
    while (aw_handshakes == aw_mark && w_handshakes == w_mark && aclk_edges - start < 50) aclk_step();
    aw_offer = 1'b0;
    w_offer = 1'b0;

    // the held beat must not follow the bus
    for (int step = 0; step < 3; step++) begin
      s_axi_awaddr = junk_address[step];
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'(step) ^ ~strobes;
      aclk_step();
    end
    if (address_first) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      w_offer = 1'b1;
    end else begin
      s_axi_awaddr = DATA3;
      aw_offer = 1'b1;
    end
    while ((aw_offer || w_offer) && aclk_edges - start < 100) begin
      aclk_step();
      if (aw_handshakes != aw_mark) aw_offer = 1'b0;
      if (w_handshakes != w_mark) w_offer = 1'b0;
    end
    if (aw_handshakes == aw_mark || w_handshakes == w_mark)
      fail($sformatf("a write whose %s came first was never completed", address_first ? "address" : "data"));
    fire_edge = address_first ? w_edge : aw_edge;

    s_axi_awaddr = DATA2;
    s_axi_wdata = ~data;
    s_axi_wstrb = 4'hF;
    aw_offer = 1'b1;
    w_offer = 1'b1;
    while ((aw_offer || w_offer) && aclk_edges - start < 150) begin
      aclk_step();
      if (aw_handshakes == aw_mark + 2) aw_offer = 1'b0;
      if (w_handshakes == w_mark + 2) w_offer = 1'b0;
    end
    if (aw_edge != fire_edge + 2 || w_edge != fire_edge + 2)
      fail("a whole write right after a held beat was not taken in the next cycle");
    check_read(DATA3, (previous & ~strobe_mask(strobes)) | (data & strobe_mask(strobes)), '1, OKAY);
    check_read(DATA2, ~data, '1, OKAY);
  endtask

  // responses alternate, starting with SLVERR or with OKAY, so every held entry takes both
  task automatic response_backpressure(bit error_first);
    logic [11:0] unmapped [3];
    logic [11:0] address;
    logic [31:0] data;
    int mark;
    bit done;

    unmapped = '{12'h044, 12'h0FC, 12'h7F0};
    s_axi_bready = 1'b0;
    mark = w_handshakes;
    fork
      for (int write = 0; write < 6; write++) begin
        if ((write % 2 == 0) != error_first) begin
          address = DATA0 + 12'(4 * (write / 2));
          data = 32'h0101_0101 * (write / 2 + 1);
          axi_write(address, data, 4'hF, OKAY, done);
        end else begin
          axi_write(unmapped[write / 2], 32'h8000_0000 | 32'(write), 4'hF, SLVERR, done);
        end
      end
      begin
        repeat (16) aclk_step();
        if (w_handshakes - mark != 4)
          fail($sformatf("%0d writes were taken while responses were held, not four", w_handshakes - mark));
        s_axi_bready = 1'b1;
      end
    join
    repeat (4) aclk_step();
    if (b_expected.size() != 0) fail("write responses are missing");
  endtask

  task automatic read_hold();
    int ar_mark;
    int r_mark;
    int start;

    s_axi_rready = 1'b0;
    aclk_align();
    ar_mark = ar_handshakes;
    r_mark = r_handshakes;
    s_axi_araddr = DATA1;
    ar_offer = 1'b1;
    start = aclk_edges;
    while (ar_handshakes == ar_mark && aclk_edges - start < 50) aclk_step();
    ar_offer = 1'b0;
    repeat (2) aclk_step();
    s_axi_araddr = DATA2;
    ar_offer = 1'b1;
    repeat (6) aclk_step();
    if (ar_handshakes != ar_mark + 1) fail("a second read was taken while read data waited");
    s_axi_rready = 1'b1;
    while (r_handshakes == r_mark && aclk_edges - start < 100) aclk_step();
    if (read_data !== 32'h0202_0202) fail($sformatf("held read of DATA1 gave %h", read_data));
    while (ar_handshakes == ar_mark + 1 && aclk_edges - start < 100) aclk_step();
    ar_offer = 1'b0;
    while (r_handshakes == r_mark + 1 && aclk_edges - start < 100) aclk_step();
    if (read_data !== 32'h0303_0303) fail($sformatf("read of DATA2 after a held read gave %h", read_data));
    if (r_handshakes != r_mark + 2) fail("two reads did not both complete");
  endtask

  task automatic back_to_back();
    bit done;
    int last;

    for (int write = 0; write < 8; write++) begin
      axi_write(DATA0 + 12'(4 * (write % 4)), 32'h1111_1111 * write, 4'hF, OKAY, done);
      if (write > 0 && w_edge != last + 2) fail("back-to-back writes were not taken in consecutive cycles");
      last = w_edge;
    end
  endtask

  // rst_n holds the update engine, so commands stay queued and STATUS counts them exactly
  task automatic queue_full();
    logic [31:0] status;
    bit done;
    int mark;

    $readmemh(case_file("queue_updates"), program_memory);
    rst_n = 1'b0;
    for (int index = 1; index <= 4; index++) begin
      run_operation(program_memory[index], done);
      read_status(status, done);
      if (status[4:0] !== {index == 4, 3'(index), index == 4})
        fail($sformatf("STATUS %h with %0d commands queued", status, index));
    end
    mark = w_handshakes;
    fork
      run_operation(program_memory[5], done);
      begin
        repeat (12) aclk_step();
        if (w_handshakes != mark) fail("a write was taken while the command queue was full");
        rst_n = 1'b1;
      end
    join
    wait_commands_done();
  endtask

  // a write response and read data wait when s_axi_aresetn falls
  task automatic response_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit done;

    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_write(DATA0, 32'h0, 4'hF, OKAY, done);
    fork
      axi_read(DATA1, data, response, done);
      begin
        repeat (3) aclk_step();
        if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail("no write response and read data waited before the reset");
        axi_reset(1'b0);
      end
    join
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (3) aclk_step();
  endtask

  task automatic test_axi();
    case_name = "axi";
    cycle_limit = 10000;
    load_results();
    start_up();
    response_reset();
    run_program("registers");
    read_walkers();
    held_write(1'b1, 32'h5A5A_0F0F, 4'b1011);
    held_write(1'b0, 32'hC3C3_A5A5, 4'b0110);
    response_backpressure(1'b0);
    response_backpressure(1'b1);
    read_hold();
    back_to_back();
    queue_full();
    phase("check", 20, 40);
  endtask

  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_workload();
      "writes": test_writes();
      "resets": test_resets();
      "shared": test_shared();
      "deep": test_deep();
      "errors": test_errors();
      "fence": test_fence();
      "updates": test_updates();
      "nested": test_nested();
      "axi": test_axi();
      "priority": test_priority();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending.size() != 0) fail($sformatf("%0d lookups got no result", pending.size()));
    if (b_expected.size() != 0) fail($sformatf("%0d writes got no response", b_expected.size()));
    $display("%s: %0d lookups taken, %0d results checked, %0d discarded by rst_n, %0d commands, %0d cycles",
             test_name, requests_taken, results_checked, discarded, command_handshakes, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
