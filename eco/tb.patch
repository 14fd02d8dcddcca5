--- a/tb/rsp_tb.sv
+++ b/tb/rsp_tb.sv
@@ -40,6 +40,7 @@
   localparam bit [31:0] ADDR_RX_PAYLOAD_BYTES = 32'h28C;
   localparam bit [31:0] ADDR_TX_PACKETS = 32'h290;
   localparam bit [31:0] ADDR_TX_BEATS = 32'h294;
+  localparam bit [31:0] ADDR_COUNTER_CLEAR = 32'h2F0;
 
   // Ports
   logic core_clk;
@@ -153,13 +154,7 @@
   bit [23:0] requester_psn[int];
   int accepted_total = 0;
 
-  // Packet domain counters as the bench sees them
-  int unsigned tb_rx_packets = 0;
-  int unsigned tb_rx_icrc_drops = 0;
-  int unsigned tb_rx_unsupported = 0;
-  int unsigned tb_rx_payload_bytes = 0;
-  int unsigned tb_tx_packets = 0;
-  int unsigned tb_tx_beats = 0;
+  // Traffic totals
   longint unsigned rx_accepted_single = 0;
   longint unsigned tx_beats_total = 0;
   longint unsigned acks_checked = 0;
@@ -221,6 +216,22 @@
   longint unsigned latency_max = 0;
   int latency_count = 0;
 
+  // Counter bounds in traffic
+  typedef int unsigned counter_set_t[NUM_COUNTERS];
+  localparam int PACKET_COUNT_LAG = 24;
+  packet_counters_t packet_history[PACKET_COUNT_LAG];
+  bit track_counts = 0;
+  core_counters_t counts_after[int];
+  core_counters_t answered_counts;
+  int newest_answered = -1;
+
+  // Latest register access
+  counter_set_t access_settled;
+  counter_set_t access_counts;
+  int access_cycles = 0;
+  time access_ack_time = 0;
+  bit access_needs_packet = 0;
+
   // Report a mismatch
   function automatic void fail(string message);
     errors++;
@@ -336,6 +347,17 @@
     reg_ack_previous <= reg_ack;
   end
 
+  // Check that a clear or a packet counter read waits out a packet reset
+  always @(negedge core_clk) begin
+    if (monitors_on && access_needs_packet && reg_ack && !reg_ack_previous && pkt_reset_cycles >= 8)
+      fail("reg_ack rose for an access to the packet counters while the packet domain was in reset");
+  end
+
+  // Keep the packet counts of the last cycles, which the design may not have reached yet
+  always @(negedge pkt_clk) begin
+    if (model != null) packet_history[pkt_cycle % PACKET_COUNT_LAG] = model.packet_counters;
+  end
+
   // Fire a reset trigger a set number of cycles after its request was taken
   always @(negedge pkt_clk) begin
     if (trigger_cycle >= 0 && !trigger_fired && trigger_delay > 0 && pkt_cycle == trigger_cycle + trigger_delay)
@@ -363,12 +385,18 @@
       drive_reg_write = write;
       drive_reg_addr = address;
       drive_reg_wdata = data;
+      access_needs_packet = write ? (address[31:2] == ADDR_COUNTER_CLEAR[31:2] && data[0]) :
+                                    (address[31:2] >= ADDR_RX_PACKETS[31:2] && address[31:2] <= ADDR_TX_BEATS[31:2]);
+      settled_counts(access_settled);
       guard = 0;
       do begin
         @(negedge core_clk);
         guard++;
         if (guard == 5000) fail($sformatf("register access 0x%03h not acknowledged", address));
       end while (!reg_ack && guard < 5000);
+      model_counts(access_counts);
+      access_cycles = guard;
+      access_ack_time = $time;
       rdata = reg_rdata;
       if (write && reg_rdata != 0) fail($sformatf("reg_rdata 0x%08h after a write of 0x%03h", reg_rdata, address));
       drive_reg_req = 0;
@@ -583,19 +611,20 @@
         return;
       end
       model.process(r);
+      if (track_counts) counts_after[r.index] = model.counters;
     endfunction
 
     function void rx_packet_done(rx_packet p);
       case (p.verdict)
         VERDICT_ACCEPT: begin
-          tb_rx_packets++;
+          model.packet_counters.rx_packets++;
           if (!(p.request.op inside {OP_READ, OP_CMP_SWAP, OP_FETCH_ADD}))
-            tb_rx_payload_bytes += p.request.payload_length;
+            model.packet_counters.rx_payload_bytes += p.request.payload_length;
           if (p.beats() == 1) rx_accepted_single++;
           accept_request(p.request, p.fresh);
         end
-        VERDICT_ICRC: tb_rx_icrc_drops++;
-        VERDICT_UNSUPPORTED: tb_rx_unsupported++;
+        VERDICT_ICRC: model.packet_counters.rx_icrc_drops++;
+        VERDICT_UNSUPPORTED: model.packet_counters.rx_unsupported++;
         default: ;
       endcase
     endfunction
@@ -701,7 +730,7 @@
 
           // Count a packet cut off when the next first beat is taken, as the ingress does
           if (rx_beat_index == 1 && rx_tuser[8] && rx_cut_pending) begin
-            tb_rx_unsupported++;
+            model.packet_counters.rx_unsupported++;
             rx_cut_pending = 0;
           end
           if (rx_current.cut_beats >= 0 && rx_beat_index == rx_current.cut_beats) begin
@@ -809,6 +838,10 @@
         return;
       end
       r = model.pop(qpn);
+      if (track_counts && r.request_index > newest_answered && counts_after.exists(r.request_index)) begin
+        newest_answered = r.request_index;
+        answered_counts = counts_after[r.request_index];
+      end
       begin
         int errors_before;
         errors_before = errors;
@@ -861,10 +894,10 @@
         fail("egress packet continued across a packet reset");
       end
       for (int i = 0; i < count; i++) tx_frame.push_back(tx_tdata[8*i+:8]);
-      tb_tx_beats++;
+      model.packet_counters.tx_beats++;
       tx_beats_total++;
       if (tx_tlast) begin
-        tb_tx_packets++;
+        model.packet_counters.tx_packets++;
         tx_in_frame = 0;
         score_frame(tx_frame);
       end
@@ -911,13 +944,8 @@
           tx_previous_last = tx_tlast;
         end
         if (!pkt_rst_n) begin
-          tb_rx_packets = 0;
-          tb_rx_icrc_drops = 0;
-          tb_rx_unsupported = 0;
+          model.reset_packet_counters();
           rx_cut_pending = 0;
-          tb_rx_payload_bytes = 0;
-          tb_tx_packets = 0;
-          tb_tx_beats = 0;
         end
       end
     endtask
@@ -981,14 +1009,105 @@
       counter_expect(ADDR_READS, model.counters.reads, {where, ": READS"});
       counter_expect(ADDR_ATOMICS, model.counters.atomics, {where, ": ATOMICS"});
       counter_expect(ADDR_DUPLICATES, model.counters.duplicates, {where, ": DUPLICATES"});
-      counter_expect(ADDR_RX_PACKETS, tb_rx_packets, {where, ": RX_PACKETS"});
-      counter_expect(ADDR_RX_ICRC_DROPS, tb_rx_icrc_drops, {where, ": RX_ICRC_DROPS"});
-      counter_expect(ADDR_RX_UNSUPPORTED, tb_rx_unsupported, {where, ": RX_UNSUPPORTED"});
-      counter_expect(ADDR_RX_PAYLOAD_BYTES, tb_rx_payload_bytes, {where, ": RX_PAYLOAD_BYTES"});
-      counter_expect(ADDR_TX_PACKETS, tb_tx_packets, {where, ": TX_PACKETS"});
-      counter_expect(ADDR_TX_BEATS, tb_tx_beats, {where, ": TX_BEATS"});
+      counter_expect(ADDR_RX_PACKETS, model.packet_counters.rx_packets, {where, ": RX_PACKETS"});
+      counter_expect(ADDR_RX_ICRC_DROPS, model.packet_counters.rx_icrc_drops, {where, ": RX_ICRC_DROPS"});
+      counter_expect(ADDR_RX_UNSUPPORTED, model.packet_counters.rx_unsupported, {where, ": RX_UNSUPPORTED"});
+      counter_expect(ADDR_RX_PAYLOAD_BYTES, model.packet_counters.rx_payload_bytes, {where, ": RX_PAYLOAD_BYTES"});
+      counter_expect(ADDR_TX_PACKETS, model.packet_counters.tx_packets, {where, ": TX_PACKETS"});
+      counter_expect(ADDR_TX_BEATS, model.packet_counters.tx_beats, {where, ": TX_BEATS"});
+    endtask
+
+    function bit [31:0] counter_address(int k);
+      return (k < 6) ? ADDR_REQUESTS + 4 * k : ADDR_RX_PACKETS + 4 * (k - 6);
+    endfunction
+
+    function void model_counts(output counter_set_t counts);
+      for (int k = 0; k < NUM_COUNTERS; k++) counts[k] = model.counter_value(k);
+    endfunction
+
+    // Find the counts that the design has surely reached: the core counts up to the newest request answered at the
+    // egress while tracking, and the least packet counts of the last PACKET_COUNT_LAG cycles
+    function void settled_counts(output counter_set_t counts);
+      for (int k = 0; k < NUM_COUNTERS; k++) begin
+        counts[k] = counter_of(track_counts ? answered_counts : model.counters, model.packet_counters, k);
+        if (k >= 6)
+          foreach (packet_history[i])
+            if (counter_of(model.counters, packet_history[i], k) < counts[k])
+              counts[k] = counter_of(model.counters, packet_history[i], k);
+      end
+    endfunction
+
+    // Follow the requests that the design has surely counted, from a quiet start
+    function void start_count_tracking();
+      counts_after.delete();
+      answered_counts = model.counters;
+      newest_answered = accepted_total - 1;
+      track_counts = 1;
+    endfunction
+
+    // Bound a count read after a clear by the latest access. It holds at least what the bench counted after the
+    // clear's acknowledge and before the design surely reached the read, and at most what the bench counted after
+    // the design surely reached the clear's request and up to the read's acknowledge.
+    function void check_cleared_count(int k, bit [31:0] value, counter_set_t clear_settled,
+                                      counter_set_t clear_counts, string where);
+      longint low;
+      longint high;
+      low = longint'(access_settled[k]) - longint'(clear_counts[k]);
+      high = longint'(access_counts[k]) - longint'(clear_settled[k]);
+      if (low < 0) low = 0;
+      if (longint'(value) < low || longint'(value) > high)
+        fail($sformatf("%s: %s read %0d, expected %0d to %0d", where, counter_name(k), value, low, high));
+    endfunction
+
+    // Clear while the counters are quiet, and clear the model with them
+    task counter_clear(bit [31:0] data, bit immediate = 0);
+      bit [31:0] ignored;
+      reg_access(1, ADDR_COUNTER_CLEAR, data, ignored, immediate);
+      model.write_counter_clear(data);
     endtask
 
+    // Queue traffic that moves every core and packet counter
+    function void queue_counting_traffic(int qps[$], int atomic_qpn, int count);
+      request_t answered;
+      answered = make_request(OP_SEND_ONLY, qps[0], 4);
+      send_single(answered);
+      for (int i = 0; i < count; i++) begin
+        int q;
+        rx_packet p;
+        q = qps[i % qps.size()];
+        case (i % 8)
+          0: begin
+            answered = make_request(OP_SEND_ONLY, q, $urandom_range(24, 0));
+            send_single(answered);
+          end
+          1: send(make_request(OP_READ, q, 0, $urandom_range(400, 1)), 42);
+          2: send_single(make_request(OP_FETCH_ADD, atomic_qpn));
+
+          // Send an atomic to a QP without atomic enable, for a NAK that leaves the PSN
+          3: begin
+            send_single(make_request(OP_FETCH_ADD, q));
+            requester_psn[q]--;
+          end
+          4: begin
+            p = build_packet(make_request(OP_WRITE_ONLY, q, 40));
+            requester_psn[q]--;
+            p.icrc_good = 0;
+            p.verdict = VERDICT_ICRC;
+            rx_queue.push_back(p);
+          end
+          5: begin
+            p = build_packet(make_request(OP_SEND_ONLY, q, 8));
+            requester_psn[q]--;
+            p.bytes[42] = 8'h15;
+            p.verdict = VERDICT_UNSUPPORTED;
+            rx_queue.push_back(p);
+          end
+          6: send_single(answered);
+          default: send(make_request(OP_WRITE_ONLY, q, $urandom_range(300, 64)), 42);
+        endcase
+      end
+    endfunction
+
     // Compare every loaded context and atomic word with the model
     task check_state(string where);
       bit [63:0] value;
@@ -1011,8 +1130,8 @@
     endtask
 
     // Hold resets for the minimum length
-    task hold_reset(bit core, bit pkt);
-      @(negedge core_clk);
+    task hold_reset(bit core, bit pkt, bit immediate = 0);
+      if (!immediate) @(negedge core_clk);
       if (core) drive_core_rst_n = 0;
       if (pkt) drive_pkt_rst_n = 0;
       fork
@@ -1038,9 +1157,7 @@
       drive_core_rst_n = 1;
       drive_pkt_rst_n = 1;
       repeat (4) @(negedge pkt_clk);
-      tb_rx_packets = 0;
-      tb_tx_packets = 0;
-      tb_tx_beats = 0;
+      model.reset_packet_counters();
     endtask
 
     task phase(string name);
@@ -1470,6 +1587,227 @@
       wait_idle("context read under traffic");
     endtask
 
+    // Counter clears against traffic, reads and resets
+
+    // Clear every counter in mid-traffic and bound each count that follows
+    task clear_under_traffic(int qps[$], int atomic_qpn, int delay);
+      counter_set_t no_counts;
+      counter_set_t clear_settled;
+      counter_set_t clear_counts;
+      bit [31:0] value;
+      int watched;
+      wait_idle("clear under traffic, before");
+      start_count_tracking();
+      no_counts = '{default: 0};
+      rx_gap_percent = 50;
+      queue_counting_traffic(qps, atomic_qpn, 160);
+      `POLL(tx_tvalid)
+      repeat (delay) @(negedge core_clk);
+
+      // Read one counter just before the clear and again just after it
+      watched = $urandom_range(NUM_COUNTERS - 1, 0);
+      reg_read32(counter_address(watched), value);
+      check_cleared_count(watched, value, no_counts, no_counts, "read before a clear under traffic");
+      reg_access(1, ADDR_COUNTER_CLEAR, 1, value, 1);
+      clear_settled = access_settled;
+      clear_counts = access_counts;
+      $display("[%0t] clear under traffic took %0d cycles", $time, access_cycles);
+      reg_access(0, counter_address(watched), 0, value, 1);
+      check_cleared_count(watched, value, clear_settled, clear_counts, "read just after a clear under traffic");
+
+      // Read every counter while the traffic goes on
+      for (int k = 0; k < NUM_COUNTERS; k++) begin
+        reg_read32(counter_address(k), value);
+        check_cleared_count(k, value, clear_settled, clear_counts, "clear under traffic");
+      end
+      if (rx_queue.size() == 0) fail("clear under traffic: the traffic ended before every counter was read");
+      rx_gap_percent = 0;
+      wait_idle("clear under traffic");
+      track_counts = 0;
+
+      // Read the counts after the traffic, and take each over since the clearing cycle is free
+      for (int k = 0; k < NUM_COUNTERS; k++) begin
+        reg_read32(counter_address(k), value);
+        check_cleared_count(k, value, clear_settled, clear_counts, "after a clear under traffic");
+        if (access_counts[k] == clear_counts[k])
+          fail($sformatf("clear under traffic: no %s event followed the clear", counter_name(k)));
+        $display("[%0t] %s: %0d after the clear, %0d of them open to the clearing cycle", $time, counter_name(k),
+                 value, clear_counts[k] - clear_settled[k]);
+        model.set_counter_value(k, value);
+      end
+    endtask
+
+    // Read a counter, clear and read it again, each access starting in the cycle after the one before
+    task clear_against_read(int k);
+      bit [31:0] value;
+      reg_read32(counter_address(k), value);
+      if (value != model.counter_value(k))
+        fail($sformatf("%s read %0d just before a clear, expected %0d", counter_name(k), value,
+                       model.counter_value(k)));
+      counter_clear(1, 1);
+      reg_access(0, counter_address(k), 0, value, 1);
+      if (value != 0) fail($sformatf("%s read %0d just after a clear, expected 0", counter_name(k), value));
+    endtask
+
+    // Assert a core reset a set number of cycles into a clear, or as it is acknowledged, and drop the request with
+    // it. The first access after the reset is a clear or a counter read.
+    task clear_across_core_reset(int qps[$], int delay, bit first_clear);
+      counter_set_t values;
+      bit acknowledged;
+      bit cleared;
+      bit kept;
+      int cycles;
+      string where;
+      string outcome;
+      where = (delay < 0) ? "core reset at a clear's acknowledge" :
+              $sformatf("core reset %0d cycles into a clear", delay);
+      queue_mixed_traffic(qps, 8, 0);
+      wait_idle({where, ", before"});
+
+      // Raise the request and assert the reset under it
+      wait (!reg_busy);
+      reg_busy = 1;
+      @(negedge core_clk);
+      drive_reg_req = 1;
+      drive_reg_write = 1;
+      drive_reg_addr = ADDR_COUNTER_CLEAR;
+      drive_reg_wdata = 1;
+      access_needs_packet = 1;
+      acknowledged = 0;
+      cycles = 0;
+      while ((delay < 0) ? !reg_ack : cycles < delay) begin
+        @(negedge core_clk);
+        cycles++;
+        if (reg_ack) acknowledged = 1;
+      end
+      drive_reg_req = 0;
+
+      // Take a reg_ack while the core drains as the end of the access, which the reset monitor allows
+      fork
+        hold_reset(1, 0, 1);
+        repeat (16) begin
+          @(negedge core_clk);
+          if (reg_ack) acknowledged = 1;
+        end
+      join
+      reg_busy = 0;
+      model.reset_settings();
+      model.reset_core_counters();
+
+      // Access the register port in the first cycle after the release
+      if (first_clear) begin
+        counter_clear(1, 1);
+        check_counters(where);
+        return;
+      end
+      if (delay % 2) begin
+        reg_access(0, ADDR_REQUESTS, 0, values[0], 1);
+        if (values[0] != 0)
+          fail($sformatf("%s: REQUESTS read %0d in the first cycle after the reset", where, values[0]));
+        reg_read32(ADDR_TX_BEATS, values[11]);
+      end else begin
+        reg_access(0, ADDR_TX_BEATS, 0, values[11], 1);
+      end
+      for (int k = 6; k < 11; k++) reg_read32(counter_address(k), values[k]);
+
+      // Expect the packet counters all cleared, or all kept when the clear was lost with the access
+      cleared = 1;
+      kept = 1;
+      for (int k = 6; k < NUM_COUNTERS; k++) begin
+        if (values[k] != 0) cleared = 0;
+        if (values[k] != model.counter_value(k)) kept = 0;
+      end
+      outcome = acknowledged ? "acknowledged" : "not acknowledged";
+      outcome = {outcome, cleared ? ", packet counters cleared" : kept ? ", packet counters kept" : ", mixed"};
+      $display("[%0t] %s: %s", $time, where, outcome);
+      if (!cleared && !kept)
+        for (int k = 6; k < NUM_COUNTERS; k++)
+          fail($sformatf("%s: %s read %0d, expected 0 with every other packet counter or %0d with all", where,
+                         counter_name(k), values[k], model.counter_value(k)));
+      if (acknowledged && !cleared) fail($sformatf("%s: the clear was acknowledged, but the packet counters were kept",
+                                                   where));
+      for (int k = 6; k < NUM_COUNTERS; k++) model.set_counter_value(k, values[k]);
+      check_counters(where);
+
+      // Clear again, as the control plane must after such a reset
+      counter_clear(1);
+      check_counters({where, ", cleared again"});
+    endtask
+
+    // Assert a packet reset a set number of cycles into a clear, or as it is acknowledged
+    // A clear that the reset meets waits for its end and repeats its handshake, so it is the first access after the
+    // reset. After a reset at the acknowledge, the first access is a clear or a packet counter read.
+    task clear_across_packet_reset(int qps[$], int delay, bit first_clear);
+      bit [31:0] value;
+      string where;
+      where = (delay < 0) ? "packet reset at a clear's acknowledge" :
+              $sformatf("packet reset %0d cycles into a clear", delay);
+      queue_mixed_traffic(qps, 8, 0);
+      wait_idle({where, ", before"});
+      fork
+        counter_clear(1);
+        begin
+          wait (drive_reg_req);
+          if (delay < 0) do @(negedge core_clk); while (!reg_ack);
+          else repeat (delay) @(negedge core_clk);
+          hold_reset(0, 1, 1);
+          if (delay < 0 && first_clear) begin
+            counter_clear(1, 1);
+          end else if (delay < 0) begin
+            reg_access(0, ADDR_TX_BEATS, 0, value, 1);
+            if (value != 0) fail($sformatf("%s: TX_BEATS read %0d in the first cycle after the reset", where, value));
+          end
+        end
+      join
+      check_counters(where);
+    endtask
+
+    // Issue a clear or a packet counter read while the packet reset is held, with requests waiting at the ingress
+    task clear_during_packet_reset(int qps[$], bit read_instead);
+      counter_set_t clear_counts;
+      time released;
+      bit [31:0] value;
+      string where;
+      where = read_instead ? "packet counter read during a packet reset" : "clear during a packet reset";
+      queue_mixed_traffic(qps, 8, 0);
+      wait_idle({where, ", before"});
+      fork
+        begin
+          hold_reset(0, 1);
+          released = $time;
+        end
+        begin
+          repeat (8) @(negedge core_clk);
+          for (int i = 0; i < 12; i++) send_single(make_request(OP_SEND_ONLY, qps[i % qps.size()], 4));
+          if (read_instead) begin
+            reg_read32(ADDR_TX_PACKETS, value);
+            if (value > access_counts[10])
+              fail($sformatf("%s: TX_PACKETS read %0d, expected at most the %0d packets after the reset", where,
+                             value, access_counts[10]));
+          end else begin
+            model.reset_core_counters();
+            reg_write32(ADDR_COUNTER_CLEAR, 1);
+            clear_counts = access_counts;
+          end
+        end
+      join
+      if (access_ack_time < released) fail($sformatf("%s: reg_ack rose before the reset ended", where));
+      $display("[%0t] %s: reset released at %0t, reg_ack seen at %0t", $time, where, released, access_ack_time);
+      wait_idle(where);
+
+      // Expect the core counts exactly, and the packet counts of the events after the clear, all after the reset
+      for (int k = 0; k < NUM_COUNTERS; k++) begin
+        longint low;
+        reg_read32(counter_address(k), value);
+        low = (k < 6 || read_instead) ? longint'(model.counter_value(k)) :
+              longint'(model.counter_value(k)) - longint'(clear_counts[k]);
+        if (longint'(value) < low || value > model.counter_value(k))
+          fail($sformatf("%s: %s read %0d, expected %0d to %0d", where, counter_name(k), value, low,
+                         model.counter_value(k)));
+        model.set_counter_value(k, value);
+      end
+    endtask
+
     // Test bodies
 
     task common_setup(int qps[$], bit atomic, int mtu = 2, int coalesce = 8, bit port_defaults = 0);
@@ -2294,6 +2632,7 @@
     // Registers
     task test_registers();
       int qps[$];
+      int counting[$];
       bit [31:0] value;
       bit [31:0] unmapped[$];
       bit [63:0] word;
@@ -2320,6 +2659,7 @@
       reg_expect(ADDR_SHADOW_COMMAND, 0, "SHADOW_COMMAND read");
       for (bit [31:0] a = ADDR_REQUESTS; a <= ADDR_DUPLICATES; a += 4) reg_expect(a, 0, "core counter reset");
       for (bit [31:0] a = ADDR_RX_PACKETS; a <= ADDR_TX_BEATS; a += 4) reg_expect(a, 0, "packet counter reset");
+      reg_expect(ADDR_COUNTER_CLEAR, model.read_counter_clear(), "COUNTER_CLEAR read");
 
       phase("read and write");
       begin
@@ -2458,10 +2798,10 @@
       for (int i = 0; i < 6; i++) begin
         longint unsigned earlier;
         longint unsigned later;
-        earlier = tb_tx_beats;
+        earlier = model.packet_counters.tx_beats;
         repeat (4) @(negedge pkt_clk);
         reg_read32(ADDR_TX_BEATS, value);
-        later = tb_tx_beats;
+        later = model.packet_counters.tx_beats;
         if (value < earlier || value > later)
           fail($sformatf("TX_BEATS read %0d while the bench counted %0d to %0d", value, earlier, later));
         repeat ($urandom_range(40, 5)) @(negedge core_clk);
@@ -2497,6 +2837,36 @@
         set_coalesce(4);
       end
 
+      phase("COUNTER_CLEAR writes without bit 0");
+      counting = '{qps[0], qps[1], qps[2], qps[3], qps[4]};
+      queue_counting_traffic(counting, qps[10], 16);
+      wait_idle("counting traffic");
+      for (int k = 0; k < NUM_COUNTERS; k++)
+        if (model.counter_value(k) == 0)
+          fail($sformatf("no %s event before the COUNTER_CLEAR writes", counter_name(k)));
+      check_counters("before COUNTER_CLEAR writes");
+      counter_clear(0);
+      check_counters("after a COUNTER_CLEAR write of 0");
+      counter_clear(32'hFFFFFFFE);
+      check_counters("after a COUNTER_CLEAR write of 0xFFFFFFFE");
+      reg_expect(ADDR_COUNTER_CLEAR, model.read_counter_clear(), "COUNTER_CLEAR read with counts");
+      counter_clear(32'hFFFFFFFF);
+      check_counters("after a COUNTER_CLEAR write of 0xFFFFFFFF");
+
+      phase("counter clears under traffic in both directions");
+      clear_under_traffic(counting, qps[10], 0);
+      clear_under_traffic(counting, qps[10], 41);
+      clear_under_traffic(counting, qps[10], 130);
+      check_counters("after clears under traffic");
+
+      phase("counter reads against a clear");
+      for (int k = 0; k < NUM_COUNTERS; k++) begin
+        queue_counting_traffic(counting, qps[10], 8);
+        wait_idle("reads against a clear");
+        clear_against_read(k);
+      end
+      check_counters("after reads against a clear");
+
       phase("final checks");
       check_counters("registers");
       check_state("registers");
@@ -2506,6 +2876,7 @@
     task test_reset_core();
       int qps[$];
       bit [31:0] value;
+      int clear_cycles;
       phase("setup");
       qps = '{12, 33, 54, 75, 96};
       common_setup(qps, 1, 2, 4, 1);
@@ -2563,7 +2934,7 @@
       join
       if (value != 2) fail($sformatf("MTU read 0x%08h across a core reset, expected the reset value 2", value));
       model.reset_settings();
-      model.clear_counters();
+      model.reset_core_counters();
       reg_expect(ADDR_PARTITION_KEY, 32'hFFFF, "PARTITION_KEY after a core reset");
       reg_expect(ADDR_SEED_LO, 0, "SEED_LO after a core reset");
       reg_expect(ADDR_TEMPLATE, 0, "TEMPLATE0 after a core reset");
@@ -2580,6 +2951,18 @@
       check_counters("after a quiet core reset");
       check_state("contexts after core resets");
 
+      phase("counter clear across a core reset");
+      wait_idle("quiet");
+      counter_clear(1);
+      clear_cycles = access_cycles;
+      check_counters("after a quiet clear");
+      $display("[%0t] a quiet counter clear takes %0d core cycles", $time, clear_cycles);
+      for (int delay = 1; delay <= clear_cycles + 1; delay++) clear_across_core_reset(qps, delay, 0);
+      clear_across_core_reset(qps, -1, 0);
+      clear_across_core_reset(qps, 2, 1);
+      clear_across_core_reset(qps, clear_cycles / 2, 1);
+      clear_across_core_reset(qps, -1, 1);
+
       phase("traffic after the resets");
       queue_mixed_traffic(qps, 30, 5);
       wait_idle("after resets");
@@ -2591,6 +2974,7 @@
       int qps[$];
       rsp_model snapshot;
       bit [31:0] value;
+      int clear_cycles;
       phase("setup");
       qps = '{40, 81, 122, 163};
       common_setup(qps, 1, 4, 4);
@@ -2621,7 +3005,8 @@
         rx_queue.push_back(p);
       end
       reg_access(0, ADDR_TX_PACKETS, 0, value, 1);
-      if (value > tb_tx_packets) fail($sformatf("TX_PACKETS read %0d in the first cycle after a packet reset", value));
+      if (value > model.packet_counters.tx_packets)
+        fail($sformatf("TX_PACKETS read %0d in the first cycle after a packet reset", value));
       wait_egress_quiet(400);
       wait_idle("fresh QP after a cut");
       if (tx_cut_frames == 0) fail("the packet reset left no cut egress packet");
@@ -2631,7 +3016,22 @@
       reset_case_retry("mid-packet reset");
       check_counters("after the retry");
 
+      phase("counter clear across a packet reset");
+      wait_idle("quiet");
+      counter_clear(1);
+      clear_cycles = access_cycles;
+      check_counters("after a quiet clear");
+      $display("[%0t] a quiet counter clear takes %0d core cycles", $time, clear_cycles);
+      for (int delay = 0; delay <= clear_cycles; delay++) clear_across_packet_reset(qps, delay, 0);
+      clear_across_packet_reset(qps, -1, 0);
+      clear_across_packet_reset(qps, -1, 1);
+
+      phase("counter accesses while the packet reset is held");
+      clear_during_packet_reset(qps, 0);
+      clear_during_packet_reset(qps, 1);
+
       phase("final checks");
+      check_counters("reset_pkt");
       check_state("reset_pkt");
     endtask
 
--- a/tb/rsp_ref_model.sv
+++ b/tb/rsp_ref_model.sv
@@ -60,6 +60,17 @@
     int unsigned duplicates;
   } core_counters_t;
 
+  typedef struct {
+    int unsigned rx_packets;
+    int unsigned rx_icrc_drops;
+    int unsigned rx_unsupported;
+    int unsigned rx_payload_bytes;
+    int unsigned tx_packets;
+    int unsigned tx_beats;
+  } packet_counters_t;
+
+  localparam int NUM_COUNTERS = 12;
+
   localparam bit [7:0] OPCODE_READ_FIRST = 8'h0D;
   localparam bit [7:0] OPCODE_READ_MIDDLE = 8'h0E;
   localparam bit [7:0] OPCODE_READ_LAST = 8'h0F;
@@ -126,6 +137,41 @@
     return 0;
   endfunction
 
+  // Pick counter k in register order, the six core counters first
+  function automatic int unsigned counter_of(core_counters_t core, packet_counters_t packet, int k);
+    case (k)
+      0: return core.requests;
+      1: return core.acks;
+      2: return core.naks;
+      3: return core.reads;
+      4: return core.atomics;
+      5: return core.duplicates;
+      6: return packet.rx_packets;
+      7: return packet.rx_icrc_drops;
+      8: return packet.rx_unsupported;
+      9: return packet.rx_payload_bytes;
+      10: return packet.tx_packets;
+      default: return packet.tx_beats;
+    endcase
+  endfunction
+
+  function automatic string counter_name(int k);
+    case (k)
+      0: return "REQUESTS";
+      1: return "ACKS";
+      2: return "NAKS";
+      3: return "READS";
+      4: return "ATOMICS";
+      5: return "DUPLICATES";
+      6: return "RX_PACKETS";
+      7: return "RX_ICRC_DROPS";
+      8: return "RX_UNSUPPORTED";
+      9: return "RX_PAYLOAD_BYTES";
+      10: return "TX_PACKETS";
+      default: return "TX_BEATS";
+    endcase
+  endfunction
+
   function automatic bit [63:0] make_context(bit [23:0] psn, bit [23:0] msn, bit [5:0] count, bit nak,
                                              bit atomic_enable, bit [7:0] shadow_index);
     return {shadow_index, atomic_enable, nak, count, msn, psn};
@@ -190,6 +236,7 @@
     bit emit;
 
     core_counters_t counters;
+    packet_counters_t packet_counters;
     int errors;
     string last_error;
 
@@ -199,7 +246,8 @@
       emit = 1;
       errors = 0;
       last_error = "";
-      clear_counters();
+      reset_core_counters();
+      reset_packet_counters();
     endfunction
 
     function void reset_settings();
@@ -211,10 +259,48 @@
       foreach (header_template[i]) header_template[i] = 8'h00;
     endfunction
 
-    function void clear_counters();
+    function void reset_core_counters();
       counters = '{default: 0};
     endfunction
 
+    function void reset_packet_counters();
+      packet_counters = '{default: 0};
+    endfunction
+
+    // Apply a write of COUNTER_CLEAR, which acts on bit 0 alone
+    function void write_counter_clear(bit [31:0] data);
+      if (!data[0]) return;
+      reset_core_counters();
+      reset_packet_counters();
+    endfunction
+
+    // COUNTER_CLEAR is write-only
+    function bit [31:0] read_counter_clear();
+      return 0;
+    endfunction
+
+    function int unsigned counter_value(int k);
+      return counter_of(counters, packet_counters, k);
+    endfunction
+
+    // Take over a counter value, where the design was free to choose it
+    function void set_counter_value(int k, int unsigned value);
+      case (k)
+        0: counters.requests = value;
+        1: counters.acks = value;
+        2: counters.naks = value;
+        3: counters.reads = value;
+        4: counters.atomics = value;
+        5: counters.duplicates = value;
+        6: packet_counters.rx_packets = value;
+        7: packet_counters.rx_icrc_drops = value;
+        8: packet_counters.rx_unsupported = value;
+        9: packet_counters.rx_payload_bytes = value;
+        10: packet_counters.tx_packets = value;
+        default: packet_counters.tx_beats = value;
+      endcase
+    endfunction
+
     // Copy settings, state and counters, leaving the response queues empty
     function rsp_model clone();
       rsp_model copy;
@@ -229,6 +315,7 @@
       copy.target_word = target_word;
       copy.saved_word = saved_word;
       copy.counters = counters;
+      copy.packet_counters = packet_counters;
       copy.emit = 0;
       return copy;
     endfunction
