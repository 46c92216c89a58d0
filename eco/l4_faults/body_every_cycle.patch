--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -133,7 +133,7 @@
     // Each entry is clocked only in the cycle it is written, which saves its clock power and its hold mux.
     fxe_clock_gate u_gate_entry (
       .clk         (clk),
-      .enable      (entry_write[entry]),
+      .enable      (1'b1),
       .test_enable (scan_en),
       .gated_clk   (entry_clk[entry])
     );
