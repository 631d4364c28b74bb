--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -43,6 +43,7 @@
   logic [DEST_W-1:0]        record_dest;
   logic [15:0]              record_handle;
   logic [VADDR_W-1:0]       record_vaddr;
+  logic                     record_overflow;
 
   assign counter_reset = reset | counters_clear;
 
@@ -153,7 +154,20 @@
     end
   end
 
-  assign fault_info         = {record_valid, 5'd0, record_error, 4'd0, record_dest, record_handle};
+  // A further fault while the record is valid sets overflow. Its register
+  // is not behind the record's gate, which is closed while valid is set,
+  // and the clear wins over a capture at the same edge, as it does for
+  // valid.
+  always_ff @(posedge clk) begin
+    if (record_reset) begin
+      record_overflow <= 1'b0;
+    end
+    else if (fault_capture & record_valid) begin
+      record_overflow <= 1'b1;
+    end
+  end
+
+  assign fault_info         = {record_valid, record_overflow, 4'd0, record_error, 4'd0, record_dest, record_handle};
   assign fault_address_low  = record_vaddr[31:0];
   assign fault_address_high = record_vaddr[47:32];
 
