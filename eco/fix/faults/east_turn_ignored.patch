deliberate test bug: the drain keeps an east channel after its block although a pass-through beat waits

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -125,7 +125,7 @@
     logic pass_turn_q;
 
     assign drain_here = drain_channel == channel;
-    assign drain_owns = drain_here && !in_block_q && !pass_turn_q && (drain_in_block || drain_request);
+    assign drain_owns = drain_here && !in_block_q && (drain_in_block || drain_request);
     assign drain_send_channel[channel] = drain_owns && drain_request && credit_available;
     assign pass_send[channel] = !drain_owns && !land_mode[channel] && head_valid[channel] && credit_available;
     assign send = drain_send_channel[channel] || pass_send[channel];
