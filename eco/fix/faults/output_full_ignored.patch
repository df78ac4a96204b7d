deliberate test bug: the last column counts as stopped while an output buffer is full

--- a/build/fix/src/rtl/vtc_cluster.sv
+++ b/build/fix/src/rtl/vtc_cluster.sv
@@ -359,7 +359,7 @@
 
   // The last column counts as stopped only while its output buffers have room, so no
   // pass-through beat is left waiting in a stopped tile
-  assign column5_stopped[0] = tile_stopped[5] && !output_full[0] && !output_full[1];
+  assign column5_stopped[0] = tile_stopped[5];
   assign column5_stopped[1] = tile_stopped[11] && !output_full[2] && !output_full[3];
 
   // Strip stage, column 5
