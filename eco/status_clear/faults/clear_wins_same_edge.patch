deliberate test bug: a STATUS clear wins over an error taken on the same edge.
It applies on top of rtl.patch, and the weights run must fail.

--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -358,7 +358,7 @@
       single_sticky <= (single_flags != 6'd0);
     end else begin
       single_count <= single_sum[16] ? 16'hFFFF : single_sum[15:0];
-      single_sticky <= !single_clear | (single_flags != 6'd0);
+      single_sticky <= !single_clear;
     end
   end
 
@@ -379,7 +379,7 @@
       double_sticky <= (double_flags != 6'd0);
     end else begin
       double_count <= double_sum[16] ? 16'hFFFF : double_sum[15:0];
-      double_sticky <= !double_clear | (double_flags != 6'd0);
+      double_sticky <= !double_clear;
     end
   end
 
