deliberate test bug: the accumulator overflow is taken for every kind in AC, so HOLD and CLR at a limit set SATURATE

--- a/build/metal/src/rtl/vtc_tile.sv
+++ b/build/metal/src/rtl/vtc_tile.sv
@@ -179,7 +179,7 @@
   // Release 1.4: the AC stage writes a sum into the accumulators (MUL or MAC, out of reset),
   // registered beside each lane's overflow_q. Like those, it has no gate or reset.
   always_ff @(posedge clk) begin
-    overflow_valid_q <= accumulate_valid && accumulate_kind < 2'd2 && rst_n;
+    overflow_valid_q <= accumulate_valid && rst_n;
   end
 
   // Switch
