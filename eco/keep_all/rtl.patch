diff -ru a/rtl/abt_ring_node.sv b/rtl/abt_ring_node.sv
--- a/rtl/abt_ring_node.sv
+++ b/rtl/abt_ring_node.sv
@@ -30,7 +30,8 @@
   input  logic mask_write_waiting,
   input  logic stat_load_waiting,
   input  logic [CREDIT_BITS-1:0] free_credits,
-  output logic hold
+  output logic hold,
+  output logic keep_all
 );
 
   localparam logic [7:0] ADDR_CONFIG = 8'h00;
@@ -59,6 +60,7 @@
   logic local_error;
   logic [31:0] local_data;
   logic control_hold;
+  logic control_keep_all;
 
   logic counter_pending;
   logic counter_req;
@@ -137,7 +139,7 @@
     end else if (is_config) begin
       local_data = CONFIG_VALUE;
     end else if (is_control) begin
-      local_data = {31'd0, control_hold};
+      local_data = {30'd0, control_keep_all, control_hold};
     end else begin
       local_data = 32'd0;
     end
@@ -147,8 +149,10 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       control_hold <= 1'b0;
+      control_keep_all <= 1'b0;
     end else if (local_answer & is_control & in_write) begin
       control_hold <= in_data[0];
+      control_keep_all <= in_data[1];
     end
   end
 
@@ -265,6 +269,18 @@
     .q(hold)
   );
 
+  // Keep-all bit into the core. A beat only meets it three edges after its
+  // accept, when the synchronizer has settled after a core reset, so its
+  // reset value never reaches a beat.
+  abt_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_keep_all_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(control_keep_all),
+    .q(keep_all)
+  );
+
   // Counter read, core side
   abt_sync #(
     .RESET_VALUE(1'b0)
diff -ru a/rtl/abt_top.sv b/rtl/abt_top.sv
--- a/rtl/abt_top.sv
+++ b/rtl/abt_top.sv
@@ -61,6 +61,7 @@
   logic core_rst_n;
   logic ring_core_rst_n;
   logic hold;
+  logic keep_all;
 
   logic [6:0] beat_row;
   logic [9:0] beat_col;
@@ -198,14 +199,17 @@
     .mask_write_waiting(mask_write_waiting),
     .stat_load_waiting(stat_load_waiting),
     .free_credits(free_credits),
-    .hold(hold)
+    .hold(hold),
+    .keep_all(keep_all)
   );
 
   // Tile buses
   assign tile_valid = MAX_TILES'({NUM_TILES{beat_valid[0]}});
   assign tile_s = (64*MAX_TILES)'(beat_s);
   assign tile_dp = (64*MAX_TILES)'(beat_dp);
-  assign tile_keep = (2*MAX_TILES)'(keep);
+  // keep_all joins the keep bits after their register, where the path to the
+  // tiles has the slack for one more gate.
+  assign tile_keep = (2*MAX_TILES)'(keep | {LANES{keep_all}});
 
   assign tile_scan_in = (4*MAX_TILES)'(scan_in[4*NUM_TILES-1:0]);
 
