deliberate test bug: a SATURATE clear wins over a set of either cause in the same cycle

--- a/build/metal/src/rtl/vtc_tile_regs.sv
+++ b/build/metal/src/rtl/vtc_tile_regs.sv
@@ -185,7 +185,7 @@
     if (!rst_n) begin
       saturate_q <= 4'd0;
     end else begin
-      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set | (lane_overflow & {4{overflow_valid}});
+      saturate_q <= (saturate_q | saturate_set | (lane_overflow & {4{overflow_valid}})) & ~saturate_clear;
     end
   end
 
