diff -ru a/rtl/abt_ring_node.sv b/rtl/abt_ring_node.sv
--- a/rtl/abt_ring_node.sv
+++ b/rtl/abt_ring_node.sv
@@ -3,7 +3,9 @@
 // edges after it is registered, and every other flit is passed on one edge
 // later, a request with its hop count decremented. The counters live in the
 // core clock domain and are read through a four-phase req/ack handshake into
-// a snapshot register, which holds still while ack is high.
+// a snapshot register, which holds still while ack is high. A write of 1 to
+// STATUS[0] rides the same handshake with select 3 and clears the credit
+// overflow bit at the edge that loads its snapshot.
 
 module abt_ring_node #(
   parameter int NUM_TILES = 16,
@@ -31,13 +33,15 @@
   input  logic stat_load_waiting,
   input  logic [CREDIT_BITS-1:0] free_credits,
   output logic hold,
-  output logic keep_all
+  output logic keep_all,
+  output logic overflow_clear
 );
 
   localparam logic [7:0] ADDR_CONFIG = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h01;
   localparam logic [5:0] COUNTER_PAGE = 6'b000100;
   localparam logic [31:0] CONFIG_VALUE = {8'(NUM_TILES), 8'(GRAD_CREDITS), 8'(LATENCY), 8'(LANES)};
+  localparam logic [7:0] METAL_REVISION = 8'd1;
 
   // Ring clock domain
   logic in_valid;
@@ -55,6 +59,7 @@
   logic is_config;
   logic is_control;
   logic is_counter;
+  logic clear_request;
   logic counter_start;
   logic local_answer;
   logic local_error;
@@ -65,6 +70,7 @@
   logic counter_pending;
   logic counter_req;
   logic [1:0] counter_select;
+  logic select_clear;
   logic select_clk;
   logic ack_synced;
   logic counter_capture;
@@ -128,9 +134,12 @@
   assign is_config = in_addr == ADDR_CONFIG;
   assign is_control = in_addr == ADDR_CONTROL;
   assign is_counter = (in_addr[7:2] == COUNTER_PAGE) & (in_addr[1:0] != 2'd3);
-  assign counter_start = take & is_counter & ~in_write;
+  // A write of STATUS with bit 0 set goes to the core like a counter read.
+  // Every other write of STATUS is answered at once without error.
+  assign clear_request = in_write & in_addr[1] & in_data[0];
+  assign counter_start = take & is_counter & (~in_write | clear_request);
   assign local_answer = take & ~counter_start;
-  assign local_error = is_counter ? in_write : ~(is_control | (is_config & ~in_write));
+  assign local_error = is_counter ? in_write & ~in_addr[1] : ~(is_control | (is_config & ~in_write));
 
   // Read data, or the written data for a write
   always_comb begin
@@ -139,7 +148,7 @@
     end else if (is_config) begin
       local_data = CONFIG_VALUE;
     end else if (is_control) begin
-      local_data = {30'd0, control_keep_all, control_hold};
+      local_data = {METAL_REVISION, 22'd0, control_keep_all, control_hold};
     end else begin
       local_data = 32'd0;
     end
@@ -185,10 +194,14 @@
     .gated_clk(select_clk)
   );
 
+  // A clearing write loads select 3, which no read uses. The snapshot takes
+  // STATUS for it, as for select 2.
   always_ff @(posedge select_clk) begin
-    counter_select <= in_addr[1:0];
+    counter_select <= {in_addr[1], in_addr[0] | in_write};
   end
 
+  assign select_clear = counter_select[1] & counter_select[0];
+
   // The ack synchronizer resets to 1, so a ring reset waits for the core to
   // drop a stale ack before the next request.
   abt_sync #(
@@ -206,7 +219,8 @@
 
   always_comb begin
     if (counter_capture) begin
-      response_next = {5'd0, 1'b0, 1'b1, 1'b0, COUNTER_PAGE, counter_select, snapshot};
+      response_next = {5'd0, 1'b0, 1'b1, select_clear, COUNTER_PAGE, counter_select[1], counter_select[0] & ~select_clear,
+                       snapshot};
     end else begin
       response_next = {5'd0, local_error, 1'b1, in_write, in_addr, local_data};
     end
@@ -314,6 +328,11 @@
     endcase
   end
 
+  // The clear is qualified like the snapshot load, and a credit dropped at
+  // the same edge still sets the bit (abt_score_in). We decode the select
+  // again on this side, so that the gate can sit beside the snapshot.
+  assign overflow_clear = snapshot_load & counter_select[1] & counter_select[0];
+
   abt_clock_gate u_snapshot_gate (
     .clk(clk),
     .enable(snapshot_load),
diff -ru a/rtl/abt_score_in.sv b/rtl/abt_score_in.sv
--- a/rtl/abt_score_in.sv
+++ b/rtl/abt_score_in.sv
@@ -15,6 +15,7 @@
   input  logic rst_n,
   input  logic scan_en,
   input  logic hold,
+  input  logic overflow_clear,
 
   input  logic score_valid,
   output logic score_ready,
@@ -82,7 +83,7 @@
       beat_stalled <= 1'b0;
     end else begin
       free_credits <= credits_next;
-      credit_overflow <= credit_overflow | credit_dropped;
+      credit_overflow <= (credit_overflow & ~overflow_clear) | credit_dropped;
       ready_q <= ~hold & ready_next;
       beat_stalled <= score_valid & ~score_ready;
     end
diff -ru a/rtl/abt_top.sv b/rtl/abt_top.sv
--- a/rtl/abt_top.sv
+++ b/rtl/abt_top.sv
@@ -62,6 +62,7 @@
   logic ring_core_rst_n;
   logic hold;
   logic keep_all;
+  logic overflow_clear;
 
   logic [6:0] beat_row;
   logic [9:0] beat_col;
@@ -111,6 +112,7 @@
     .rst_n(core_rst_n),
     .scan_en(scan_en),
     .hold(hold),
+    .overflow_clear(overflow_clear),
     .score_valid(score_valid),
     .score_ready(score_ready),
     .score_row(score_row),
@@ -200,7 +202,8 @@
     .stat_load_waiting(stat_load_waiting),
     .free_credits(free_credits),
     .hold(hold),
-    .keep_all(keep_all)
+    .keep_all(keep_all),
+    .overflow_clear(overflow_clear)
   );
 
   // Tile buses
