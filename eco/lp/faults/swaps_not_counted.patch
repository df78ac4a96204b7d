deliberate test bug: the controller's swap counters never count

--- a/build/lp/src/rtl/vtc_controller.sv
+++ b/build/lp/src/rtl/vtc_controller.sv
@@ -137,7 +137,7 @@
       if (!reset_n || start)
         count_q <= '0;
       else if (tile_swap[t])
-        count_q <= count_q + 16'd1;
+        count_q <= count_q;
     end
 
     assign swaps[t] = count_q;
