deliberate test bug: a stopping landing finishes on an empty FIFO whether or not its west link is closed

--- a/build/fix/src/rtl/vtc_stream_in.sv
+++ b/build/fix/src/rtl/vtc_stream_in.sv
@@ -67,7 +67,7 @@
       finished_q <= 1'b0;
     end else if (take) begin
       landed_q <= landed_q + 4'd1;
-    end else if (active && stopping && landed_q == 4'd0 && !head_valid && west_closed) begin
+    end else if (active && stopping && landed_q == 4'd0 && !head_valid) begin
       finished_q <= 1'b1;
     end
   end
