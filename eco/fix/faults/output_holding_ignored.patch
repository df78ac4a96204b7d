deliberate test bug: column 5 counts as stopped while beats still wait in its row's output buffers

--- a/build/fix/src/rtl/vtc_cluster.sv
+++ b/build/fix/src/rtl/vtc_cluster.sv
@@ -359,7 +359,7 @@
 
   // The last column counts as stopped only while no beat waits in its row's output buffers,
   // so a STOP completes once every beat has left on sout_
-  assign column5_stopped[0] = tile_stopped[5] && !output_holding[0] && !output_holding[1];
+  assign column5_stopped[0] = tile_stopped[5];
   assign column5_stopped[1] = tile_stopped[11] && !output_holding[2] && !output_holding[3];
 
   // Strip stage, column 5
