deliberate test bug: a write of ECC_COUNT drops the errors taken on its own edge.
It applies on top of rtl.patch, and the weights run must fail.

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -354,8 +354,8 @@
       single_count <= '0;
       single_sticky <= 1'b0;
     end else if (ecc_clear) begin
-      single_count <= 16'(single_increment);
-      single_sticky <= (single_flags != 6'd0);
+      single_count <= 16'd0;
+      single_sticky <= 1'b0;
     end else begin
       single_count <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
       single_sticky <= !single_clear | (single_flags != 6'd0);
@@ -375,8 +375,8 @@
       double_count <= '0;
       double_sticky <= 1'b0;
     end else if (ecc_clear) begin
-      double_count <= 16'(double_increment);
-      double_sticky <= (double_flags != 6'd0);
+      double_count <= 16'd0;
+      double_sticky <= 1'b0;
     end else begin
       double_count <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
       double_sticky <= !double_clear | (double_flags != 6'd0);
