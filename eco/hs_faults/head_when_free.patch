--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -309,7 +309,7 @@
   // select of the enable reduces to an AND-OR with result_tready uninverted.
   fxe_clock_gate u_gate_head (
     .clk         (clk),
-    .enable      (gate_stalled | (result_tready & gate_ready)),
+    .enable      (rst | !head_valid_q | result_tready),
     .test_enable (scan_en),
     .gated_clk   (head_clk)
   );
