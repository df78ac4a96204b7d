deliberate test bug: a stopping landing finishes after 14 quiet cycles instead of 15

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -141,7 +141,7 @@
         quiet_q <= quiet_q + 4'd1;
     end
 
-    assign west_quiet[channel] = quiet_q == 4'd15;
+    assign west_quiet[channel] = quiet_q[3:1] == 3'd7;
 
     // East arbitration: a block in progress keeps its channel, and the drain wins a tie
     logic credit_available;
