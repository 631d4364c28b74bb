# Overflow clocked by the record's gate, which is closed while valid is set, so it never sets
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -158,7 +158,7 @@
   // is not behind the record's gate, which is closed while valid is set,
   // and the clear wins over a capture at the same edge, as it does for
   // valid.
-  always_ff @(posedge clk) begin
+  always_ff @(posedge record_clk) begin
     if (record_reset) begin
       record_overflow <= 1'b0;
     end
