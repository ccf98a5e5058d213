deliberate test bug: a SAT write leaves HOLDOFF_SEEN set

--- a/build/eco/holdoff_seen/src/rtl/eq_csr.sv
+++ b/build/eco/holdoff_seen/src/rtl/eq_csr.sv
@@ -392,7 +392,7 @@
         if (rst) begin
             holdoff_seen <= 1'b0;
         end else if (clear_saturation) begin
-            holdoff_seen <= holdoff;
+            holdoff_seen <= holdoff_seen || holdoff;
         end else begin
             holdoff_seen <= holdoff_seen || holdoff;
         end
