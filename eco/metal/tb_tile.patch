--- a/tb/vtc_tile_tb.sv
+++ b/tb/vtc_tile_tb.sv
@@ -581,7 +581,7 @@
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = '0;
     end
-    $readmemh({"build/eco/src/tests/cases/tile_", test_name, ".hex"}, script);
+    $readmemh({"build/metal/src/tests/cases/tile_", test_name, ".hex"}, script);
     if (script[0] === '0) begin
       $display("BENCH FAIL: no script for test %s", test_name);
       $finish;
