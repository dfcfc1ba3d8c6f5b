--- a/rtl/bfp_pkg.sv
+++ b/rtl/bfp_pkg.sv
@@ -29,7 +29,8 @@
   localparam int COUNT_BITS = 16;
   localparam logic [COUNT_BITS-1:0] WINDOW_DEFAULT = 16'd64;
   localparam logic [COUNT_BITS-1:0] WINDOW_MIN = 16'd8;
-  localparam logic [COUNT_BITS-1:0] THRESHOLD_DEFAULT = 16'hffff;
+  // three quarters of the default window, so the disable rule acts from reset
+  localparam logic [COUNT_BITS-1:0] THRESHOLD_DEFAULT = 16'd48;
 
   // reset stretch in core cycles after lock and rst_n
   localparam int CORE_RESET_CYCLES = 16;
