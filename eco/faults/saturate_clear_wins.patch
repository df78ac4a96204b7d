deliberate test bug: a SATURATE clear wins over a set in the same cycle

--- a/build/eco/src/rtl/vtc_tile_regs.sv
+++ b/build/eco/src/rtl/vtc_tile_regs.sv
@@ -182,7 +182,7 @@
     if (!rst_n) begin
       saturate_q <= 4'd0;
     end else begin
-      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set;
+      saturate_q <= (saturate_q | saturate_set) & ~saturate_clear;
     end
   end
 
