--- a/rtl/fxe_output_packer.sv
+++ b/rtl/fxe_output_packer.sv
@@ -160,7 +160,7 @@
     // may fill, so its enable comes from registers alone and not from the
     // beat count. An entry opened without a beat loads a value that is
     // never read.
-    assign entry_open[entry] = group_arrives & ((write_q[entry] & room_one_q) | (write_second[entry] & room_two_q & two_possible));
+    assign entry_open[entry] = group_arrives & write_q[entry] & room_one_q;
 
     fxe_clock_gate u_gate_entry (
       .clk         (clk),
