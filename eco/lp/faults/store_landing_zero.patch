deliberate test bug: a landing on channel 0 writes zero into its vector

--- a/build/lp/src/rtl/vtc_store.sv
+++ b/build/lp/src/rtl/vtc_store.sv
@@ -61,7 +61,7 @@
       end else if (land_hit[1]) begin
         next_data = land_data[1];
       end else if (land_hit[0]) begin
-        next_data = land_data[0];
+        next_data = '0;
       end else begin
         next_data = '0;
       end
