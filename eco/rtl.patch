--- a/rtl/resolver_axi_slave.sv
+++ b/rtl/resolver_axi_slave.sv
@@ -45,6 +45,8 @@
   localparam logic [1:0]  RESP_OKAY       = 2'b00;
   localparam logic [1:0]  RESP_SLVERR     = 2'b10;
   localparam int          B_DEPTH         = 4;
+  // revision 1 of the register map: INFO[11:8] reads it, and a write to a read-only register returns SLVERR
+  localparam logic [3:0]  REVISION        = 4'd1;
 
   logic reset_q;
 
@@ -113,6 +115,7 @@
   logic       write_mac_lo;
   logic       write_mac_hi;
   logic       write_mapped;
+  logic       write_read_only;
 
   always_comb begin
     for (int k = 0; k < 4; k++)
@@ -124,6 +127,7 @@
   assign write_mac_hi  = write_fire && write_address == ADDR_SRC_MAC_HI;
   assign write_mapped  = write_address inside {ADDR_DATA0, ADDR_DATA1, ADDR_DATA2, ADDR_DATA3, ADDR_COMMAND,
                                                ADDR_STATUS, ADDR_SRC_MAC_LO, ADDR_SRC_MAC_HI, ADDR_INFO};
+  assign write_read_only = write_address inside {ADDR_STATUS, ADDR_INFO};
 
   // staging data and source mac
   logic [31:0] staging [4];
@@ -224,7 +228,7 @@
 
       always_ff @(posedge aclk)
         if (write_fire && target)
-          b_error[i] <= !write_mapped;
+          b_error[i] <= !write_mapped || write_read_only;
     end else begin : g_other
       if (i == 0) begin : g_first
         assign target = b_pop ? b_valid[i] && !b_valid[i+1] : !b_valid[i];
@@ -234,7 +238,7 @@
 
       always_ff @(posedge aclk)
         if (write_fire && target)
-          b_error[i] <= !write_mapped;
+          b_error[i] <= !write_mapped || write_read_only;
         else if (b_pop)
           b_error[i] <= b_error[i+1];
     end
@@ -286,7 +290,7 @@
       ADDR_STATUS:     read_value = {27'd0, queue_count[2], queue_count, fence_busy};
       ADDR_SRC_MAC_LO: read_value = mac_lo;
       ADDR_SRC_MAC_HI: read_value = {16'd0, mac_hi};
-      ADDR_INFO:       read_value = {24'd0, 8'(WALKERS)};
+      ADDR_INFO:       read_value = {20'd0, REVISION, 8'(WALKERS)};
       default:         read_mapped = 1'b0;
     endcase
   end
