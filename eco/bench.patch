diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -821,7 +821,7 @@
     for address in registers:
         program.read(address)
     program.read(ADDR_STATUS)
-    program.read(ADDR_INFO, 0)
+    program.read(ADDR_INFO)
 
     for address in ADDR_DATA + (ADDR_SRC_MAC_LO, ADDR_SRC_MAC_HI):
         program.write(address, 0xFFFFFFFF)
@@ -907,6 +907,101 @@
     case.write()
 
 
+def readonly():
+    # writes to STATUS and INFO among other writes, which the bench issues with the beats in every order
+    case = Case("readonly", 12)
+    rng = case.rng
+    registers = case.registers
+    read_only = (ADDR_STATUS, ADDR_INFO)
+    read_write = ADDR_DATA + (ADDR_SRC_MAC_LO, ADDR_SRC_MAC_HI)
+
+    program = case.program("tables")
+    program.write(ADDR_SRC_MAC_LO, 0x7A6B5C4D)
+    program.write(ADDR_SRC_MAC_HI, 0x00003E2F)
+    encaps = [case.encap_index() for _ in range(3)]
+    for index in encaps:
+        program.encap(index, case.random_encap())
+    hops = [case.adjacency_index() for _ in range(3)]
+    for index in hops:
+        program.adjacency(index, case.random_next_hop())
+    traffic = [case.session_index() for _ in range(4)]
+    for index in traffic:
+        program.session(index, case.random_session(rng.choice(encaps), rng.choice(hops)))
+    case.stream("traffic", [(request_word(rng.choice(traffic), case.hash()), CLASS_STRICT)
+                            for _ in range(64)])
+
+    def distinct():
+        """Bit 31 set and each byte unlike that byte of every read-write register, so a stray byte shows."""
+        values = registers.data + [registers.src_mac_lo, registers.src_mac_hi]
+        word = 0
+        for byte in range(4):
+            seen = {value >> 8 * byte & 0xFF for value in values}
+            word |= rng.choice([value for value in range(0x80 if byte == 3 else 0, 0x100)
+                                if value not in seen]) << 8 * byte
+        return word
+
+    def read_back(target):
+        target.read(ADDR_STATUS)
+        for address in read_write:
+            target.read(address)
+        target.read(ADDR_COMMAND)
+        target.read(ADDR_INFO)
+
+    # Each program starts by writing in full every register that it changes, so that the bench can run
+    # it again in another beat order. The source MAC is left alone, because lookups run during this one.
+    strobed = case.program("strobes")
+    for address in ADDR_DATA:
+        strobed.write(address, rng.getrandbits(32))
+    for strobes in range(16):
+        first, second = read_only if strobes % 2 == 0 else read_only[::-1]
+        strobed.write(ADDR_DATA[strobes % 4], rng.getrandbits(32))
+        strobed.write(first, distinct(), strobes)
+        if strobes % 4 == 3:
+            strobed.write(ADDR_COMMAND, rng.getrandbits(31), strobes)
+        else:
+            strobed.write(ADDR_DATA[(strobes + 1) % 4], rng.getrandbits(32), strobes ^ 0xF)
+        strobed.write(second, distinct(), strobes)
+        strobed.write(ADDR_DATA[(strobes + 2) % 4], rng.getrandbits(32), strobes ^ 0xF)
+        strobed.write_read(first, distinct(), strobes, rng.choice(read_only))
+        read_back(strobed)
+
+    # six writes while the responses are held, bit n of a pattern set where write n is read-only. The
+    # others are mapped, COMMAND without go, or 0x034, which is STATUS if the decoder drops bit 5
+    neighbours = read_write + (ADDR_COMMAND, 0x034)
+    held = case.program("held")
+    for address in read_write:
+        held.write(address, rng.getrandbits(32))
+    writes = 0
+    for pattern in (0b111111, 0b010101, 0b101010, 0b110000, 0b001100, 0b100001):
+        for position in range(6):
+            if pattern >> position & 1:
+                held.write(read_only[writes % 2], distinct(), rng.getrandbits(4))
+            else:
+                address = neighbours[writes % len(neighbours)]
+                held.write(address, rng.getrandbits(31 if address == ADDR_COMMAND else 32),
+                           rng.getrandbits(4))
+            writes += 1
+        read_back(held)
+
+    # four commands fill the queue, then a read-only write waits with three writes behind it
+    queue = case.program("queue_updates")
+    sessions = [case.session_index() for _ in range(8)]
+    for round_number, first in enumerate(read_only):
+        for index in sessions[4 * round_number:4 * round_number + 4]:
+            queue.session(index, case.random_session(rng.choice(encaps), rng.choice(hops)))
+        queue.write(first, distinct(), rng.getrandbits(4))
+        queue.write(ADDR_DATA[2], rng.getrandbits(32))
+        queue.write(read_only[1 - round_number], distinct(), rng.getrandbits(4))
+        queue.write(ADDR_DATA[3], rng.getrandbits(32))
+        for address in read_write:
+            queue.read(address)
+        queue.read(ADDR_INFO)
+
+    case.stream("check", [(request_word(index, case.hash()), CLASS_STRICT)
+                          for index in traffic + sessions for _ in range(2)])
+    case.write()
+
+
 # Lookups of the priority case, by their code in a plan slot. The bank under test is b, the member
 # lookup reads its group in bank b + 1, fillers of one to four levels run in banks b + 2 and b + 3.
 IDLE_SLOT = 0
@@ -1071,6 +1166,7 @@
     nested()
     axi()
     priority()
+    readonly()
     written = [path for path in CASES.glob("*.hex") if path.read_text().startswith(HEADER)]
     total = sum(path.stat().st_size for path in written)
     print(f"wrote {len(written)} files, {total // 1024} KB, in {CASES}")
diff -ruN a/model/resolver_model.py b/model/resolver_model.py
--- a/model/resolver_model.py
+++ b/model/resolver_model.py
@@ -23,6 +23,9 @@
 RESP_OKAY = 0
 RESP_SLVERR = 2
 
+# revision of the register map, read in INFO bits 11:8
+REVISION = 1
+
 ADDR_DATA = (0x000, 0x004, 0x008, 0x00C)
 ADDR_COMMAND = 0x010
 ADDR_STATUS = 0x014
@@ -196,9 +199,10 @@
 class Registers:
     # commands take effect when their COMMAND write is decoded, the model has no cycles
 
-    def __init__(self, tables, walkers=12):
+    def __init__(self, tables, walkers=12, revision=REVISION):
         self.tables = tables
         self.walkers = walkers
+        self.revision = revision
         self.data = [0] * 4
         self.src_mac_lo = 0
         self.src_mac_hi = 0
@@ -227,7 +231,7 @@
         elif address == ADDR_SRC_MAC_HI:
             self.src_mac_hi = self.merge(self.src_mac_hi, data, strobes) & 0xFFFF
         elif address in (ADDR_STATUS, ADDR_INFO):
-            pass
+            return RESP_SLVERR if self.revision >= 1 else RESP_OKAY
         else:
             return RESP_SLVERR
         self.tables.src_mac = (self.src_mac_hi << 32) | self.src_mac_lo
@@ -243,7 +247,7 @@
         if address in (ADDR_COMMAND, ADDR_STATUS):
             return 0, RESP_OKAY
         if address == ADDR_INFO:
-            return self.walkers & 0xFF, RESP_OKAY
+            return (self.revision & 0xF) << 8 | self.walkers & 0xFF, RESP_OKAY
         return 0, RESP_SLVERR
 
     def command_writes(self, table, index, payload):
@@ -291,6 +295,13 @@
     assert field(result, 295, 290) == 30
     assert registers.write(0x024, 1) == RESP_SLVERR
     assert registers.read(0x024) == (0, RESP_SLVERR)
+    assert registers.write(ADDR_STATUS, 0xFFFFFFFF, 0) == RESP_SLVERR
+    assert registers.write(ADDR_INFO, 0xFFFFFFFF) == RESP_SLVERR
+    assert registers.read(ADDR_INFO) == (0x10C, RESP_OKAY)
+    assert tables.src_mac == 0x112233445566
+    base = Registers(Tables(), revision=0)
+    assert base.write(ADDR_STATUS, 0xFFFFFFFF) == RESP_OKAY
+    assert base.read(ADDR_INFO) == (12, RESP_OKAY)
     assert tables.lookup(request_word(1, 0)) >> 296 == STATUS_INVALID_SESSION << 3
 
 
diff -ruN a/tb/resolver_tb.sv b/tb/resolver_tb.sv
--- a/tb/resolver_tb.sv
+++ b/tb/resolver_tb.sv
@@ -12,6 +12,9 @@
   localparam logic [11:0] SRC_MAC_HI = 12'h01C;
   localparam logic [11:0] INFO = 12'h020;
 
+  // revision of the register map
+  localparam logic [3:0] REVISION = 4'd1;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -152,8 +155,29 @@
   logic [147:0] program_memory [0:511];
   logic [147:0] update_memory [0:511];
 
+  // the cases sit in the checkout that holds this bench, which may be a patched copy of the release
+  function automatic string case_folder();
+    string bench;
+    int slashes;
+
+    bench = `__FILE__;
+    slashes = 0;
+    for (int index = bench.len() - 1; index >= 0; index--) begin
+      if (bench[index] == "/") slashes++;
+      if (slashes == 2) return {bench.substr(0, index), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
   function automatic string case_file(string name);
-    return {"tests/cases/", case_name, "_", name, ".hex"};
+    string path;
+    int handle;
+
+    path = {case_folder(), case_name, "_", name, ".hex"};
+    handle = $fopen(path, "r");
+    if (handle == 0) fail($sformatf("case file %s is missing", path));
+    else $fclose(handle);
+    return path;
   endfunction
 
   // lookup port
@@ -590,17 +614,28 @@
     done = 1'b1;
   endtask
 
+  // the model has no walker count, so INFO's low byte comes from the build
+  function automatic logic [31:0] built(logic [11:0] address, logic [31:0] value);
+    return address == INFO ? {value[31:8], 8'(resolver_pkg::WALKERS)} : value;
+  endfunction
+
+  function automatic logic [31:0] info_value();
+    return {20'd0, REVISION, 8'(resolver_pkg::WALKERS)};
+  endfunction
+
   task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] checked,
                             input logic [1:0] expected_response);
     logic [31:0] data;
+    logic [31:0] wanted;
     logic [1:0] response;
     bit done;
 
     axi_read(address, data, response, done);
     if (!done) return;
-    if (response !== expected_response || (data & checked) !== (expected & checked))
+    wanted = built(address, expected);
+    if (response !== expected_response || (data & checked) !== (wanted & checked))
       fail($sformatf("read of %h gave %h (%b), expected %h (%b) in bits %h",
-                     address, data, response, expected, expected_response, checked));
+                     address, data, response, wanted, expected_response, checked));
   endtask
 
   task automatic read_status(output logic [31:0] status, output bit done);
@@ -690,8 +725,9 @@
 
     axi_read(INFO, data, response, done);
     walkers = int'(data[7:0]);
-    if (!done || response !== OKAY || data !== 32'(resolver_pkg::WALKERS) || walkers < 10 || walkers > 16)
-      fail($sformatf("INFO reads %h, expected %0d walkers", data, resolver_pkg::WALKERS));
+    if (!done || response !== OKAY || data !== info_value() || walkers < 10 || walkers > 16)
+      fail($sformatf("INFO reads %h (%b), expected %h: revision %0d, %0d walkers",
+                     data, response, info_value(), REVISION, resolver_pkg::WALKERS));
   endtask
 
   // programs: commands, register accesses and drains from the model
@@ -719,6 +755,7 @@
     bit written;
     bit read;
     logic [31:0] value;
+    logic [31:0] old;
     logic [1:0] response;
 
     aclk_align();
@@ -730,9 +767,10 @@
     if (!done) return;
     if (w_edge != ar_edge)
       fail("a read and a write offered together were not taken in the same cycle");
-    if (value !== data[95:64] || response !== data[97:96])
+    old = built(data[59:48], data[95:64]);
+    if (value !== old || response !== data[97:96])
       fail($sformatf("read of %h in the cycle of a write to %h gave %h (%b), expected the old %h (%b)",
-                     data[59:48], address, value, response, data[95:64], data[97:96]));
+                     data[59:48], address, value, response, old, data[97:96]));
   endtask
 
   task automatic run_operation(input logic [147:0] operation, output bit done);
@@ -1557,6 +1595,210 @@
     phase("check", 20, 40);
   endtask
 
+  // beat orders of a write stream
+  localparam int BEATS_TOGETHER = 0;
+  localparam int ADDRESS_FIRST = 1;
+  localparam int DATA_FIRST = 2;
+
+  logic [147:0] write_batch [$];
+  bit streaming = 1'b0;
+
+  // an idle address channel shows a register of the other kind than the write in progress
+  function automatic logic [11:0] decoy(logic [11:0] address);
+    return address == STATUS || address == INFO ? SRC_MAC_LO : address[2] ? INFO : STATUS;
+  endfunction
+
+  // Each channel offers its next beat as soon as the last one is taken. With the address first, a data
+  // beat waits until its own address is taken, and with the data first the other way round, so the
+  // next write's leading beat comes together with this write's trailing one.
+  task automatic write_stream(int order, bit paced);
+    int aw_mark;
+    int w_mark;
+    int aw_next;
+    int w_next;
+    int last_edge;
+    int start;
+
+    aclk_align();
+    aw_mark = aw_handshakes;
+    w_mark = w_handshakes;
+    aw_next = 0;
+    w_next = 0;
+    last_edge = 0;
+    start = aclk_edges;
+    while (aw_next < write_batch.size() || w_next < write_batch.size()) begin
+      aw_offer = aw_next < write_batch.size() && (order != DATA_FIRST || aw_next < w_next);
+      w_offer = w_next < write_batch.size() && (order != ADDRESS_FIRST || w_next < aw_next);
+      if (aw_offer) s_axi_awaddr = write_batch[aw_next][139:128];
+      else s_axi_awaddr = decoy(write_batch[aw_next < write_batch.size() ? aw_next : aw_next - 1][139:128]);
+      if (w_offer) begin
+        s_axi_wdata = write_batch[w_next][31:0];
+        s_axi_wstrb = write_batch[w_next][35:32];
+        offer_response = write_batch[w_next][37:36];
+      end else begin
+        s_axi_wdata = $urandom;
+        s_axi_wstrb = 4'($urandom);
+      end
+      aclk_step();
+
+      if (w_handshakes - w_mark != w_next) begin
+        if (paced && w_next > 0 && w_edge != last_edge + 2)
+          fail($sformatf("the write to %h was not taken in the cycle after the one before it",
+                         write_batch[w_next][139:128]));
+        last_edge = w_edge;
+      end
+      aw_next = aw_handshakes - aw_mark;
+      w_next = w_handshakes - w_mark;
+      if (aclk_edges - start > 4000) begin
+        fail($sformatf("a stream of writes stopped after %0d addresses and %0d data beats", aw_next, w_next));
+        break;
+      end
+    end
+    aw_offer = 1'b0;
+    w_offer = 1'b0;
+  endtask
+
+  // INFO and STATUS are read over and over while the writes run
+  task automatic streamed_reads(int order);
+    streaming = 1'b1;
+    fork
+      begin
+        write_stream(order, order == BEATS_TOGETHER);
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        check_read(INFO, info_value(), '1, OKAY);
+        if (streaming) check_read(STATUS, 32'd0, '1, OKAY);
+      end
+    join
+  endtask
+
+  // bready stays low, so four responses wait and the writes behind them must wait too
+  task automatic held_stream(int order);
+    int mark;
+    int expected;
+    int start;
+
+    s_axi_bready = 1'b0;
+    mark = w_handshakes;
+    expected = write_batch.size() < 4 ? write_batch.size() : 4;
+    start = aclk_edges;
+    fork
+      write_stream(order, 1'b0);
+      begin
+        while (aclk_edges - start < 16) begin
+          check_read(INFO, info_value(), '1, OKAY);
+          check_read(STATUS, 32'd0, '1, OKAY);
+        end
+        if (w_handshakes - mark != expected)
+          fail($sformatf("%0d writes were taken while responses were held, not %0d", w_handshakes - mark, expected));
+        if (write_batch.size() > 4 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0))
+          fail("a write ready is high while four write responses wait");
+        s_axi_bready = 1'b1;
+      end
+    join
+  endtask
+
+  // a program whose runs of writes go out as streams
+  task automatic run_writes(string name, int order, bit hold);
+    bit done;
+    int count;
+
+    $readmemh(case_file(name), program_memory);
+    count = int'(program_memory[0]);
+    write_batch.delete();
+    for (int index = 1; index <= count + 1; index++) begin
+      if (index <= count && program_memory[index][147:144] == OP_WRITE) begin
+        write_batch.push_back(program_memory[index]);
+        continue;
+      end
+      if (write_batch.size() != 0) begin
+        if (hold) held_stream(order);
+        else streamed_reads(order);
+        write_batch.delete();
+      end
+      if (index <= count) run_operation(program_memory[index], done);
+    end
+  endtask
+
+  // rst_n holds the update engine, so the fourth command fills the queue and the writes behind it wait
+  task automatic full_queue(int order);
+    logic [31:0] status;
+    bit done;
+    int count;
+    int index;
+    int aw_mark;
+    int w_mark;
+
+    $readmemh(case_file("queue_updates"), program_memory);
+    count = int'(program_memory[0]);
+    index = 1;
+    while (index <= count) begin
+      rst_n = 1'b0;
+      for (int command = 0; command < 4; command++) begin
+        run_operation(program_memory[index], done);
+        index++;
+      end
+      write_batch.delete();
+      while (index <= count && program_memory[index][147:144] == OP_WRITE) begin
+        write_batch.push_back(program_memory[index]);
+        index++;
+      end
+
+      aw_mark = aw_handshakes;
+      w_mark = w_handshakes;
+      fork
+        write_stream(order, 1'b0);
+        begin
+          repeat (12) begin
+            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0)
+              fail($sformatf("a write ready is high while the command queue is full, with a write to %h waiting",
+                             write_batch[0][139:128]));
+            aclk_step();
+          end
+          if (aw_handshakes != aw_mark || w_handshakes != w_mark)
+            fail($sformatf("a beat of the write to %h was taken while the command queue was full",
+                           write_batch[0][139:128]));
+          read_status(status, done);
+          if (done && status[4:0] !== 5'b11000)
+            fail($sformatf("STATUS %h with four commands queued and a write waiting", status));
+          check_read(INFO, info_value(), '1, OKAY);
+          rst_n = 1'b1;
+        end
+      join
+      wait_commands_done();
+      while (index <= count && program_memory[index][147:144] == OP_READ) begin
+        run_operation(program_memory[index], done);
+        index++;
+      end
+    end
+  endtask
+
+  task automatic test_readonly();
+    case_name = "readonly";
+    cycle_limit = 20000;
+    load_results();
+    start_up();
+    read_walkers();
+    run_program("tables");
+
+    // every strobe pattern beside mapped writes, the first time with the update engine held so that
+    // a command started by mistake stays counted in STATUS
+    rst_n = 1'b0;
+    run_writes("strobes", BEATS_TOGETHER, 1'b0);
+    rst_n = 1'b1;
+    load_stream("traffic");
+    start_traffic();
+    run_writes("strobes", ADDRESS_FIRST, 1'b0);
+    run_writes("strobes", DATA_FIRST, 1'b0);
+    stop_traffic();
+    drain_results();
+
+    for (int order = BEATS_TOGETHER; order <= DATA_FIRST; order++) run_writes("held", order, 1'b1);
+    for (int order = BEATS_TOGETHER; order <= DATA_FIRST; order++) full_queue(order);
+    phase("check", 20, 40);
+  endtask
+
   initial begin : sequencer
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
@@ -1571,6 +1813,7 @@
       "nested": test_nested();
       "axi": test_axi();
       "priority": test_priority();
+      "readonly": test_readonly();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tests/cases/axi_registers.hex b/tests/cases/axi_registers.hex
--- a/tests/cases/axi_registers.hex
+++ b/tests/cases/axi_registers.hex
@@ -8,7 +8,7 @@
 500180000000000000000ffffffff00000000
 5001c0000000000000000ffffffff00000000
 500140000000000000000ffffffff00000000
-500200000000000000000000000000000000c
+500200000000000000000ffffffff0000010c
 4000000000000000000000000000fffffffff
 500000000000000000000ffffffffffffffff
 4000400000000000000000000000fffffffff
@@ -103,8 +103,8 @@
 500180000000000000000ffffffff807753ff
 5001c0000000000000000ffffffff00007451
 500140000000000000000ffffffff00000000
-4001400000000000000000000000fffffffff
-4002000000000000000000000000fffffffff
+4001400000000000000000000002fffffffff
+4002000000000000000000000002fffffffff
 500140000000000000000ffffffff00000000
 600080000000014b044ff0008000f13579bdf
 500080000000000000000ffffffff13579bdf
diff -ruN a/tests/cases/readonly_check.hex b/tests/cases/readonly_check.hex
--- a/tests/cases/readonly_check.hex
+++ b/tests/cases/readonly_check.hex
@@ -0,0 +1,26 @@
+// generated by model/make_cases.py from the reference model, do not edit
+18
+000004000400002a157c1b
+00000400040000291bbc1b
+00000500050000196cbd06
+0000050005000002bdfd06
+000006000600002101f139
+000006000600001507b139
+00000700070000297143e7
+00000700070000226483e7
+0000080008000004b72e4b
+00000800080000356fee4b
+000009000900002afac83c
+0000090009000021a1883c
+00000a000a000006795d81
+00000a000a000037655d81
+00000b000b00001003abb1
+00000b000b00000a79ebb1
+00000c000c000033d37153
+00000c000c00001f127153
+00000d000d00003f54e21d
+00000d000d000005cda21d
+00000e000e00002b1e503c
+00000e000e000013e4d03c
+00000f000f00000afb785d
+00000f000f000032c2b85d
diff -ruN a/tests/cases/readonly_held.hex b/tests/cases/readonly_held.hex
--- a/tests/cases/readonly_held.hex
+++ b/tests/cases/readonly_held.hex
@@ -0,0 +1,98 @@
+// generated by model/make_cases.py from the reference model, do not edit
+60
+4000000000000000000000000000f77a061ba
+4000400000000000000000000000f5b1c1c07
+4000800000000000000000000000fa2522a6d
+4000c00000000000000000000000fd72286a3
+4001800000000000000000000000f63735e07
+4001c00000000000000000000000fda53e667
+4001400000000000000000000002b8389ea6c
+40020000000000000000000000022f80649dd
+4001400000000000000000000002bafe1c680
+4002000000000000000000000002cd9ddfa1b
+40014000000000000000000000029fd6b9170
+4002000000000000000000000002eed13c560
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff77a061ba
+500040000000000000000ffffffff5b1c1c07
+500080000000000000000ffffffffa2522a6d
+5000c0000000000000000ffffffffd72286a3
+500180000000000000000ffffffff63735e07
+5001c0000000000000000ffffffff0000e667
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+400140000000000000000000000219d105b22
+400340000000000000000000000216c4dbeea
+4001400000000000000000000002e81dc0ed3
+400040000000000000000000000003fe0ccb0
+40014000000000000000000000029c9b5b41d
+4000c00000000000000000000000fec697f89
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff77a061ba
+500040000000000000000ffffffff5b1c1c07
+500080000000000000000ffffffffa2522a6d
+5000c0000000000000000ffffffffec697f89
+500180000000000000000ffffffff63735e07
+5001c0000000000000000ffffffff0000e667
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4001800000000000000000000000fb9c92eb1
+4002000000000000000000000002ffcdec4aa
+400100000000000000000000000090397b564
+40020000000000000000000000027e8f39b3b
+40000000000000000000000000003a11466a6
+4002000000000000000000000002ab759c678
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff77a066a6
+500040000000000000000ffffffff5b1c1c07
+500080000000000000000ffffffffa2522a6d
+5000c0000000000000000ffffffffec697f89
+500180000000000000000ffffffffb9c92eb1
+5001c0000000000000000ffffffff0000e667
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000800000000000000000000000d8b082833
+4000c00000000000000000000000c50e0c1d7
+400180000000000000000000000063de16cd4
+4001c00000000000000000000000a16512676
+4001400000000000000000000002f87f9599f
+4002000000000000000000000002ff9b3c9d1
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff77a066a6
+500040000000000000000ffffffff5b1c1c07
+500080000000000000000ffffffff8b082a33
+5000c0000000000000000ffffffff50e07f89
+500180000000000000000ffffffffb9e16cb1
+5001c0000000000000000ffffffff00002667
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+400000000000000000000000000025cbaf664
+400040000000000000000000000014c554c35
+4001400000000000000000000002a929c81f2
+400200000000000000000000000219e350349
+400180000000000000000000000067b800057
+4001c000000000000000000000005bb22b620
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff77a0f6a6
+500040000000000000000ffffffff5b1c1c35
+500080000000000000000ffffffff8b082a33
+5000c0000000000000000ffffffff50e07f89
+500180000000000000000ffffffffb98000b1
+5001c0000000000000000ffffffff00002620
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+40014000000000000000000000025a9c66bd9
+400340000000000000000000000269812a134
+4000000000000000000000000000dc3e75269
+4000400000000000000000000000fe1bcb69d
+40008000000000000000000000007cfb05184
+4002000000000000000000000002ad2e93358
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffc3e7f669
+500040000000000000000ffffffffe1bcb69d
+500080000000000000000ffffffff8bb05184
+5000c0000000000000000ffffffff50e07f89
+500180000000000000000ffffffffb98000b1
+5001c0000000000000000ffffffff00002620
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
diff -ruN a/tests/cases/readonly_queue_updates.hex b/tests/cases/readonly_queue_updates.hex
--- a/tests/cases/readonly_queue_updates.hex
+++ b/tests/cases/readonly_queue_updates.hex
@@ -0,0 +1,32 @@
+// generated by model/make_cases.py from the reference model, do not edit
+1e
+02e4b00000000000000000000005022ecc174
+0083c00000000000000000000007f69a26974
+01d8100000000000000000000006f2bfcbb92
+02bb100000000000000000000005f842cc6c7
+40014000000000000000000000029958f5f2d
+4000800000000000000000000000f9efd600f
+40020000000000000000000000024ac624897
+4000c00000000000000000000000f5fd47534
+500000000000000000000ffffffff842cc6c7
+500040000000000000000ffffffff0000005f
+500080000000000000000ffffffff9efd600f
+5000c0000000000000000ffffffff5fd47534
+500180000000000000000ffffffffb98000b1
+5001c0000000000000000ffffffff00002620
+500200000000000000000ffffffff0000010c
+0315300000000000000000000007c62a26974
+0221d00000000000000000000005d6f6cc6c7
+0103c000000000000000000000067fafcbb92
+0385d00000000000000000000007c2ea26b92
+40020000000000000000000000025d05ea355
+4000800000000000000000000000fdbbe5d0d
+40014000000000000000000000025ab4c25f6
+4000c00000000000000000000000ffde1f5ae
+500000000000000000000ffffffff2ea26b92
+500040000000000000000ffffffff0000007c
+500080000000000000000ffffffffdbbe5d0d
+5000c0000000000000000fffffffffde1f5ae
+500180000000000000000ffffffffb98000b1
+5001c0000000000000000ffffffff00002620
+500200000000000000000ffffffff0000010c
diff -ruN a/tests/cases/readonly_results.hex b/tests/cases/readonly_results.hex
--- a/tests/cases/readonly_results.hex
+++ b/tests/cases/readonly_results.hex
@@ -0,0 +1,18 @@
+// generated by model/make_cases.py from the reference model, do not edit
+10
+e12e817b76e80000a84c006d2cc73e2f7a6b5c4d81009fcd88a825328864110035d3000000210000
+2bd8e1690bd4000002c761b339ff3e2f7a6b5c4d88a8ff2288641100dd450000c021000000000000
+e12e8142b1f00000827613199de03e2f7a6b5c4d88a8afdb00000000000000000000000000000000
+2bd8e14054a40000827613199de03e2f7a6b5c4d88a8afdb00000000000000000000000000000000
+2bd8e14054a40000827613199de02620b98000b188a8afdb00000000000000000000000000000000
+2bd8e1690bd4000002c761b339ff2620b98000b188a8ff2288641100dd450000c021000000000000
+e12e817b76e80000a84c006d2cc72620b98000b181009fcd88a825328864110035d3000000210000
+e12e8142b1f00000827613199de02620b98000b188a8afdb00000000000000000000000000000000
+e12e8141022c0000827613199de02620b98000b188a8afdb00000000000000000000000000000000
+e12e817bf6980000a84c006d2cc72620b98000b181009fcd88a825328864110035d3000000210000
+f272417af2bc000002c761b339ff2620b98000b18100e22988a8ff2288641100dd450000c0210000
+2bd8e141f8400000827613199de02620b98000b188a8afdb00000000000000000000000000000000
+e12e817bc6280000a84c006d2cc72620b98000b181009fcd88a825328864110035d3000000210000
+2bd8e141d6f40000827613199de02620b98000b188a8afdb00000000000000000000000000000000
+f272417a7fac000002c761b339ff2620b98000b18100e22988a8ff2288641100dd450000c0210000
+f272417bc2e80000a84c006d2cc72620b98000b18100e22988a825328864110035d3000000210000
diff -ruN a/tests/cases/readonly_strobes.hex b/tests/cases/readonly_strobes.hex
--- a/tests/cases/readonly_strobes.hex
+++ b/tests/cases/readonly_strobes.hex
@@ -0,0 +1,246 @@
+// generated by model/make_cases.py from the reference model, do not edit
+f4
+4000000000000000000000000000fbc5fb419
+4000400000000000000000000000f6291f0e2
+4000800000000000000000000000f903636cf
+4000c00000000000000000000000f29324e16
+4000000000000000000000000000f046173f0
+40014000000000000000000000020f428bab3
+4000400000000000000000000000f07e8bf65
+4002000000000000000000000002089eb09d1
+4000800000000000000000000000fe9173332
+60014000000000000010c00200020e5368d6f
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff046173f0
+500040000000000000000ffffffff07e8bf65
+500080000000000000000ffffffffe9173332
+5000c0000000000000000ffffffff29324e16
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000400000000000000000000000fcadb5bec
+40020000000000000000000000021985dbb1a
+4000800000000000000000000000e4fe6a6f6
+40014000000000000000000000021d9cff548
+4000c00000000000000000000000eafc371e1
+60020000000000000000000140021d0a2828e
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff046173f0
+500040000000000000000ffffffffcadb5bec
+500080000000000000000ffffffff4fe6a632
+5000c0000000000000000ffffffffafc37116
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000800000000000000000000000f36400788
+40014000000000000000000000022d8b79f8c
+4000c00000000000000000000000d64e77961
+40020000000000000000000000022b4134098
+4000000000000000000000000000d5b130474
+60014000000000000000000140022aab31654
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff5b137374
+500040000000000000000ffffffffcadb5bec
+500080000000000000000ffffffff36400788
+5000c0000000000000000ffffffff64e77161
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000c00000000000000000000000fafc08ace
+40020000000000000000000000023a752be17
+40010000000000000000000000003590f09be
+40014000000000000000000000023d6b1c82e
+4000400000000000000000000000ca31b6b3d
+60020000000000000000000140023966174f5
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff5b137374
+500040000000000000000ffffffffa31b5bec
+500080000000000000000ffffffff36400788
+5000c0000000000000000ffffffffafc08ace
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000000000000000000000000000f358b514c
+40014000000000000000000000024c075a57f
+4000400000000000000000000000b2deb27a1
+40020000000000000000000000024ab9db00e
+4000800000000000000000000000b74fb05dc
+600140000000000000000001400248c56e83e
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff358b514c
+500040000000000000000ffffffff2d1b27a1
+500080000000000000000ffffffff744005dc
+5000c0000000000000000ffffffffafc08ace
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000400000000000000000000000f01fa3a28
+40020000000000000000000000025a35f61fc
+4000800000000000000000000000ad949fa83
+40014000000000000000000000025a571b535
+4000c00000000000000000000000a386acd54
+60020000000000000010c00200025c026f088
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff358b514c
+500040000000000000000ffffffff01fa3a28
+500080000000000000000ffffffffd940fadc
+5000c0000000000000000ffffffff38c0cdce
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000800000000000000000000000f298f8497
+40014000000000000000000000026bf647a84
+4000c00000000000000000000000975cdcd80
+400200000000000000000000000268cdfcf79
+40000000000000000000000000009d4e85344
+60014000000000000010c00200026c4693bcb
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffd48b5144
+500040000000000000000ffffffff01fa3a28
+500080000000000000000ffffffff298f8497
+5000c0000000000000000ffffffff75c0cd80
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000c00000000000000000000000f857b1915
+4002000000000000000000000002787ae75b2
+400100000000000000000000000077c78c472
+40014000000000000000000000027d997931c
+400040000000000000000000000084fe2fd6d
+60020000000000000010c0020002782c0c95e
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffd48b5144
+500040000000000000000ffffffff4ffa3a28
+500080000000000000000ffffffff298f8497
+5000c0000000000000000ffffffff857b1915
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000000000000000000000000000fc66ad56a
+40014000000000000000000000028d25deb84
+400040000000000000000000000074ea4788d
+400200000000000000000000000289d7e232c
+40008000000000000000000000007cd07888b
+60014000000000000000000140028c0422391
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffc66ad56a
+500040000000000000000ffffffff4fa4788d
+500080000000000000000ffffffff2907888b
+5000c0000000000000000ffffffff857b1915
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000400000000000000000000000f6dd8d1f2
+40020000000000000000000000029b54b60d2
+40008000000000000000000000006efa67ac9
+40014000000000000000000000029b2499da5
+4000c000000000000000000000006d01be775
+60020000000000000010c00200029cfebcde4
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffc66ad56a
+500040000000000000000ffffffff6dd8d1f2
+500080000000000000000ffffffff29a67a8b
+5000c0000000000000000ffffffff851be715
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000800000000000000000000000f25f013ba
+4001400000000000000000000002a84a84421
+4000c000000000000000000000005d7ba5a65
+4002000000000000000000000002ae6cf9eac
+4000000000000000000000000000560e011eb
+60014000000000000010c0020002ad6a06f6c
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffc6e0d5eb
+500040000000000000000ffffffff6dd8d1f2
+500080000000000000000ffffffff25f013ba
+5000c0000000000000000ffffffff85bae765
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000c00000000000000000000000f56ffe58d
+4002000000000000000000000002bbf62c76a
+4001000000000000000000000000b313c37f1
+4001400000000000000000000002be8d269f6
+400040000000000000000000000042ec5c4dc
+60020000000000000010c0020002beb35cc2b
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffffc6e0d5eb
+500040000000000000000ffffffff6dc5d1f2
+500080000000000000000ffffffff25f013ba
+5000c0000000000000000ffffffff56ffe58d
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000000000000000000000000000f1c123b3b
+4001400000000000000000000002c8d8847fe
+40004000000000000000000000003de4efcdd
+4002000000000000000000000002cdbe3abda
+40008000000000000000000000003faf4940f
+60014000000000000010c0020002ca350efc1
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff1c123b3b
+500040000000000000000ffffffff6dc5fcdd
+500080000000000000000ffffffff25f0940f
+5000c0000000000000000ffffffff56ffe58d
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000400000000000000000000000fd541eaa0
+4002000000000000000000000002df1c336e5
+40008000000000000000000000002dc0b005e
+4001400000000000000000000002d85519206
+4000c00000000000000000000000203510e48
+6002000000000000000000014002d94342dd5
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff1c123b3b
+500040000000000000000ffffffffd541eaa0
+500080000000000000000ffffffff25f0000f
+5000c0000000000000000ffffffff56ff0e8d
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000800000000000000000000000fb7409774
+4001400000000000000000000002e98f24ed5
+4000c000000000000000000000001fb45b99a
+4002000000000000000000000002ec653cb30
+40000000000000000000000000001dcb7349d
+60014000000000000010c0020002e8deea005
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff1c123b9d
+500040000000000000000ffffffffd541eaa0
+500080000000000000000ffffffffb7409774
+5000c0000000000000000ffffffff56ff0e9a
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
+4000c00000000000000000000000faf5bc16c
+4002000000000000000000000002fbb358c83
+4001000000000000000000000000f0c8f9fd7
+4001400000000000000000000002f90ac018b
+40004000000000000000000000000ccfb353d
+60020000000000000010c0020002fd3828466
+500140000000000000000ffffffff00000000
+500000000000000000000ffffffff1c123b9d
+500040000000000000000ffffffffd541eaa0
+500080000000000000000ffffffffb7409774
+5000c0000000000000000ffffffffaf5bc16c
+500180000000000000000ffffffff7a6b5c4d
+5001c0000000000000000ffffffff00003e2f
+500100000000000000000ffffffff00000000
+500200000000000000000ffffffff0000010c
diff -ruN a/tests/cases/readonly_tables.hex b/tests/cases/readonly_tables.hex
--- a/tests/cases/readonly_tables.hex
+++ b/tests/cases/readonly_tables.hex
@@ -0,0 +1,14 @@
+// generated by model/make_cases.py from the reference model, do not edit
+c
+4001800000000000000000000000f7a6b5c4d
+4001c00000000000000000000000f00003e2f
+2079702c761b339ffff225fefdd45c02171d2
+2044da84c006d2cc79fcd253235d30021ec9c
+20598827613199de0afdbd1ba04c300215e8e
+1039200000000000000006e453e4a8a1c0f22
+1017400000000000000005bc57c310d257da2
+106c7000000000000000058d66573ab0bcefa
+03c1b0000000000000000000000454a6cc6c7
+03d06000000000000000000000050bd7cbec7
+031390000000000000000000000776ea26974
+003e700000000000000000000006b1f2cc174
diff -ruN a/tests/cases/readonly_traffic.hex b/tests/cases/readonly_traffic.hex
--- a/tests/cases/readonly_traffic.hex
+++ b/tests/cases/readonly_traffic.hex
@@ -0,0 +1,66 @@
+// generated by model/make_cases.py from the reference model, do not edit
+40
+0000000000000007493139
+000000000000000f09f139
+000000000000001740b139
+0000000000000020b9f139
+0000010001000001cd3d06
+0000020002000034a4c3e7
+000002000200000217c3e7
+000003000300000e37fc1b
+0000020002000002c843e7
+000002000200000d14c3e7
+000003000300003035fc1b
+000001000100000b653d06
+000003000300002c89bc1b
+00000000000000025bb139
+0000020002000011b2c3e7
+00000200020000160703e7
+0000030003000020e5bc1b
+00000200020000179243e7
+0000010001000015bcfd06
+000000000000001d293139
+000002000200002c9ac3e7
+000002000200000f5a83e7
+000001000100001dbe3d06
+000000000000000ba47139
+00000100010000310d7d06
+000001000100003a5efd06
+000003000300003ca73c1b
+000000000000003a96f139
+000000000000000b7db139
+0000010001000032e07d06
+0000030003000020173c1b
+000003000300000fd7fc1b
+000003000300003ef6fc1b
+000000000000003fe77139
+000001000100000187bd06
+0000000000000038723139
+0000000000000028ec3139
+000003000300000eb07c1b
+000002000200001f5803e7
+0000000000000010cfb139
+00000200020000393c83e7
+000001000100001cb93d06
+00000000000000277b3139
+0000030003000011cfbc1b
+000000000000003c68f139
+000002000200002d1983e7
+000001000100002ef9fd06
+000000000000002157b139
+0000000000000001d33139
+000003000300002c6c3c1b
+00000300030000086e7c1b
+000000000000001ae6b139
+000001000100000f707d06
+000001000100001bdbbd06
+000002000200003eafc3e7
+0000030003000023d5fc1b
+0000000000000030aaf139
+000003000300001abafc1b
+0000020002000025a8c3e7
+0000030003000039a97c1b
+000002000200003282c3e7
+0000010001000025217d06
+000000000000003eb8b139
+0000000000000028d63139
