deliberate test bug: a port write into a TAP register counts as a tap update, so a written limit value sets TAP_SAT

--- a/build/eco/sat_status/src/rtl/eq_csr.sv
+++ b/build/eco/sat_status/src/rtl/eq_csr.sv
@@ -300,7 +300,7 @@
             tap_updated <= 1'b0;
             target_updated <= 1'b0;
         end else begin
-            tap_updated <= tap_update;
+            tap_updated <= tap_update || write_tap;
             target_updated <= target_update;
         end
     end
