deliberate test bug: the swap counts' clock gate does not open on START

--- a/build/lp/src/rtl/vtc_controller.sv
+++ b/build/lp/src/rtl/vtc_controller.sv
@@ -128,7 +128,7 @@
 
     vtc_clock_gate u_count_gate (
       .clk         (clk),
-      .enable      (!reset_n || start || tile_swap[t]),
+      .enable      (!reset_n || tile_swap[t]),
       .test_enable (scan_en),
       .gated_clk   (count_clk)
     );
