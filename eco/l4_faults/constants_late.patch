--- a/rtl/fxe_pixel_dispatcher.sv
+++ b/rtl/fxe_pixel_dispatcher.sv
@@ -519,9 +519,15 @@
     end
 
     // The copies load once a tile, so each lane's set runs on a gated clock without hold muxes.
+    logic consts_load_q;
+
+    always_ff @(posedge clk) begin
+      consts_load_q <= consts_load;
+    end
+
     fxe_clock_gate u_gate_consts (
       .clk         (clk),
-      .enable      (consts_load),
+      .enable      (consts_load_q),
       .test_enable (scan_en),
       .gated_clk   (consts_clk)
     );
