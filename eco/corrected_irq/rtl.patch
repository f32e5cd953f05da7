diff -ruN base/rtl/csr.sv new/rtl/csr.sv
--- base/rtl/csr.sv
+++ new/rtl/csr.sv
@@ -55,6 +55,7 @@
 
   logic        run_bit;
   logic        irq_enable;
+  logic        irq_enable_single;
   logic [10:0] word_address;
   logic [2:0]  word_bank;
   logic [6:0]  last_check;
@@ -149,7 +150,7 @@
     register_value = register_value | ({32{address == ADDRESS_INJECT_DATA}} & inject_data);
     register_value = register_value | ({32{address == ADDRESS_INJECT_CHECK}} & {25'd0, inject_check});
     register_value = register_value | ({32{address == ADDRESS_ECC_COUNT}} & {double_count, single_count});
-    register_value = register_value | ({32{address == ADDRESS_IRQ_ENABLE}} & {31'd0, irq_enable});
+    register_value = register_value | ({32{address == ADDRESS_IRQ_ENABLE}} & {30'd0, irq_enable_single, irq_enable});
     register_value = register_value | ({32{address == ADDRESS_CLEAR}} & {24'd0, clear_pending});
     register_value = register_value | ({32{address == ADDRESS_CHUNKS}} & chunk_count);
   end
@@ -193,6 +194,7 @@
       in_shift <= '0;
       out_shift <= '0;
       irq_enable <= 1'b0;
+      irq_enable_single <= 1'b0;
     end else begin
       if (register_write & select_shift) begin
         in_shift <= write_data[4:0];
@@ -200,6 +202,7 @@
       end
       if (register_write & select_irq_enable) begin
         irq_enable <= write_data[0];
+        irq_enable_single <= write_data[1];
       end
     end
   end
@@ -372,12 +375,12 @@
     end
   end
 
-  // Raise the interrupt level
+  // Raise the interrupt level on either kind of error
   always_ff @(posedge clk) begin
     if (reset) begin
       irq_level <= 1'b0;
     end else begin
-      irq_level <= double_sticky & irq_enable;
+      irq_level <= (double_sticky & irq_enable) | (single_sticky & irq_enable_single);
     end
   end
 
