diff -ru a/rtl/window_tracker.sv b/rtl/window_tracker.sv
--- a/rtl/window_tracker.sv
+++ b/rtl/window_tracker.sv
@@ -59,7 +59,7 @@
 
   if (CONNECTIVITY) begin : g_inclusive_end
     tie_cell #(
-      .VALUE (1'b1)
+      .VALUE (1'b0)
     ) u_end_carry (
       .tie (carry_in)
     );
