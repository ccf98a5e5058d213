deliberate test bug: HOLDOFF_SEEN follows the hold-off and does not hold

--- a/build/eco/holdoff_seen/src/rtl/eq_csr.sv
+++ b/build/eco/holdoff_seen/src/rtl/eq_csr.sv
@@ -394,7 +394,7 @@
         end else if (clear_saturation) begin
             holdoff_seen <= holdoff;
         end else begin
-            holdoff_seen <= holdoff_seen || holdoff;
+            holdoff_seen <= holdoff;
         end
     end
 
