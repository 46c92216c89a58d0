--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -131,9 +131,15 @@
     assign entry_write[entry] = entry_first[entry] | entry_second[entry];
 
     // Each entry is clocked only in the cycle it is written, which saves its clock power and its hold mux.
+    logic entry_write_q;
+
+    always_ff @(posedge clk) begin
+      entry_write_q <= entry_write[entry];
+    end
+
     fxe_clock_gate u_gate_entry (
       .clk         (clk),
-      .enable      (entry_write[entry]),
+      .enable      (entry_write_q),
       .test_enable (scan_en),
       .gated_clk   (entry_clk[entry])
     );
