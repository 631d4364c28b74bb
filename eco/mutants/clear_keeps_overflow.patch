# The FAULT_INFO clear leaves overflow set: only core_rst_n resets it
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -159,7 +159,7 @@
   // and the clear wins over a capture at the same edge, as it does for
   // valid.
   always_ff @(posedge clk) begin
-    if (record_reset) begin
+    if (reset) begin
       record_overflow <= 1'b0;
     end
     else if (fault_capture & record_valid) begin
