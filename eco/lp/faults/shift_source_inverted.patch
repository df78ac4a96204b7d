deliberate test bug: the shifter sees the accumulator only in cycles that do not load the SH registers

--- a/build/lp/src/rtl/vtc_lane.sv
+++ b/build/lp/src/rtl/vtc_lane.sv
@@ -163,7 +163,7 @@
   // so it does not follow every accumulation.
   logic [39:0] shift_source;
 
-  assign shift_source = shift_load ? accumulator_q : 40'd0;
+  assign shift_source = shift_load ? 40'd0 : accumulator_q;
   assign shifted = $signed(shift_source) >>> shift_amount;
   assign round_source = {shift_source[30:0], 1'b0};
   assign above_range = !shifted[39] && (|shifted[38:15]);
