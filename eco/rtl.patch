--- a/rtl/fxe.sv
+++ b/rtl/fxe.sv
@@ -209,6 +209,7 @@
     logic [9:0] exit_prev_x;
     logic [8:0] exit_prev_y;
     logic [1:0] exit_far;
+    logic       exit_edge;
 
     // Each lane takes its own copy of the core reset, one cycle late, so
     // the reset tree of a lane stays inside its corner.
@@ -241,7 +242,8 @@
       .exit_pos_y   (exit_pos_y),
       .exit_prev_x  (exit_prev_x),
       .exit_prev_y  (exit_prev_y),
-      .exit_far     (exit_far)
+      .exit_far     (exit_far),
+      .exit_edge    (exit_edge)
     );
 
     fxe_fill_selector u_fill (
@@ -254,6 +256,7 @@
       .exit_prev_x  (exit_prev_x),
       .exit_prev_y  (exit_prev_y),
       .exit_far     (exit_far),
+      .exit_edge    (exit_edge),
       .threshold    (fill_threshold[l]),
       .origin_x     (fill_origin_x[l]),
       .origin_y     (fill_origin_y[l]),
--- a/rtl/fxe_fill_selector.sv
+++ b/rtl/fxe_fill_selector.sv
@@ -10,6 +10,7 @@
   input  logic [9:0]         exit_prev_x,
   input  logic [8:0]         exit_prev_y,
   input  logic [1:0]         exit_far,
+  input  logic               exit_edge,
 
   input  logic [11:0]        threshold,
   input  logic signed [15:0] origin_x,
@@ -73,6 +74,12 @@
   assign result_x = disoccluded ? clamped_x : found_x;
   assign result_y = disoccluded ? clamped_y : found_y;
 
+  // EDGE FLAG
+  // A fill result already carries bit 31, so the flag is given to found results only.
+  logic edge_flag;
+
+  assign edge_flag = exit_edge & !disoccluded;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       result_valid <= 1'b0;
@@ -83,7 +90,7 @@
 
   always_ff @(posedge clk) begin
     if (exit_valid) begin
-      result <= {disoccluded, result_y, 1'b0, result_x};
+      result <= {disoccluded, result_y, edge_flag, result_x};
     end
   end
 
--- a/rtl/fxe_search_lane.sv
+++ b/rtl/fxe_search_lane.sv
@@ -28,7 +28,8 @@
   output logic [8:0]  exit_pos_y,
   output logic [9:0]  exit_prev_x,
   output logic [8:0]  exit_prev_y,
-  output logic [1:0]  exit_far
+  output logic [1:0]  exit_far,
+  output logic        exit_edge
 );
 
   // SLOT CONTROL
@@ -115,6 +116,7 @@
   logic [9:0]  w_prev_x_q;
   logic [8:0]  w_prev_y_q;
   logic [1:0]  w_far_q;
+  logic        w_edge_q;                   // trip's new position was clamped
 
   // WRITE BROADCAST
   logic        wr0_en_q;
@@ -137,6 +139,7 @@
   assign exit_prev_x = w_prev_x_q;
   assign exit_prev_y = w_prev_y_q;
   assign exit_far = w_far_q;
+  assign exit_edge = w_edge_q;
 
   always_ff @(posedge clk) begin
     if (rst | flush) begin
@@ -543,6 +546,7 @@
   logic               empty_y;
   logic [9:0]         new_x;
   logic [8:0]         new_y;
+  logic               edge_hit;
 
   assign low_x = {2'b00, clamp_lo_x};
   assign high_x = {2'b00, clamp_hi_x};
@@ -556,6 +560,7 @@
   assign empty_y = clamp_lo_y > clamp_hi_y;
   assign new_x = (above_x | (below_x & empty_x)) ? clamp_hi_x : (below_x ? clamp_lo_x : unclamped_x[9:0]);
   assign new_y = (above_y | (below_y & empty_y)) ? clamp_hi_y : (below_y ? clamp_lo_y : unclamped_y[8:0]);
+  assign edge_hit = below_x | above_x | below_y | above_y;
 
   logic w_clk;
 
@@ -574,6 +579,7 @@
     w_prev_x_q <= p2_pos_x_q;
     w_prev_y_q <= p2_pos_y_q;
     w_far_q <= p2_far_q;
+    w_edge_q <= edge_hit;
   end
 
   // DISPATCHER CONTRACT
