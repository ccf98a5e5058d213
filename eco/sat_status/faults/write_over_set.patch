deliberate test bug: a SAT write clears a bit that is set at its own edge

--- a/build/eco/sat_status/src/rtl/eq_csr.sv
+++ b/build/eco/sat_status/src/rtl/eq_csr.sv
@@ -348,7 +348,7 @@
         if (rst) begin
             saturation <= '0;
         end else if (clear_saturation) begin
-            saturation <= saturation_set;
+            saturation <= '0;
         end else begin
             saturation <= saturation | saturation_set;
         end
