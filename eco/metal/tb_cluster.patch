--- a/tb/vtc_cluster_tb.sv
+++ b/tb/vtc_cluster_tb.sv
@@ -203,15 +203,15 @@
   logic [47:0] workload_saturate [TILES];
 
   initial begin
-    $readmemh("build/eco/src/tests/cases/cluster_workload_in.hex", workload_in);
-    $readmemh("build/eco/src/tests/cases/cluster_workload_out.hex", workload_out);
-    $readmemh("build/eco/src/tests/cases/cluster_restart_out.hex", restart_out);
-    $readmemh("build/eco/src/tests/cases/cluster_workload_config.hex", workload_config);
-    $readmemh("build/eco/src/tests/cases/cluster_restart_config.hex", restart_config);
-    $readmemh("build/eco/src/tests/cases/cluster_columns_script.hex", columns_script);
-    $readmemh("build/eco/src/tests/cases/cluster_columns_in.hex", columns_in);
-    $readmemh("build/eco/src/tests/cases/cluster_columns_out.hex", columns_out);
-    $readmemh("build/eco/src/tests/cases/cluster_workload_saturate.hex", workload_saturate);
+    $readmemh("build/metal/src/tests/cases/cluster_workload_in.hex", workload_in);
+    $readmemh("build/metal/src/tests/cases/cluster_workload_out.hex", workload_out);
+    $readmemh("build/metal/src/tests/cases/cluster_restart_out.hex", restart_out);
+    $readmemh("build/metal/src/tests/cases/cluster_workload_config.hex", workload_config);
+    $readmemh("build/metal/src/tests/cases/cluster_restart_config.hex", restart_config);
+    $readmemh("build/metal/src/tests/cases/cluster_columns_script.hex", columns_script);
+    $readmemh("build/metal/src/tests/cases/cluster_columns_in.hex", columns_in);
+    $readmemh("build/metal/src/tests/cases/cluster_columns_out.hex", columns_out);
+    $readmemh("build/metal/src/tests/cases/cluster_workload_saturate.hex", workload_saturate);
   end
 
   // Bookkeeping
