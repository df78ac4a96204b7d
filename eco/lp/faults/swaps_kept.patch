deliberate test bug: START does not clear the swap counts

--- a/build/lp/src/rtl/vtc_controller.sv
+++ b/build/lp/src/rtl/vtc_controller.sv
@@ -134,7 +134,7 @@
     );
 
     always_ff @(posedge count_clk) begin
-      if (!reset_n || start)
+      if (!reset_n)
         count_q <= '0;
       else if (tile_swap[t])
         count_q <= count_q + 16'd1;
