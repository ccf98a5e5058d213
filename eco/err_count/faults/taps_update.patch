deliberate test bug: ERR_COUNT also lets the taps update

--- a/build/eco/err_count/src/rtl/eq_adapt.sv
+++ b/build/eco/err_count/src/rtl/eq_adapt.sv
@@ -193,7 +193,7 @@
             update_go <= 1'b0;
             target_go <= 1'b0;
         end else begin
-            update_go <= tap_adapt && enabled;
+            update_go <= (tap_adapt || err_count) && enabled;
             target_go <= target_adapt && enabled;
         end
     end
