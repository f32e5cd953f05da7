deliberate test bug: a STATUS clear also clears the counter of its kind.
It applies on top of rtl.patch, and the weights run must fail.

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -357,7 +357,7 @@
       single_count <= 16'(single_increment);
       single_sticky <= (single_flags != 6'd0);
     end else begin
-      single_count <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
+      single_count <= single_clear ? 16'd0 : single_sum[16] ? 16'hFFFF : single_sum[15:0];
       single_sticky <= !single_clear | (single_flags != 6'd0);
     end
   end
@@ -378,7 +378,7 @@
       double_count <= 16'(double_increment);
       double_sticky <= (double_flags != 6'd0);
     end else begin
-      double_count <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
+      double_count <= double_clear ? 16'd0 : double_sum[16] ? 16'hFFFF : double_sum[15:0];
       double_sticky <= !double_clear | (double_flags != 6'd0);
     end
   end
