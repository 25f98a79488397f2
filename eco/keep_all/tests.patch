diff -ru a/tb/abt_top_tb.sv b/tb/abt_top_tb.sv
--- a/tb/abt_top_tb.sv
+++ b/tb/abt_top_tb.sv
@@ -137,9 +137,11 @@
   longint edge_count = 0;
   logic [3:0] rst_samples = '1;
   longint reset_fall_edge = 0;
+  realtime clk_edge_time [64];
 
   always @(posedge clk) begin
     edge_count = edge_count + 1;
+    clk_edge_time[edge_count % 64] = $realtime;
     if (rst_n !== 1'b1 && rst_samples[0] === 1'b1)
       reset_fall_edge = edge_count;
     rst_samples = {rst_samples[2:0], rst_n};
@@ -148,9 +150,22 @@
   longint ring_edge = 0;
   logic [3:0] ring_rst_samples = '1;
 
+  // CONTROL[1] as the node holds it, and the ring edges at which it changed. The times stand in a queue
+  // of their own because the simulator truncates a real member of a struct.
+  bit control_keep_all = 1'b0;
+  bit keep_all_settled = 1'b0;
+  bit keep_all_change_next = 1'b0;
+  realtime keep_all_change_time[$];
+  bit keep_all_change_value[$];
+
   always @(posedge ring_clk) begin
     ring_edge = ring_edge + 1;
     ring_rst_samples = {ring_rst_samples[2:0], ring_rst_n};
+    if (keep_all_change_next) begin
+      keep_all_change_time.push_back($realtime);
+      keep_all_change_value.push_back(control_keep_all);
+      keep_all_change_next = 1'b0;
+    end
   end
 
   // Failures
@@ -203,6 +218,7 @@
     int tag;
     logic [LANES-1:0] file_lanes;
     logic [16*LANES-1:0] file_grad;
+    bit first_after_reset;
   } expect_t;
 
   beat_t beat_queue[$];
@@ -299,6 +315,11 @@
   int cover_large_equal = 0;
   int cover_transfer_at_b3 = 0;
   int cover_wrap_told = 0;
+  int cover_keep_all_beats = 0;
+  int cover_keep_all_window = 0;
+  int cover_keep_all_window_new = 0;
+  int cover_keep_all_first_beat = 0;
+  int keep_all_change_count = 0;
   int mask_writes = 0;
   int stat_loads = 0;
 
@@ -424,6 +445,7 @@
                        edge_count - reset_fall_edge + 1));
       end else begin
         item = expect_queue.pop_front();
+        resolve_keep_all(item);
         compare_gradient(item);
         late_item = item;
         late_pending = grad_data === item.grad;
@@ -478,6 +500,71 @@
     end
   endtask
 
+  // The value of keep_all that a beat must have used. A change at ring edge T is taken by every beat
+  // accepted after T, may be taken by the beats at the last clk edge at or before T and the edge before
+  // that, and by no earlier beat. Every lane of the beat must use the same value.
+  task automatic resolve_keep_all(inout expect_t item);
+    realtime accept_time;
+    realtime bound_time;
+    bit allow_clear;
+    bit allow_set;
+    int matched_mask;
+    int matched_all;
+    logic [16*LANES-1:0] grad_all;
+
+    accept_time = clk_edge_time[item.accept_edge % 64];
+    bound_time = clk_edge_time[(item.accept_edge + 2) % 64];
+    while (keep_all_change_time.size() != 0 && keep_all_change_time[0] < accept_time) begin
+      keep_all_settled = keep_all_change_value.pop_front();
+      void'(keep_all_change_time.pop_front());
+    end
+    allow_set = keep_all_settled;
+    allow_clear = !keep_all_settled;
+    foreach (keep_all_change_time[i]) begin
+      if (keep_all_change_time[i] < bound_time) begin
+        allow_set |= keep_all_change_value[i];
+        allow_clear |= !keep_all_change_value[i];
+      end
+    end
+    if (!allow_set)
+      return;
+
+    grad_all = item.grad;
+    for (int i = 0; i < LANES; i++)
+      if (!item.keep[i])
+        grad_all[16*i +: 16] = abt_ref::lane(item.s[32*i +: 32], item.dp[32*i +: 32], item.l, item.d, 1'b1);
+    if (grad_all !== item.grad && allow_clear)
+      cover_keep_all_window++;
+
+    if (!allow_clear || grad_data === grad_all) begin
+      if (grad_all !== item.grad) begin
+        if (allow_clear)
+          cover_keep_all_window_new++;
+        else
+          cover_keep_all_beats++;
+        if (item.first_after_reset && !allow_clear)
+          cover_keep_all_first_beat++;
+      end
+      item.grad = grad_all;
+      item.keep = '1;
+    end else if (grad_data !== item.grad) begin
+      matched_mask = 0;
+      matched_all = 0;
+      for (int i = 0; i < LANES; i++) begin
+        if (grad_data[16*i +: 16] === item.grad[16*i +: 16])
+          matched_mask++;
+        else if (grad_data[16*i +: 16] === grad_all[16*i +: 16])
+          matched_all++;
+      end
+      if (matched_mask + matched_all == LANES)
+        fail($sformatf("the beat accepted at edge %0d mixes both values of keep_all (%0d lanes match keep_all only)",
+                       item.accept_edge, matched_all));
+      else
+        fail($sformatf("the beat accepted at edge %0d, inside the window of a keep_all change, matches neither value",
+                       item.accept_edge));
+    end
+  endtask
+
   task automatic compare_gradient(input expect_t item);
     int latency;
     int shown;
@@ -630,8 +717,10 @@
     logic [10:0] word;
     logic [7:0] banks;
     expect_t item;
+    bit first_beat;
 
     next_edge = edge_count + 1;
+    first_beat = 1'b0;
     reset_now = (edge_count >= SYNC_STAGES) && (rst_samples[SYNC_STAGES - 1] !== 1'b1);
 
     if (!model_valid) begin
@@ -695,8 +784,10 @@
       end
       if (score_ready === 1'b1 && !first_seen[2]) begin
         first_seen[2] = 1'b1;
-        if (score_hs)
+        if (score_hs) begin
           cover_first_access++;
+          first_beat = 1'b1;
+        end
       end
       if (score_hs && next_edge - last_reset == 4)
         cover_beat_at_b5++;
@@ -819,6 +910,7 @@
       item.tag = beat.tag;
       item.file_lanes = beat.file_lanes;
       item.file_grad = beat.file_grad;
+      item.first_after_reset = first_beat;
       for (int i = 0; i < LANES; i++)
         item.grad[16*i +: 16] = abt_ref::lane(beat.s[32*i +: 32], beat.dp[32*i +: 32], item.l, item.d, keep[i]);
       if (wrap_told(item))
@@ -913,6 +1005,8 @@
   bit ring_valid_model = 1'b0;
   bit ring_reset_previous = 1'b0;
   bit control_hold = 1'b0;
+  bit keep_all_write_waiting = 1'b0;
+  bit keep_all_write_value = 1'b0;
   bit ring_junk = 1'b0;
   int cover_ring_first_access = 0;
   int cover_ring_drops = 0;
@@ -956,11 +1050,26 @@
     bit present;
     bit request;
     logic [47:0] flit;
+    bit keep_all_next;
 
     next_edge = ring_edge + 1;
     reset_now = (ring_edge >= SYNC_STAGES) && (ring_rst_samples[SYNC_STAGES - 1] !== 1'b1);
     ring_check_output();
 
+    // CONTROL[1] after the coming edge: a ring reset clears it, else a write registered at the last edge
+    // sets it
+    keep_all_next = control_keep_all;
+    if (reset_now)
+      keep_all_next = 1'b0;
+    else if (keep_all_write_waiting)
+      keep_all_next = keep_all_write_value;
+    keep_all_write_waiting = 1'b0;
+    if (keep_all_next != control_keep_all) begin
+      control_keep_all = keep_all_next;
+      keep_all_change_next = 1'b1;
+      keep_all_change_count++;
+    end
+
     // Drive ring_in for the next edge
     present = 1'b0;
     request = 1'b0;
@@ -1004,6 +1113,10 @@
       if (request) begin
         ring_sent = 1'b1;
         expect_ring_output(flit, next_edge);
+        if (flit[47:43] == 5'd0 && !flit[41] && flit[40] && flit[39:32] == ADDR_CONTROL) begin
+          keep_all_write_waiting = 1'b1;
+          keep_all_write_value = flit[1];
+        end
       end
     end
   end
@@ -1055,7 +1168,7 @@
           hold_settle_time = 1.0e12;
         end
       end else begin
-        out_flit[31:0] = {31'd0, control_hold};
+        out_flit[31:0] = {30'd0, control_keep_all, control_hold};
       end
     end else begin
       // Counters answer after the core handshake, and other addresses are given the same window
@@ -1477,6 +1590,7 @@
   task automatic test_mask();
     logic [63:0] data;
     int col;
+    bit error;
 
     load_rows(0, 127);
     write_rows(0, 15);
@@ -1577,6 +1691,35 @@
       push_beat($urandom_range(15, 0), $urandom_range(1023, 0), 0, $urandom_range(2, 0) == 0 ? 1 : 0);
     wait_drained(10000);
 
+    // keep_all toggled under traffic, first over random masks with writes into the rows being read, then
+    // over all-zero masks, which were written while keep_all was set
+    live_rows = 16;
+    traffic_on = 1'b1;
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int i = 0; i < 24; i++) begin
+        wait_cycles($urandom_range(30, 1));
+        ring_write(ADDR_CONTROL, {30'd0, 1'(i % 2 == pass), 1'b0}, error);
+        if (pass == 0)
+          for (int j = 0; j < 2; j++)
+            push_write($urandom_range(255, 0), random_word(), $urandom_range(5, 0));
+      end
+      if (pass == 0) begin
+        ring_write(ADDR_CONTROL, 32'h2, error);
+        for (int word = 0; word < 256; word++)
+          push_write(word, '0, 0);
+        wait_ports_drained(3000);
+        wait_cycles(40);
+      end
+    end
+    ring_write(ADDR_CONTROL, 32'h0, error);
+    wait_cycles(20);
+    traffic_on = 1'b0;
+    wait_drained(2000);
+
+    require(keep_all_change_count, "changes of keep_all");
+    require(cover_keep_all_beats, "beats that used keep_all where a mask bit is 0");
+    require(cover_keep_all_window, "beats in the window of a keep_all change where the values differ");
+    require(cover_keep_all_window_new, "beats in that window that took the new value");
     require(cover_mask_same_edge, "writes at the edge of a beat reading the word");
     require(cover_mask_bypass, "beats reading a word whose write waits");
     require(cover_mask_long_wait, "writes waiting 100 cycles or more");
@@ -1924,6 +2067,11 @@
   // Each reset alone and both together, in mid-traffic
   task automatic test_resets();
     int resets_before;
+    int pulse_before;
+    logic [31:0] value;
+    logic [47:0] reply;
+    bit error;
+    bit dropped;
 
     write_rows(0, 31);
     load_rows(0, 127);
@@ -1992,6 +2140,103 @@
       wait_drained(2000);
     end
 
+    // Resets with keep_all set, in mid-traffic: each alone and both together. After a ring reset the
+    // first ring access, at the first edge that takes flits again, reads CONTROL or sets keep_all again.
+    write_rows(0, 31);
+    wait_drained(2000);
+    traffic_on = 1'b1;
+    scratch_on = 1'b1;
+    ring_background = 1'b1;
+    wait_cycles(50);
+    for (int k = 0; k < 6; k++) begin
+      int ring_first_before;
+      stop_ring_background();
+      if (!control_keep_all)
+        ring_write(ADDR_CONTROL, 32'h2, error);
+      ring_background = 1'b1;
+      wait_cycles($urandom_range(60, 20));
+
+      resets_before = cover_first_access;
+      ring_first_before = cover_ring_first_access;
+      case (k % 3)
+        0: begin
+          // The second time keep_all is cleared during the reset, which the core takes once out of it
+          if (k == 3)
+            stop_ring_background();
+          fork
+            core_reset(32);
+            if (k == 3) begin
+              wait (rst_n === 1'b0);
+              ring_write(ADDR_CONTROL, 32'h0, error);
+              if (rst_n !== 1'b0)
+                fail("testbench error: the CONTROL write outlasted the core reset");
+            end
+          join
+          ring_background = 1'b1;
+        end
+        default: begin
+          stop_ring_background();
+          ring_junk = 1'b1;
+          fork
+            if (k % 3 == 2)
+              core_reset(32);
+            begin
+              #(clock_period * $urandom_range(20, 0));
+              ring_reset(4);
+            end
+            begin
+              wait (ring_rst_n === 1'b0);
+              repeat (2) @(posedge ring_clk);
+              if (k < 3) begin
+                ring_read(ADDR_CONTROL, value);
+                if (value !== 32'h0)
+                  fail($sformatf("CONTROL reads %h at the first edge after a ring reset", value));
+              end else begin
+                ring_write(ADDR_CONTROL, 32'h2, error);
+              end
+            end
+          join
+          ring_junk = 1'b0;
+          if (cover_ring_first_access != ring_first_before + 1)
+            fail("the ring access did not go at the first edge after the ring reset");
+          ring_background = 1'b1;
+        end
+      endcase
+      wait_cycles(80);
+      if (k % 3 != 1 && cover_first_access != resets_before + 3)
+        fail("a port did not accept in the first cycle of its ready after reset");
+    end
+    stop_ring_background();
+    ring_write(ADDR_CONTROL, 32'h0, error);
+
+    // A CONTROL write registered at the first edge that samples the ring reset: keep_all is set for one
+    // ring_clk cycle and the response is lost
+    pulse_before = cover_keep_all_beats;
+    for (int k = 0; k < 4; k++) begin
+      wait_cycles($urandom_range(40, 10));
+      fork
+        ring_access(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_CONTROL, {30'($urandom), 2'b10}), RING_LOCAL, reply, dropped);
+        begin
+          wait (ring_sent);
+          #(0.3);
+          ring_rst_n = 1'b0;
+          #(RING_PERIOD * 4);
+          ring_rst_n = 1'b1;
+        end
+      join
+      if (!dropped)
+        fail("a CONTROL write registered as the ring reset began was answered");
+      ring_read(ADDR_CONTROL, value);
+      if (value !== 32'h0)
+        fail($sformatf("CONTROL reads %h after a write registered as the ring reset began", value));
+    end
+    wait_cycles(40);
+    require(cover_keep_all_beats - pulse_before, "beats inside a one-cycle keep_all pulse before a ring reset");
+    traffic_on = 1'b0;
+    scratch_on = 1'b0;
+    wait_drained(5000);
+
+    require(cover_keep_all_first_beat, "first beats after a core reset with keep_all set");
     require(cover_write_dropped, "waiting writes dropped by reset");
     require(cover_load_dropped, "waiting loads dropped by reset");
     require(cover_reset_drops, "beats dropped by reset");
@@ -2022,10 +2267,29 @@
     ring_read(ADDR_CONTROL, value);
     ring_write(ADDR_CONTROL, 32'hffff_fffe, error);
     ring_read(ADDR_CONTROL, value);
+    if (value !== 32'h2)
+      fail($sformatf("CONTROL reads %h after a write of fffffffe", value));
     ring_write(ADDR_CONTROL, 32'hffff_ffff, error);
     ring_read(ADDR_CONTROL, value);
+    if (value !== 32'h3)
+      fail($sformatf("CONTROL reads %h after a write of ffffffff", value));
     ring_write(ADDR_CONTROL, 32'h0000_0000, error);
     ring_read(ADDR_CONTROL, value);
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL reads %h after a write of 0", value));
+
+    // Bits 1 and 0 read back, every other bit reads 0
+    for (int i = 0; i < 16; i++) begin
+      logic [31:0] data;
+      data = (i < 8) ? {$urandom_range(1, 0) == 1 ? 30'h3fff_ffff : 30'd0, 2'(i)} : $urandom;
+      ring_write(ADDR_CONTROL, data, error);
+      if (error)
+        fail($sformatf("a write of %h to CONTROL gave an error", data));
+      ring_read(ADDR_CONTROL, value);
+      if (value !== {30'd0, data[1:0]})
+        fail($sformatf("CONTROL reads %h after a write of %h", value, data));
+    end
+    ring_write(ADDR_CONTROL, 32'h0, error);
 
     // Unknown addresses and read-only registers
     foreach (unknown[i]) begin
@@ -2077,6 +2341,20 @@
     wait_cycles(100);
     ring_read(ADDR_CONTROL, value);
 
+    // keep_all survives a core reset alone, and a ring reset alone clears it
+    ring_write(ADDR_CONTROL, 32'h2, error);
+    wait_cycles(40);
+    core_reset(32);
+    wait_cycles(100);
+    ring_read(ADDR_CONTROL, value);
+    if (value !== 32'h2)
+      fail($sformatf("CONTROL reads %h after a core reset with keep_all set", value));
+    ring_reset(4);
+    wait_cycles(100);
+    ring_read(ADDR_CONTROL, value);
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL reads %h after a ring reset with keep_all set", value));
+
     // Waiting bits of STATUS during a column pass
     traffic_on = 1'b0;
     wait_drained(2000);
@@ -2100,6 +2378,7 @@
   task automatic test_crossing();
     logic [47:0] reply;
     bit dropped;
+    bit error;
     logic [7:0] addr;
     logic [7:0] other;
 
@@ -2111,6 +2390,9 @@
     traffic_on = 1'b1;
     wait_cycles(200);
 
+    // keep_all stays set through the core resets alone, and each ring reset below clears it again
+    ring_write(ADDR_CONTROL, 32'h2, error);
+
     // Core reset alone: one coherent value
     for (int phase = 0; phase < 12; phase++) begin
       for (int part = 0; part < 3; part++) begin
@@ -2134,6 +2416,7 @@
     for (int phase = 0; phase < 20; phase++) begin
       addr = ADDR_BEATS + 8'(phase % 3);
       other = ADDR_BEATS + 8'((phase + 1) % 3);
+      ring_write(ADDR_CONTROL, 32'h2, error);
       ring_read(other, reply[31:0]);
       ring_read(addr, reply[31:0]);
       ring_read(other, reply[31:0]);
@@ -2154,6 +2437,7 @@
     // Both together
     for (int phase = 0; phase < 12; phase++) begin
       addr = ADDR_BEATS + 8'(phase % 3);
+      ring_write(ADDR_CONTROL, 32'h2, error);
       fork
         ring_access(make_flit(0, 1'b0, 1'b0, 1'b0, addr, $urandom), RING_LOCAL, reply, dropped);
         begin
@@ -2233,6 +2517,20 @@
         ring_write(ADDR_CONTROL, 32'h0, error);
         ring_background = 1'b1;
       end
+
+      // keep_all on and off through the mixture, at times in one write with hold
+      if (segment % 4 == 1) begin
+        stop_ring_background();
+        ring_write(ADDR_CONTROL, {30'd0, 1'(segment % 8 == 1), 1'b0}, error);
+        ring_background = 1'b1;
+      end
+      if (segment % 20 == 15) begin
+        stop_ring_background();
+        ring_write(ADDR_CONTROL, 32'h3, error);
+        wait_cycles(5 + segment);
+        ring_write(ADDR_CONTROL, 32'h2, error);
+        ring_background = 1'b1;
+      end
       while (beat_queue.size() > 8)
         @(posedge clk);
     end
@@ -2312,6 +2610,9 @@
     $display("  %s: %0d", "statistics loads", stat_loads);
     $display("  %s: %0d", "counter reads", cover_counter_reads);
     $display("  %s: %0d", "core resets", core_resets);
+    $display("  %s: %0d", "keep_all changes", keep_all_change_count);
+    $display("  %s: %0d", "beats that used keep_all", cover_keep_all_beats + cover_keep_all_window_new);
+    $display("  %s: %0d", "beats in a keep_all window", cover_keep_all_window);
     $display("  %s: %0d", "edges", edge_count);
     if (gradients_checked == 0 && test_name != "ring")
       fail("no gradient was checked");
