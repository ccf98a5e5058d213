deliberate test bug: CTRL reads bit 4 as zero

--- a/build/eco/err_count/src/rtl/eq_csr.sv
+++ b/build/eco/err_count/src/rtl/eq_csr.sv
@@ -416,7 +416,7 @@
         if (!access_write) begin
             casez (access_address)
                 ADDRESS_ID:        read_value = IDENTITY;
-                ADDRESS_CTRL:      read_value = {27'd0, err_count, phase, target_adapt, tap_adapt};
+                ADDRESS_CTRL:      read_value = {28'd0, phase, target_adapt, tap_adapt};
                 ADDRESS_OFFSET:    read_value = {{25{offset[6]}}, offset};
                 ADDRESS_STATUS:    read_value = {20'd0, holdoff, live_index, live};
                 ADDRESS_ERR_SUM:   read_value = err_sum;
