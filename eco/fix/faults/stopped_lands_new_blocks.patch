deliberate test bug: a stopped tile lands blocks sent after it was configured again

--- a/build/fix/src/rtl/vtc_sequencer.sv
+++ b/build/fix/src/rtl/vtc_sequencer.sv
@@ -168,7 +168,7 @@
     end
   end
 
-  assign relaunch = run_q && stop_q && state_q == STOPPED && !configured_q && !configured && (|land_waiting);
+  assign relaunch = run_q && stop_q && state_q == STOPPED && (|land_waiting);
 
   logic [1:0] input_valid_q;
   logic [1:0] result_valid_q;
