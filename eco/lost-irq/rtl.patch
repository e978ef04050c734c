--- a/rtl/bracer_regs.sv
+++ b/rtl/bracer_regs.sv
@@ -334,8 +334,11 @@
     .advance         (reserved_advance)
   );
 
+  // Up to three mclk steps can fall between two hclk samples, two periods and one edge in the
+  // synchronizer's window. Two bits give four codes, so those steps never bring the count back
+  // to the code that hclk saw last.
   bracer_gray_count #(
-    .WIDTH (1)
+    .WIDTH (2)
   ) u_overflow_count (
     .mclk            (mclk),
     .mrst_n          (mrst_n),
