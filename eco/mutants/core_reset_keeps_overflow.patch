# core_rst_n leaves overflow set: only the FAULT_INFO clear resets it
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -159,7 +159,7 @@
   // and the clear wins over a capture at the same edge, as it does for
   // valid.
   always_ff @(posedge clk) begin
-    if (record_reset) begin
+    if (fault_clear) begin
       record_overflow <= 1'b0;
     end
     else if (fault_capture & record_valid) begin
