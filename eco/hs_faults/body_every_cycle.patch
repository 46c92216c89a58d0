--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -164,7 +164,7 @@
 
     fxe_clock_gate u_gate_entry (
       .clk         (clk),
-      .enable      (entry_open[entry]),
+      .enable      (1'b1),
       .test_enable (scan_en),
       .gated_clk   (entry_clk[entry])
     );
