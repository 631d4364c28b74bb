# Overflow read at FAULT_INFO bit 29 instead of bit 30
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -167,7 +167,7 @@
     end
   end
 
-  assign fault_info         = {record_valid, record_overflow, 4'd0, record_error, 4'd0, record_dest, record_handle};
+  assign fault_info         = {record_valid, 1'b0, record_overflow, 3'd0, record_error, 4'd0, record_dest, record_handle};
   assign fault_address_low  = record_vaddr[31:0];
   assign fault_address_high = record_vaddr[47:32];
 
