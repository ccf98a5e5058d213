deliberate test bug: a core reset leaves ERR_COUNT set

--- a/build/eco/err_count/src/rtl/eq_csr.sv
+++ b/build/eco/err_count/src/rtl/eq_csr.sv
@@ -311,7 +311,7 @@
     // metal-only change takes it on a spare register, which has no gated leaf.
     always_ff @(posedge clk) begin
         if (rst) begin
-            err_count <= 1'b0;
+            err_count <= err_count;
         end else if (register_write && access_address == ADDRESS_CTRL) begin
             err_count <= access_data[4];
         end
