deliberate test bug: writing 1 to either sticky bit of STATUS clears both bits.
It applies on top of rtl.patch, and the weights run must fail.

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -337,8 +337,8 @@
   assign double_sum = {1'b0, double_count} + 17'(double_increment);
 
   // Clear one sticky bit by writing 1 to it in STATUS
-  assign single_clear = register_write & select_status & write_data[3];
-  assign double_clear = register_write & select_status & write_data[2];
+  assign single_clear = register_write & select_status & (write_data[3] | write_data[2]);
+  assign double_clear = register_write & select_status & (write_data[2] | write_data[3]);
 
   // A clear keeps the errors of its own cycle
   clock_gate u_single_gate (
