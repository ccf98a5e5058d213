deliberate test bug: a port write into a TAP register counts as a tap update, so a written limit value sets TAP_SAT

--- a/build/eco/sat_status/src/rtl/eq_csr.sv
+++ b/build/eco/sat_status/src/rtl/eq_csr.sv
@@ -310,7 +310,7 @@
             g1_written <= 1'b0;
             g2_written <= 1'b0;
         end else begin
-            tap_updated <= tap_update && !take;
+            tap_updated <= (tap_update && !take) || write_tap;
             target_updated <= target_update && !take;
             tap_written <= write_tap;
             g1_written <= write_g1;
