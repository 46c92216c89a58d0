--- a/rtl/fxe_pixel_dispatcher.sv
+++ b/rtl/fxe_pixel_dispatcher.sv
@@ -402,6 +402,8 @@
   logic       credit_ok;
   logic       slot_free;
   logic       abandon_done;
+  logic       credits_free;
+  logic       credits_held_q;            // an abandoned frame's beat still in the packer
 
   assign group_need = last_group_q ? 7'(LAST_GROUP_SIZE) : 7'(LANES);
   assign credits_kept = credits_q + (credit_return ? 7'd4 : 7'd0);
@@ -430,10 +432,26 @@
   assign slot_free = (slot_trip_q[1] == 2'd0) | (slot_trip_q[1] == 2'd3);
   assign insert = tile_go & slot_free & credit_ok & !sof_seen;
 
+  // Behind an abandon the credits stay at zero until the packer has sent the
+  // old frame's last beat and its credit pulse has passed, so that no pulse of
+  // the old frame is counted for the new one.
+  assign credits_free = (abandon_done | credits_held_q) & packer_idle & !credit_return;
+
+  always_ff @(posedge clk) begin
+    if (rst | credits_free) begin
+      credits_held_q <= 1'b0;
+    end else if (abandon_done) begin
+      credits_held_q <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (rst | abandon_done) begin
+    if (rst | credits_free) begin
       credits_q <= 7'(CREDITS);
       room_q <= 4'b1111;
+    end else if (abandon_done | credits_held_q) begin
+      credits_q <= 7'd0;
+      room_q <= 4'b0000;
     end else if (insert) begin
       credits_q <= credits_taken;
       room_q <= room_taken;
@@ -554,12 +572,12 @@
   end
 
   // ABANDON
-  // The new frame waits until the beat held on the result port has gone
-  // and its credit pulse has been counted, then every credit is free again.
+  // The new frame starts once the lanes are flushed, even while a beat of the
+  // old frame is held on the result port. The credits wait for that beat.
   logic [1:0] flush_count_q;
   logic       packer_flush_q;
 
-  assign abandon_done = (state_q == ABANDON) & (flush_count_q == 2'(FLUSH_CYCLES - 1)) & packer_idle & !credit_return;
+  assign abandon_done = (state_q == ABANDON) & (flush_count_q == 2'(FLUSH_CYCLES - 1));
 
   always_ff @(posedge clk) begin
     if (rst | (state_q != ABANDON)) begin
