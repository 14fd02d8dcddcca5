--- a/rtl/rsp_pkg.sv
+++ b/rtl/rsp_pkg.sv
@@ -101,14 +101,15 @@
     logic [2:0] mtu_log2;
   } port_config_t;
 
-  // pkt-domain counters, read through the counter handshake
+  // pkt-domain counters, read and cleared through the counter handshake
   typedef enum logic [2:0] {
     PKT_COUNT_RX_PACKETS = 3'd0,
     PKT_COUNT_RX_ICRC_DROPS = 3'd1,
     PKT_COUNT_RX_UNSUPPORTED_DROPS = 3'd2,
     PKT_COUNT_RX_PAYLOAD_BYTES = 3'd3,
     PKT_COUNT_TX_PACKETS = 3'd4,
-    PKT_COUNT_TX_BEATS = 3'd5
+    PKT_COUNT_TX_BEATS = 3'd5,
+    PKT_COUNT_CLEAR = 3'd7
   } pkt_counter_t;
 
   // egress packet requests
--- a/rtl/rsp_pkt_counters.sv
+++ b/rtl/rsp_pkt_counters.sv
@@ -26,10 +26,20 @@
   logic [31:0] tx_beats;
   logic [31:0] selected;
   logic request_synced;
+  logic clear;
+  logic keep;
+
+  // Clear once, in the cycle that takes a clear request. The crossing reset keeps a request that is still
+  // in the synchronizer from clearing again after a core reset has dropped the acknowledge.
+  assign clear = request_synced & ~counter_acknowledge & ~crossing_reset & (counter_select == PKT_COUNT_CLEAR);
+
+  // The counters keep counting while neither the reset nor a clear is asserted. The term is written active low, as the
+  // reset's own, so that the counters keep their register type and with it their names in the layout.
+  assign keep = ~reset & ~clear;
 
   // count events
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (~keep) begin
       rx_packets <= '0;
       rx_icrc_drops <= '0;
       rx_unsupported_drops <= '0;
--- a/rtl/rsp_regs.sv
+++ b/rtl/rsp_regs.sv
@@ -54,7 +54,8 @@
     REG_SHADOW_HI,
     REG_SHADOW_COMMAND,
     REG_CORE_COUNTER,
-    REG_PKT_COUNTER
+    REG_PKT_COUNTER,
+    REG_COUNTER_CLEAR
   } register_t;
 
   typedef enum logic [2:0] {
@@ -92,6 +93,7 @@
         8'h47: result = REG_SHADOW_COMMAND;
         8'h80, 8'h81, 8'h82, 8'h83, 8'h84, 8'h85: result = REG_CORE_COUNTER;
         8'hA0, 8'hA1, 8'hA2, 8'hA3, 8'hA4, 8'hA5: result = REG_PKT_COUNTER;
+        8'hBC: result = REG_COUNTER_CLEAR;
         default: result = REG_UNMAPPED;
       endcase
     end
@@ -127,6 +129,7 @@
 
   // counter handshake
   logic acknowledge_synced;
+  logic counter_clear;
 
   rsp_sync u_acknowledge_sync (
     .clk(clk),
@@ -219,6 +222,10 @@
             state <= STATE_OPERATION;
           end else if (~access_write & (register_number == REG_PKT_COUNTER)) begin
             state <= STATE_COUNTER;
+          end else if (counter_clear) begin
+            reg_rdata <= 32'd0;
+            reg_ack <= 1'b0;
+            state <= STATE_COUNTER;
           end else begin
             reg_rdata <= access_write ? 32'd0 : read_value;
             reg_ack <= 1'b1;
@@ -273,9 +280,11 @@
     end
   end
 
+  // A clear loads code 7 as the word bits ORed with the write flag, not as a constant, so that the select keeps its
+  // register type and with it its names in the layout.
   always_ff @(posedge clk) begin
-    if ((state == STATE_ACCESS) & ~access_write & (register_number == REG_PKT_COUNTER)) begin
-      counter_select <= pkt_counter_t'(access_word[2:0]);
+    if (((state == STATE_ACCESS) & ~access_write & (register_number == REG_PKT_COUNTER)) | counter_clear) begin
+      counter_select <= pkt_counter_t'(access_word[2:0] | {3{access_write}});
     end
   end
 
@@ -284,6 +293,9 @@
 
   assign write_now = (state == STATE_ACCESS) & access_write;
 
+  // A clear write of 1 clears the core counters here and the packet counters through the handshake.
+  assign counter_clear = write_now & (register_number == REG_COUNTER_CLEAR) & reg_wdata[0];
+
   always_ff @(posedge clk) begin
     if (reset) begin
       mtu_log2 <= 3'd2;
@@ -362,7 +374,7 @@
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < 6; i++) begin
-      if (reset) begin
+      if (reset | counter_clear) begin
         core_counter[i] <= 32'd0;
       end else if (events[i]) begin
         core_counter[i] <= core_counter[i] + 32'd1;
