--- a/rtl/fxe_pkg.sv
+++ b/rtl/fxe_pkg.sv
@@ -13,7 +13,7 @@
   localparam int BASE_X_LSB = 36;
   localparam int BASE_Y_LSB = 42;
 
-  localparam logic [7:0] PHASE_DEFAULT = 8'd128;
+  localparam logic [7:0] PHASE_DEFAULT = 8'd0;
   localparam logic [11:0] THRESHOLD_DEFAULT = 12'd16;
   localparam logic [7:0] WIDTH_DEFAULT = 8'd134;
   localparam logic [7:0] HEIGHT_DEFAULT = 8'd134;
