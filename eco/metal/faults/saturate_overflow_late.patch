deliberate test bug: the accumulator overflow sets SATURATE a cycle late, at the end of t+5, through an extra register stage

--- a/build/metal/src/rtl/vtc_tile_regs.sv
+++ b/build/metal/src/rtl/vtc_tile_regs.sv
@@ -178,6 +178,9 @@
   // one cycle after AC, as a second set.
   logic [3:0] saturate_q;
   logic [3:0] saturate_clear;
+  logic [3:0] overflow_set_q;
+
+  always_ff @(posedge clk) overflow_set_q <= rst_n ? lane_overflow & {4{overflow_valid}} : 4'd0;
 
   assign saturate_clear = (write_request && address_q == ADDR_SATURATE) ? data_q[3:0] : 4'd0;
 
@@ -185,7 +188,7 @@
     if (!rst_n) begin
       saturate_q <= 4'd0;
     end else begin
-      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set | (lane_overflow & {4{overflow_valid}});
+      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set | overflow_set_q;
     end
   end
 
