--- a/rtl/fxe.sv
+++ b/rtl/fxe.sv
@@ -161,6 +161,7 @@
   ) u_dispatcher (
     .clk              (clk_core),
     .rst              (core_rst),
+    .scan_en          (scan_en),
     .pending_config   (pending_config),
     .config_ready     (config_ready),
     .seek             (seek),
--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -105,7 +105,7 @@
   end
 
   // BODY
-  logic [BEAT_BITS-1:0] body_q [DEPTH];
+  logic [BEAT_BITS-1:0] body [DEPTH];
   logic [3:0]           write_q;
   logic [3:0]           read_q;
   logic [3:0]           count_q;
@@ -114,20 +114,37 @@
   logic [3:0]           read_next;
   logic [3:0]           count_next;
 
+  logic [DEPTH-1:0]     entry_first;
+  logic [DEPTH-1:0]     entry_second;
+  logic [DEPTH-1:0]     entry_write;
+  logic [DEPTH-1:0]     entry_clk;
+
   assign write_second = (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;
   assign write_next = (beats_in == 2'd0) ? write_q : (beats_in == 2'd1) ? write_second : (write_second == 4'(DEPTH - 1)) ? 4'd0 : write_second + 4'd1;
 
   // An incoming beat is always written at the tail, also when it goes
   // straight to the head register. Only the pointers then depend on
   // result_tready, never the data path.
-  always_ff @(posedge clk) begin
-    for (int entry = 0; entry < DEPTH; entry++) begin
-      if ((beats_in != 2'd0) & (write_q == 4'(entry))) begin
-        body_q[entry] <= beat_in[0];
-      end else if ((beats_in == 2'd2) & (write_second == 4'(entry))) begin
-        body_q[entry] <= beat_in[1];
-      end
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    assign entry_first[entry] = (beats_in != 2'd0) & (write_q == 4'(entry));
+    assign entry_second[entry] = (beats_in == 2'd2) & (write_second == 4'(entry));
+    assign entry_write[entry] = entry_first[entry] | entry_second[entry];
+
+    // Each entry is clocked only in the cycle it is written, which saves its clock power and its hold mux.
+    fxe_clock_gate u_gate_entry (
+      .clk         (clk),
+      .enable      (entry_write[entry]),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk[entry])
+    );
+
+    logic [BEAT_BITS-1:0] body_q;
+
+    always_ff @(posedge entry_clk[entry]) begin
+      body_q <= entry_first[entry] ? beat_in[0] : beat_in[1];
     end
+
+    assign body[entry] = body_q;
   end
 
   // HEAD REGISTER
@@ -152,10 +169,10 @@
   assign head_load = head_free & head_waiting;
   assign head_valid_next = head_free ? head_load : head_valid_q;
   always_comb begin
-    body_head = body_q[0];
+    body_head = body[0];
     for (int entry = 1; entry < DEPTH; entry++) begin
       if (read_q == 4'(entry)) begin
-        body_head = body_q[entry];
+        body_head = body[entry];
       end
     end
   end
@@ -223,4 +240,14 @@
   assign credit_return = credit_q;
   assign idle = idle_q;
 
+  // GATE CHECKS
+  // Checked only once a known reset has been applied, because the state is
+  // arbitrary before it.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_check
+    body_clocked_on_write : assert property (@(posedge entry_clk[entry]) disable iff (rst !== 1'b0) entry_write[entry] | scan_en);
+    body_holds_written_beat : assert property (@(posedge clk) disable iff (rst !== 1'b0) entry_write[entry] |=> body[entry] == $past(entry_first[entry] ? beat_in[0] : beat_in[1]));
+  end
+
+  head_loads_held_beat : assert property (@(posedge head_clk) disable iff (rst !== 1'b0) (count_q != 4'd0) | (beats_in != 2'd0) | scan_en);
+
 endmodule
--- a/rtl/fxe_pixel_dispatcher.sv
+++ b/rtl/fxe_pixel_dispatcher.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                         clk,
   input  logic                         rst,
+  input  logic                         scan_en,
 
   // CONFIGURATION
   input  logic [CONFIG_BITS-1:0]       pending_config,
@@ -503,6 +504,7 @@
     logic [15:0] origin_y_copy_q;
     logic [14:0] max_x_q;
     logic [14:0] max_y_q;
+    logic        consts_clk;
 
     always_ff @(posedge clk) begin
       if (rst) begin
@@ -516,19 +518,25 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (consts_load) begin
-        phase_copy_q <= phase_q;
-        lo_x_q <= clamp_lo_x_q;
-        hi_x_q <= clamp_hi_x_q;
-        lo_y_q <= clamp_lo_y_q;
-        hi_y_q <= clamp_hi_y_q;
-        threshold_copy_q <= threshold_q;
-        origin_x_copy_q <= origin_x_q;
-        origin_y_copy_q <= origin_y_q;
-        max_x_q <= {width_m1_q, 7'h7f};
-        max_y_q <= {height_m1_q, 7'h7f};
-      end
+    // The copies load once a tile, so each lane's set runs on a gated clock without hold muxes.
+    fxe_clock_gate u_gate_consts (
+      .clk         (clk),
+      .enable      (consts_load),
+      .test_enable (scan_en),
+      .gated_clk   (consts_clk)
+    );
+
+    always_ff @(posedge consts_clk) begin
+      phase_copy_q <= phase_q;
+      lo_x_q <= clamp_lo_x_q;
+      hi_x_q <= clamp_hi_x_q;
+      lo_y_q <= clamp_lo_y_q;
+      hi_y_q <= clamp_hi_y_q;
+      threshold_copy_q <= threshold_q;
+      origin_x_copy_q <= origin_x_q;
+      origin_y_copy_q <= origin_y_q;
+      max_x_q <= {width_m1_q, 7'h7f};
+      max_y_q <= {height_m1_q, 7'h7f};
     end
 
     assign lane_flush[lane] = flush_q;
@@ -642,4 +650,16 @@
 
   assign seek = seek_q;
 
+  // GATE CHECKS
+  // Checked only once a known reset has been applied, because the state is
+  // arbitrary before it.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_constants_check
+    constants_load_when_empty : assert property (@(posedge g_constants[lane].consts_clk) disable iff (rst !== 1'b0) lanes_empty | scan_en);
+    constants_load_on_request : assert property (@(posedge g_constants[lane].consts_clk) disable iff (rst !== 1'b0) consts_load | scan_en);
+    constants_hold_loaded_set : assert property (@(posedge clk) disable iff (rst !== 1'b0) consts_load |=>
+      {g_constants[lane].phase_copy_q, g_constants[lane].lo_x_q, g_constants[lane].hi_x_q, g_constants[lane].lo_y_q, g_constants[lane].hi_y_q,
+       g_constants[lane].threshold_copy_q, g_constants[lane].origin_x_copy_q, g_constants[lane].origin_y_copy_q, g_constants[lane].max_x_q, g_constants[lane].max_y_q}
+      == $past({phase_q, clamp_lo_x_q, clamp_hi_x_q, clamp_lo_y_q, clamp_hi_y_q, threshold_q, origin_x_q, origin_y_q, width_m1_q, 7'h7f, height_m1_q, 7'h7f}));
+  end
+
 endmodule
