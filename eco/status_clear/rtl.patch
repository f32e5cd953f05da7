--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -79,6 +79,7 @@
   logic select_wdata;
   logic select_inject_data;
   logic select_inject_check;
+  logic select_status;
   logic select_ecc_count;
   logic select_irq_enable;
   logic select_clear;
@@ -89,6 +90,7 @@
   assign select_wdata = (address == ADDRESS_WDATA);
   assign select_inject_data = (address == ADDRESS_INJECT_DATA);
   assign select_inject_check = (address == ADDRESS_INJECT_CHECK);
+  assign select_status = (address == ADDRESS_STATUS);
   assign select_ecc_count = (address == ADDRESS_ECC_COUNT);
   assign select_irq_enable = (address == ADDRESS_IRQ_ENABLE);
   assign select_clear = (address == ADDRESS_CLEAR);
@@ -302,6 +304,8 @@
 
   // Count the errors of every bank read, several banks in one cycle adding up
   logic        ecc_clear;
+  logic        single_clear;
+  logic        double_clear;
   logic [2:0]  single_increment;
   logic [2:0]  double_increment;
   logic [16:0] single_sum;
@@ -332,10 +336,14 @@
   assign single_sum = {1'b0, single_count} + 17'(single_increment);
   assign double_sum = {1'b0, double_count} + 17'(double_increment);
 
+  // Clear one sticky bit by writing 1 to it in STATUS
+  assign single_clear = register_write & select_status & write_data[3];
+  assign double_clear = register_write & select_status & write_data[2];
+
   // A clear keeps the errors of its own cycle
   clock_gate u_single_gate (
     .clk         (clk),
-    .enable      (ecc_clear | (single_flags != 6'd0)),
+    .enable      (ecc_clear | single_clear | (single_flags != 6'd0)),
     .reset       (reset),
     .test_enable (test_enable),
     .gated_clk   (single_clk)
@@ -350,13 +358,13 @@
       single_sticky <= (single_flags != 6'd0);
     end else begin
       single_count <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
-      single_sticky <= 1'b1;
+      single_sticky <= !single_clear | (single_flags != 6'd0);
     end
   end
 
   clock_gate u_double_gate (
     .clk         (clk),
-    .enable      (ecc_clear | (double_flags != 6'd0)),
+    .enable      (ecc_clear | double_clear | (double_flags != 6'd0)),
     .reset       (reset),
     .test_enable (test_enable),
     .gated_clk   (double_clk)
@@ -371,7 +379,7 @@
       double_sticky <= (double_flags != 6'd0);
     end else begin
       double_count <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
-      double_sticky <= 1'b1;
+      double_sticky <= !double_clear | (double_flags != 6'd0);
     end
   end
 
