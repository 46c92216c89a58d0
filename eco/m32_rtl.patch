--- a/rtl/fxe_sram.sv
+++ b/rtl/fxe_sram.sv
@@ -8,11 +8,22 @@
   output logic [63:0] rdata
 );
 
-  fakeram_256x64 u_ram (
-    .rd_out  (rdata),
+  // LOW HALF: SAMPLE C
+  fakeram7_256x32 u_low (
+    .rd_out  (rdata[31:0]),
     .addr_in (addr),
     .we_in   (we),
-    .wd_in   (wdata),
+    .wd_in   (wdata[31:0]),
+    .clk     (clk),
+    .ce_in   (ce)
+  );
+
+  // HIGH HALF: SAMPLE C + 1
+  fakeram7_256x32 u_high (
+    .rd_out  (rdata[63:32]),
+    .addr_in (addr),
+    .we_in   (we),
+    .wd_in   (wdata[63:32]),
     .clk     (clk),
     .ce_in   (ce)
   );
