diff -ru a/tb/abt_top_tb.sv b/tb/abt_top_tb.sv
--- a/tb/abt_top_tb.sv
+++ b/tb/abt_top_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [7:0] ADDR_BEATS = 8'h10;
   localparam logic [7:0] ADDR_STALLS = 8'h11;
   localparam logic [7:0] ADDR_STATUS = 8'h12;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   // Run options
   string test_name = "workload";
@@ -158,8 +159,11 @@
   realtime keep_all_change_time[$];
   bit keep_all_change_value[$];
 
+  realtime ring_edge_time [64];
+
   always @(posedge ring_clk) begin
     ring_edge = ring_edge + 1;
+    ring_edge_time[ring_edge % 64] = $realtime;
     ring_rst_samples = {ring_rst_samples[2:0], ring_rst_n};
     if (keep_all_change_next) begin
       keep_all_change_time.push_back($realtime);
@@ -347,6 +351,20 @@
   counters_t counter_history[$];
   bit history_on = 1'b0;
 
+  // STATUS before each clk edge while a clearing write of STATUS is outstanding, with the overflow or the
+  // core reset at that edge. The response's data name the clearing edge: one at which STATUS held them.
+  typedef struct {
+    logic [31:0] status;
+    bit overflow;
+    bit reset;
+  } clear_step_t;
+
+  clear_step_t clear_history[$];
+  bit clear_on = 1'b0;
+  // After a dropped clearing write whose clear the bench cannot place, the next STATUS read may show
+  // either value of bit 0, and the model takes the one read
+  bit status_bit0_free = 1'b0;
+
   function automatic logic [31:0] status_value();
     return {18'd0, 6'(credits), 5'd0, stat_full, mask_full, sticky};
   endfunction
@@ -718,6 +736,8 @@
     logic [7:0] banks;
     expect_t item;
     bit first_beat;
+    logic [31:0] status_before;
+    bit overflow;
 
     next_edge = edge_count + 1;
     first_beat = 1'b0;
@@ -728,6 +748,8 @@
         return;
       model_valid = 1'b1;
     end
+    status_before = status_value();
+    overflow = 1'b0;
 
     if (reset_now) begin
       if (score_hs || mask_hs || stat_hs)
@@ -766,6 +788,8 @@
       last_reset = next_edge;
       watch_first = 1'b1;
       first_seen = '{default: 1'b0};
+      if (clear_on)
+        clear_history.push_back('{status: status_before, overflow: 1'b0, reset: 1'b1});
       set_expectations(next_edge);
       return;
     end
@@ -938,12 +962,15 @@
     if (grad_credit) begin
       if (credits + 1 > CREDITS) begin
         sticky = 1'b1;
+        overflow = 1'b1;
         cover_sticky++;
       end else begin
         credits++;
       end
     end
 
+    if (clear_on)
+      clear_history.push_back('{status: status_before, overflow: overflow, reset: 1'b0});
     set_expectations(next_edge);
   endtask
 
@@ -1033,6 +1060,42 @@
   logic [47:0] out_mask = '0;
   int out_counter = 0;
   bit read_saw_reset = 1'b0;
+  longint last_response_edge = 0;
+
+  // Clearing writes of STATUS
+  localparam int OUT_CLEAR = 4;
+  localparam real CLEAR_MARGIN = 0.05;
+  // At the nominal clocks a clearing write to an idle node registered at ring edge e answers in cycle
+  // e+6, and a ring reset sampled from e+1 to e+4 drops the response after the clear
+  localparam int CLEAR_RESPONSE_EDGES = 6;
+  longint clear_edge_in = 0;
+  bit clear_saw_reset = 1'b0;
+  int cover_clear_writes = 0;
+  int cover_clear_set = 0;
+  int cover_overflow_at_clear = 0;
+  int cover_clears_across_reset = 0;
+  int cover_clear_dropped_cleared = 0;
+  int cover_clear_dropped_kept = 0;
+  int cover_clear_dropped_either = 0;
+  int cover_status_writes_plain = 0;
+  int clear_latency_min = 1000;
+  int clear_latency_max = 0;
+
+  // A request for this node put on ring_in while the node still handles another, against the ring rule
+  bit intrude_on = 1'b0;
+  longint intrude_edge = 0;
+  longint intruded_edge = 0;
+  logic [47:0] intrude_flit = '0;
+  int cover_intruders = 0;
+  bit junk_status_clear = 1'b0;
+
+  function automatic bit nominal_clocks();
+    return int'(period_ns * 1000.0) == 889;
+  endfunction
+
+  function automatic logic [31:0] control_read(input bit keep_all, input bit hold);
+    return {METAL_REVISION, 22'd0, keep_all, hold};
+  endfunction
 
   function automatic logic [47:0] make_flit(input int hop, input bit error, input bit response, input bit write,
                                             input logic [7:0] addr, input logic [31:0] data);
@@ -1078,8 +1141,18 @@
       present = 1'b1;
       request = 1'b1;
       flit = ring_flit;
+    end else if (intrude_on && next_edge == intrude_edge && !reset_now) begin
+      if (!out_pending)
+        fail("testbench error: the node was idle when the intruding request came");
+      present = 1'b1;
+      flit = intrude_flit;
+      intrude_on = 1'b0;
+      intruded_edge = next_edge;
+      cover_intruders++;
     end else if (ring_junk && reset_now) begin
       present = 1'b1;
+      if (junk_status_clear)
+        flit = make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, $urandom | 32'h1);
       ring_junk_flits++;
     end
     ring_in_valid = present;
@@ -1104,6 +1177,13 @@
         ring_request = 1'b0;
         history_on = 1'b0;
         cover_ring_drops++;
+        if (clear_on) begin
+          automatic longint edge_in = clear_edge_in;
+          automatic longint node_reset_edge = next_edge;
+          fork
+            resolve_dropped_clear(edge_in, node_reset_edge);
+          join_none
+        end
       end
       out_pending = 1'b0;
     end else begin
@@ -1168,8 +1248,22 @@
           hold_settle_time = 1.0e12;
         end
       end else begin
-        out_flit[31:0] = {30'd0, control_keep_all, control_hold};
+        out_flit[31:0] = control_read(control_keep_all, control_hold);
       end
+    end else if (addr == ADDR_STATUS && write && !data[0]) begin
+      out_exact = 1'b1;
+      out_flit[31:0] = data;
+      cover_status_writes_plain++;
+    end else if (addr == ADDR_STATUS && write) begin
+      // A clearing write answers after the core handshake, with STATUS as it stood at the clearing edge
+      out_exact = 1'b0;
+      out_mask[31:0] = '0;
+      out_counter = OUT_CLEAR;
+      clear_history.delete();
+      clear_on = 1'b1;
+      clear_edge_in = edge_in;
+      clear_saw_reset = 1'b0;
+      cover_clear_writes++;
     end else begin
       // Counters answer after the core handshake, and other addresses are given the same window
       out_exact = 1'b0;
@@ -1200,9 +1294,12 @@
         return;
       end
       out_pending = 1'b0;
+      last_response_edge = ring_edge;
       if ((ring_out_data & out_mask) !== (out_flit & out_mask))
         fail($sformatf("ring flit %h, expected %h (compared bits %h)", ring_out_data, out_flit, out_mask));
-      if (out_counter != 0)
+      if (out_counter == OUT_CLEAR)
+        check_clear(ring_out_data[31:0]);
+      else if (out_counter != 0)
         check_counter(out_counter, ring_out_data[31:0]);
       ring_progress(ring_out_data);
     end else if (ring_out_valid !== 1'b0) begin
@@ -1215,6 +1312,7 @@
         ring_done = 1'b1;
         ring_request = 1'b0;
         history_on = 1'b0;
+        clear_on = 1'b0;
       end
     end
   endtask
@@ -1226,7 +1324,8 @@
       case (which)
         1: found |= counter_history[i].beats == int'(value);
         2: found |= counter_history[i].stalls == int'(value);
-        default: found |= counter_history[i].status == value;
+        default: found |= counter_history[i].status == value
+                          || (status_bit0_free && (counter_history[i].status | 32'd1) == (value | 32'd1));
       endcase
     end
     if (which == 3 && (value[1] || value[2]))
@@ -1236,6 +1335,111 @@
     history_on = 1'b0;
     if (!found)
       fail($sformatf("counter read %0d returned %h, which the counter never held during the read", which, value));
+    if (which == 3 && status_bit0_free) begin
+      status_bit0_free = 1'b0;
+      if (!value[0])
+        sticky = 1'b0;
+    end
+  endtask
+
+  // The clearing edge is one before which STATUS held the returned value. From it the bit is clear, unless
+  // a return overflows at that edge or later, and a core reset clears it again.
+  task automatic check_clear(input logic [31:0] value);
+    int candidates;
+    int last_candidate;
+    bit after;
+    bit agreed;
+    bit state;
+
+    candidates = 0;
+    last_candidate = 0;
+    after = 1'b0;
+    agreed = 1'b1;
+    foreach (clear_history[i]) begin
+      if (clear_history[i].reset || clear_history[i].status !== value)
+        continue;
+      state = clear_history[i].overflow;
+      for (int j = i + 1; j < clear_history.size(); j++) begin
+        if (clear_history[j].reset)
+          state = 1'b0;
+        else if (clear_history[j].overflow)
+          state = 1'b1;
+      end
+      if (candidates != 0 && state != after)
+        agreed = 1'b0;
+      after = state;
+      last_candidate = i;
+      candidates++;
+    end
+
+    clear_on = 1'b0;
+    if (clear_saw_reset)
+      cover_clears_across_reset++;
+    if (int'(ring_edge - clear_edge_in) < clear_latency_min)
+      clear_latency_min = int'(ring_edge - clear_edge_in);
+    if (int'(ring_edge - clear_edge_in) > clear_latency_max)
+      clear_latency_max = int'(ring_edge - clear_edge_in);
+    if (candidates == 0) begin
+      fail($sformatf("a clearing write of STATUS returned %h, which STATUS never held during the write", value));
+      return;
+    end
+    if (!agreed) begin
+      fail($sformatf("testbench error: STATUS held %h before clearing edges with different outcomes", value));
+      return;
+    end
+    if (value[0] && !after)
+      cover_clear_set++;
+    if (candidates == 1 && clear_history[last_candidate].overflow)
+      cover_overflow_at_clear++;
+    sticky = after;
+  endtask
+
+  // A clearing write that a ring reset dropped. The core clears if a clk edge samples the request, which
+  // rises at ring edge e+2 for a write registered at edge e and falls where the ring reset takes the node.
+  // An edge within CLEAR_MARGIN of either end may sample it or not.
+  task automatic resolve_dropped_clear(input longint edge_in, input longint node_reset_edge);
+    realtime rise_time;
+    realtime fall_time;
+    bit surely;
+    bit maybe;
+    bit overflow_seen;
+
+    @(posedge ring_clk);
+    fall_time = $realtime;
+    #(CLEAR_MARGIN + 0.01);
+    surely = 1'b0;
+    maybe = 1'b0;
+    if (node_reset_edge > edge_in + 2) begin
+      if (node_reset_edge - edge_in > 60)
+        fail("testbench error: a dropped clearing write outlasted the record of ring edges");
+      rise_time = ring_edge_time[(edge_in + 2) % 64];
+      if (fall_time - rise_time > period_ns + 2.0 * CLEAR_MARGIN) begin
+        surely = 1'b1;
+        maybe = 1'b1;
+      end
+      foreach (clk_edge_time[i]) begin
+        if (clk_edge_time[i] > rise_time + CLEAR_MARGIN && clk_edge_time[i] <= fall_time - CLEAR_MARGIN)
+          surely = 1'b1;
+        if (clk_edge_time[i] > rise_time - CLEAR_MARGIN && clk_edge_time[i] <= fall_time + CLEAR_MARGIN)
+          maybe = 1'b1;
+      end
+    end
+
+    overflow_seen = 1'b0;
+    foreach (clear_history[i])
+      overflow_seen |= clear_history[i].overflow;
+    clear_on = 1'b0;
+    if (maybe && overflow_seen) begin
+      fail("testbench error: a credit overflow during a dropped clearing write");
+    end else if (surely) begin
+      sticky = 1'b0;
+      cover_clear_dropped_cleared++;
+    end else if (maybe) begin
+      status_bit0_free = sticky;
+      cover_clear_dropped_either++;
+    end else begin
+      cover_clear_dropped_kept++;
+    end
   endtask
 
   task automatic ring_progress(input logic [47:0] flit);
@@ -1427,6 +1631,8 @@
     rst_n = 1'b0;
     if (history_on)
       read_saw_reset = 1'b1;
+    if (clear_on)
+      clear_saw_reset = 1'b1;
     core_resets++;
     #(clock_period * cycles);
     rst_n = 1'b1;
@@ -2189,7 +2395,7 @@
               repeat (2) @(posedge ring_clk);
               if (k < 3) begin
                 ring_read(ADDR_CONTROL, value);
-                if (value !== 32'h0)
+                if (value !== control_read(1'b0, 1'b0))
                   fail($sformatf("CONTROL reads %h at the first edge after a ring reset", value));
               end else begin
                 ring_write(ADDR_CONTROL, 32'h2, error);
@@ -2227,7 +2433,7 @@
       if (!dropped)
         fail("a CONTROL write registered as the ring reset began was answered");
       ring_read(ADDR_CONTROL, value);
-      if (value !== 32'h0)
+      if (value !== control_read(1'b0, 1'b0))
         fail($sformatf("CONTROL reads %h after a write registered as the ring reset began", value));
     end
     wait_cycles(40);
@@ -2267,18 +2473,18 @@
     ring_read(ADDR_CONTROL, value);
     ring_write(ADDR_CONTROL, 32'hffff_fffe, error);
     ring_read(ADDR_CONTROL, value);
-    if (value !== 32'h2)
+    if (value !== control_read(1'b1, 1'b0))
       fail($sformatf("CONTROL reads %h after a write of fffffffe", value));
     ring_write(ADDR_CONTROL, 32'hffff_ffff, error);
     ring_read(ADDR_CONTROL, value);
-    if (value !== 32'h3)
+    if (value !== control_read(1'b1, 1'b1))
       fail($sformatf("CONTROL reads %h after a write of ffffffff", value));
     ring_write(ADDR_CONTROL, 32'h0000_0000, error);
     ring_read(ADDR_CONTROL, value);
-    if (value !== 32'h0)
+    if (value !== control_read(1'b0, 1'b0))
       fail($sformatf("CONTROL reads %h after a write of 0", value));
 
-    // Bits 1 and 0 read back, every other bit reads 0
+    // Bits 1 and 0 read back, bits 31 to 24 read the metal revision, every other bit reads 0
     for (int i = 0; i < 16; i++) begin
       logic [31:0] data;
       data = (i < 8) ? {$urandom_range(1, 0) == 1 ? 30'h3fff_ffff : 30'd0, 2'(i)} : $urandom;
@@ -2286,7 +2492,7 @@
       if (error)
         fail($sformatf("a write of %h to CONTROL gave an error", data));
       ring_read(ADDR_CONTROL, value);
-      if (value !== {30'd0, data[1:0]})
+      if (value !== control_read(data[1], data[0]))
         fail($sformatf("CONTROL reads %h after a write of %h", value, data));
     end
     ring_write(ADDR_CONTROL, 32'h0, error);
@@ -2347,12 +2553,12 @@
     core_reset(32);
     wait_cycles(100);
     ring_read(ADDR_CONTROL, value);
-    if (value !== 32'h2)
+    if (value !== control_read(1'b1, 1'b0))
       fail($sformatf("CONTROL reads %h after a core reset with keep_all set", value));
     ring_reset(4);
     wait_cycles(100);
     ring_read(ADDR_CONTROL, value);
-    if (value !== 32'h0)
+    if (value !== control_read(1'b0, 1'b0))
       fail($sformatf("CONTROL reads %h after a ring reset with keep_all set", value));
 
     // Waiting bits of STATUS during a column pass
@@ -2463,6 +2669,349 @@
     require(cover_ring_drops, "counter reads dropped by ring reset");
   endtask
 
+  // STATUS write-one-to-clear and the metal revision: helpers
+
+  // Sets credit_overflow with one return over the maximum, the port idle and every credit back
+  task automatic make_overflow();
+    wait_drained(2000);
+    if (credits != CREDITS)
+      fail($sformatf("testbench error: %0d credits free before an overflow", credits));
+    credit_extra = 1;
+    wait_cycles(4);
+    if (!sticky)
+      fail("testbench error: the return over the maximum set no overflow");
+  endtask
+
+  // Keeps one credit back: a beat whose return never comes
+  task automatic hold_back_credit();
+    credit_skip = 1;
+    push_beat(0, 0, 0, 0);
+    wait_drained(200);
+    credit_skip = 0;
+    if (credits != CREDITS - 1)
+      fail($sformatf("testbench error: %0d credits free with one held back", credits));
+  endtask
+
+  // Puts a request for this node on ring_in `offset` edges after the master's request, while the node
+  // still handles that one
+  task automatic intrude(input logic [47:0] flit, input int offset);
+    wait (ring_sent);
+    intrude_flit = flit;
+    intrude_edge = ring_edge + 1 + offset;
+    intrude_on = 1'b1;
+    wait (!intrude_on);
+  endtask
+
+  task automatic status_write(input logic [31:0] data);
+    bit error;
+    ring_write(ADDR_STATUS, data, error);
+    if (error)
+      fail($sformatf("a write of %h to STATUS gave an error", data));
+  endtask
+
+  // Ring accesses of the fix: the revision, both kinds of STATUS write, an overflow at the clearing edge
+  // and writes while the node is busy
+  task automatic test_status();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [47:0] reply;
+    bit error;
+    bit dropped;
+    int delay;
+    int probe;
+    int at_clear;
+    int overflow_before;
+    int overflow_after;
+    logic [31:0] control_writes [6] = '{32'hff00_0000, 32'h0000_0003, 32'hfe00_0002, 32'h0100_0001, 32'h8000_0000,
+                                         32'h0000_0000};
+
+    traffic_on = 1'b0;
+    at_clear = 0;
+    overflow_before = 0;
+    overflow_after = 0;
+    wait_drained(2000);
+
+    // CONTROL[31:24] read the metal revision, whatever is written there
+    ring_read(ADDR_CONTROL, value);
+    if (value[31:24] !== METAL_REVISION)
+      fail($sformatf("CONTROL reads %h, without metal revision %0d in bits 31 to 24", value, METAL_REVISION));
+    foreach (control_writes[i]) begin
+      ring_write(ADDR_CONTROL, control_writes[i], error);
+      if (error)
+        fail($sformatf("a write of %h to CONTROL gave an error", control_writes[i]));
+      ring_read(ADDR_CONTROL, value);
+      if (value !== control_read(control_writes[i][1], control_writes[i][0]))
+        fail($sformatf("CONTROL reads %h after a write of %h", value, control_writes[i]));
+    end
+    wait_cycles(20);
+
+    // A write with bit 0 clear is answered at once with its data and leaves the bit set
+    make_overflow();
+    for (int i = 0; i < 6; i++) begin
+      data = (i == 0) ? 32'h0 : (i == 1) ? 32'hffff_fffe : ($urandom & 32'hffff_fffe);
+      status_write(data);
+      ring_read(ADDR_STATUS, value);
+      if (!value[0])
+        fail($sformatf("a write of %h to STATUS cleared credit_overflow", data));
+    end
+
+    // A clearing write to an idle node answers in cycle e+6 at the nominal clocks
+    for (int i = 0; i < 4; i++) begin
+      make_overflow();
+      wait_cycles(20);
+      status_write(32'h1);
+      if (nominal_clocks() && last_response_edge - clear_edge_in != CLEAR_RESPONSE_EDGES)
+        fail($sformatf("a clearing write to an idle node answered in cycle e+%0d", last_response_edge - clear_edge_in));
+    end
+
+    // A clearing write returns STATUS before the clear, and a read sent after its response sees bit 0 clear
+    for (int i = 0; i < 8; i++) begin
+      if (i % 4 != 3)
+        make_overflow();
+      data = (i == 0) ? 32'h1 : (i == 1) ? 32'hffff_ffff : ($urandom | 32'h1);
+      status_write(data);
+      ring_read(ADDR_STATUS, value);
+      if (value[0])
+        fail($sformatf("STATUS reads %h after the response of a write of %h, with no overflow since", value, data));
+    end
+
+    // An overflow after the response and before the read is seen
+    for (int i = 0; i < 4; i++) begin
+      make_overflow();
+      status_write(32'h1);
+      wait_cycles(i);
+      credit_extra = 1;
+      wait_cycles(4);
+      ring_read(ADDR_STATUS, value);
+      if (!value[0])
+        fail($sformatf("STATUS reads %h after an overflow that followed the clearing write", value));
+    end
+
+    // An overflow near the clearing edge. One credit is held back first, and a return just ahead of the
+    // overflow fills the counter, so that the response tells whether the clearing edge came before the
+    // overflow, at it or after it. The overflow starts late and moves one edge a trial towards the
+    // clearing edge, and once there every fourth trial puts it three edges early.
+    delay = 30;
+    for (int trial = 0; trial < 40; trial++) begin
+      probe = (at_clear > 0 && trial % 4 == 0) ? delay - 3 : delay;
+      wait_drained(2000);
+      hold_back_credit();
+      if (sticky)
+        status_write(32'h1);
+      fork
+        ring_access(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'h1), RING_LOCAL, reply, dropped);
+        begin
+          wait (ring_sent);
+          repeat (probe) @(posedge clk);
+          credit_extra = 2;
+        end
+      join
+      if (dropped)
+        fail("a clearing write of STATUS was dropped");
+      ring_read(ADDR_STATUS, value);
+      if (reply[13:8] != 6'(CREDITS)) begin
+        if (!value[0])
+          fail($sformatf("an overflow after the clearing edge was lost (response %h)", reply));
+        overflow_after++;
+        if (probe == delay && delay > 0)
+          delay--;
+      end else if (reply[0]) begin
+        if (value[0])
+          fail($sformatf("an overflow before the clearing edge was not cleared (response %h)", reply));
+        overflow_before++;
+        if (probe == delay)
+          delay++;
+      end else begin
+        if (!value[0])
+          fail($sformatf("an overflow at the clearing edge was lost (response %h)", reply));
+        at_clear++;
+      end
+    end
+    $display("  overflows before, at and after the clearing edge: %0d, %0d, %0d", overflow_before, at_clear,
+             overflow_after);
+    if (at_clear < 3 || overflow_before == 0 || overflow_after == 0)
+      fail("the overflows did not fall before, at and after the clearing edge");
+    require(cover_overflow_at_clear, "overflows at the clearing edge of a STATUS write");
+
+    // Requests that come while the node handles a counter read or a clearing write are dropped
+    for (int offset = 1; offset <= 5; offset++) begin
+      make_overflow();
+      wait_cycles(20);
+      fork
+        ring_read(ADDR_STATUS, value);
+        intrude(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, ($urandom | 32'h1)), offset);
+      join
+      wait_cycles(20);
+      fork
+        ring_read(ADDR_BEATS + 8'(offset % 2), value);
+        intrude(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'h1), offset);
+      join
+      if (last_response_edge <= intruded_edge)
+        fail("testbench error: the response left before the intruding request");
+      ring_read(ADDR_STATUS, value);
+      if (!value[0])
+        fail($sformatf("a clearing write sent while the node was busy cleared credit_overflow (edge e+%0d)", offset));
+
+      wait_cycles(20);
+      fork
+        status_write(32'h1);
+        intrude(make_flit(0, 1'b0, 1'b0, 1'b0, ADDR_STATUS, $urandom), offset);
+      join
+      make_overflow();
+      wait_cycles(20);
+      fork
+        status_write(32'h1);
+        intrude(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'h1), offset);
+      join
+      if (last_response_edge <= intruded_edge)
+        fail("testbench error: the response left before the intruding request");
+      make_overflow();
+      wait_cycles(20);
+      fork
+        status_write(32'h1);
+        intrude(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'h0), offset);
+      join
+      ring_read(ADDR_STATUS, value);
+    end
+
+    $display("  clearing write responses: %0d to %0d ring edges after the request", clear_latency_min,
+             clear_latency_max);
+    require(cover_status_writes_plain, "STATUS writes with bit 0 clear");
+    require(cover_clear_set, "clearing writes that cleared credit_overflow");
+    require(cover_intruders, "requests sent while the node was busy");
+  endtask
+
+  // Clearing writes of STATUS against each reset alone and both together
+  task automatic test_status_resets();
+    logic [31:0] value;
+    logic [47:0] reply;
+    bit dropped;
+    string outcome;
+
+    traffic_on = 1'b0;
+    wait_drained(3000);
+
+    // Core reset alone in each phase of the write, with a credit held back so that STATUS differs before
+    // and after the reset. Every other time an overflow follows the reset while the write may still wait.
+    for (int phase = 0; phase < 12; phase++) begin
+      for (int part = 0; part < 2; part++) begin
+        make_overflow();
+        hold_back_credit();
+        fork
+          status_write(32'h1);
+          begin
+            wait (ring_sent);
+            #(RING_PERIOD * (0.5 + real'(phase) + real'(part) / 2.0));
+            core_reset(32);
+          end
+          if (part == 1) begin
+            wait (rst_n === 1'b0);
+            wait (rst_n === 1'b1);
+            wait_cycles($urandom_range(6, 0));
+            credit_extra = 1;
+          end
+        join
+        wait_cycles(8);
+        ring_read(ADDR_STATUS, value);
+      end
+    end
+
+    // A write sent while the core is in reset waits for it to end
+    for (int k = 0; k < 4; k++) begin
+      make_overflow();
+      fork
+        core_reset(32);
+        begin
+          wait (rst_n === 1'b0);
+          #(RING_PERIOD * real'(k) + 1.0);
+          status_write(32'h1);
+        end
+      join
+      ring_read(ADDR_STATUS, value);
+      if (value[0])
+        fail($sformatf("STATUS reads %h after a core reset and a clearing write", value));
+    end
+    require(cover_clears_across_reset, "clearing writes that met a core reset");
+
+    // Ring reset alone, first sampled at each edge from the write's registration (e) to past its response.
+    // The response is lost unless it leaves before the reset takes the node, and the bit is clear if the
+    // core took the request first.
+    for (int offset = 0; offset < 10; offset++) begin
+      make_overflow();
+      ring_read(ADDR_STATUS, value);
+      wait_cycles(20);
+      fork
+        ring_access(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, ($urandom | 32'h1)), RING_LOCAL, reply, dropped);
+        begin
+          wait (ring_sent);
+          #(0.3 + RING_PERIOD * real'(offset));
+          ring_rst_n = 1'b0;
+          #(RING_PERIOD * 4);
+          ring_rst_n = 1'b1;
+        end
+      join
+      wait (!clear_on);
+      outcome = "answered";
+      if (dropped)
+        outcome = "no response";
+      if (nominal_clocks() && dropped != (offset < CLEAR_RESPONSE_EDGES - 1))
+        fail($sformatf("a ring reset sampled at edge e+%0d of a clearing write gave %s", offset, outcome));
+
+      // The next request after the reset behaves as usual
+      if (offset % 2 == 1 && !status_bit0_free) begin
+        status_write(32'h1);
+        ring_read(ADDR_STATUS, value);
+      end else begin
+        ring_read(ADDR_STATUS, value);
+        if (nominal_clocks() && value[0] != (offset == 0))
+          fail($sformatf("STATUS reads %h after a ring reset sampled at edge e+%0d of a clearing write", value,
+                         offset));
+      end
+      $display("  ring reset sampled at edge e+%0d of a clearing write: %s, then STATUS %h", offset, outcome, value);
+    end
+    require(cover_clear_dropped_cleared, "clearing writes that cleared the bit and lost their response to a ring reset");
+    require(cover_clear_dropped_kept, "clearing writes lost to a ring reset before the core took them");
+
+    // Clearing writes at every edge of a ring reset are lost
+    for (int k = 0; k < 3; k++) begin
+      make_overflow();
+      junk_status_clear = 1'b1;
+      ring_junk = 1'b1;
+      ring_reset(4 + k);
+      ring_junk = 1'b0;
+      junk_status_clear = 1'b0;
+      wait_cycles(20);
+      ring_read(ADDR_STATUS, value);
+      if (!value[0])
+        fail($sformatf("STATUS reads %h after clearing writes sent during a ring reset", value));
+    end
+
+    // Both resets together in each phase of the write: the core reset clears the bit in any case
+    for (int phase = 0; phase < 12; phase++) begin
+      make_overflow();
+      fork
+        ring_access(make_flit(0, 1'b0, 1'b0, 1'b1, ADDR_STATUS, 32'h1), RING_LOCAL, reply, dropped);
+        begin
+          wait (ring_sent);
+          #(0.3 + RING_PERIOD * real'(phase));
+          fork
+            core_reset(32);
+            begin
+              ring_rst_n = 1'b0;
+              #(RING_PERIOD * 4);
+              ring_rst_n = 1'b1;
+            end
+          join
+        end
+      join
+      wait (!clear_on);
+      wait_cycles(8);
+      ring_read(ADDR_STATUS, value);
+      if (value[0])
+        fail($sformatf("STATUS reads %h after both resets during a clearing write", value));
+    end
+  endtask
+
   // Random mixture
   task automatic test_random();
     logic [31:0] value;
@@ -2594,8 +3143,14 @@
       "specials": test_specials();
       "vectors": test_vectors();
       "resets": test_resets();
-      "ring": test_ring();
-      "crossing": test_crossing();
+      "ring": begin
+        test_ring();
+        test_status();
+      end
+      "crossing": begin
+        test_crossing();
+        test_status_resets();
+      end
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2613,6 +3168,11 @@
     $display("  %s: %0d", "keep_all changes", keep_all_change_count);
     $display("  %s: %0d", "beats that used keep_all", cover_keep_all_beats + cover_keep_all_window_new);
     $display("  %s: %0d", "beats in a keep_all window", cover_keep_all_window);
+    $display("  %s: %0d", "clearing writes of STATUS", cover_clear_writes);
+    $display("  %s: %0d", "STATUS writes with bit 0 clear", cover_status_writes_plain);
+    $display("  %s: %0d", "overflows at the clearing edge", cover_overflow_at_clear);
+    $display("  %s: %0d, %0d, %0d", "clearing writes lost to a ring reset: cleared, kept, either",
+             cover_clear_dropped_cleared, cover_clear_dropped_kept, cover_clear_dropped_either);
     $display("  %s: %0d", "edges", edge_count);
     if (gradients_checked == 0 && test_name != "ring")
       fail("no gradient was checked");
