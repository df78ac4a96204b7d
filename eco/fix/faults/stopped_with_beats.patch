deliberate test bug: a tile reports stopped while its west FIFOs still hold pass-through beats

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -161,7 +161,7 @@
     assign east_closed[channel] = pass_closed[channel] && (!drain_here || drain_done);
 
     // Closed with nothing left: no beat of the program that ran can still reach this tile
-    assign channel_closed[channel] = west_closed[channel] && !head_valid[channel];
+    assign channel_closed[channel] = west_closed[channel];
 
     // A pass-through beat that waited through a drain block gets the next block, so a drain that
     // always has a beat ready cannot hold the channel for ever. The turn ends with the first beat.
