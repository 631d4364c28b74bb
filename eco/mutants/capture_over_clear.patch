# A fault at the edge of a clear sets overflow: the capture wins over the clear
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -159,12 +159,12 @@
   // and the clear wins over a capture at the same edge, as it does for
   // valid.
   always_ff @(posedge clk) begin
-    if (record_reset) begin
-      record_overflow <= 1'b0;
-    end
-    else if (fault_capture & record_valid) begin
+    if (fault_capture & record_valid) begin
       record_overflow <= 1'b1;
     end
+    else if (record_reset) begin
+      record_overflow <= 1'b0;
+    end
   end
 
   assign fault_info         = {record_valid, record_overflow, 4'd0, record_error, 4'd0, record_dest, record_handle};
