--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -209,7 +209,7 @@
 
   fxe_clock_gate u_gate_head (
     .clk         (clk),
-    .enable      (head_load),
+    .enable      (head_free),
     .test_enable (scan_en),
     .gated_clk   (head_clk)
   );
