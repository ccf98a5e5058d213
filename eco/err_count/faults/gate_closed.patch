deliberate test bug: ERR_COUNT marks the block but leaves the error stage's clock gate closed

--- a/build/eco/err_count/src/rtl/eq_adapt.sv
+++ b/build/eco/err_count/src/rtl/eq_adapt.sv
@@ -129,7 +129,7 @@
     //
     // ERR_COUNT runs the stage as adaptation does, so that ERR_SUM counts a
     // frozen set. The update, copy and SAT paths take their own conditions.
-    assign error_enable = rst || tap_adapt || target_adapt || err_count;
+    assign error_enable = rst || tap_adapt || target_adapt;
 
     eq_clock_gate u_error_gate (
         .clk         (clk),
