# Overflow sets on every fault, the first after a clear included
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -162,7 +162,7 @@
     if (record_reset) begin
       record_overflow <= 1'b0;
     end
-    else if (fault_capture & record_valid) begin
+    else if (fault_capture) begin
       record_overflow <= 1'b1;
     end
   end
