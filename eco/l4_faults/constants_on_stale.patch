--- a/rtl/fxe_pixel_dispatcher.sv
+++ b/rtl/fxe_pixel_dispatcher.sv
@@ -521,7 +521,7 @@
     // The copies load once a tile, so each lane's set runs on a gated clock without hold muxes.
     fxe_clock_gate u_gate_consts (
       .clk         (clk),
-      .enable      (consts_load),
+      .enable      (consts_stale_q),
       .test_enable (scan_en),
       .gated_clk   (consts_clk)
     );
