--- a/rtl/top/dmm_regs.v
+++ b/rtl/top/dmm_regs.v
@@ -84,6 +84,10 @@
     end
   endgenerate
 
+  // STATUS error summary
+  wire error_summary = |{error_count[7], error_count[6], error_count[5], error_count[4],
+                         error_count[3], error_count[2], error_count[1], error_count[0]};
+
   // write channel
   reg        address_held;
   reg [9:0]  held_address;
@@ -152,9 +156,9 @@
     read_value = 32'd0;
     read_error = 1'b0;
     if (read_word == 10'h000)
-      read_value = 32'h444d4d01;
+      read_value = 32'h444d4d02;
     else if (read_word == 10'h001)
-      read_value = {26'd0, core_reset, queue_not_empty, busy};
+      read_value = {25'd0, error_summary, core_reset, queue_not_empty, busy};
     else if (read_word == 10'h002)
       read_value = 32'd0;
     else if (read_word[9:4] == 6'h01)
