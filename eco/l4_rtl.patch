--- a/rtl/fxe.sv
+++ b/rtl/fxe.sv
@@ -2,7 +2,7 @@
 module fxe
   import fxe_pkg::*;
 #(
-  parameter int LANES = 5
+  parameter int LANES = 4
 ) (
   // CLOCKS AND RESETS
   input  logic         clk_core,
