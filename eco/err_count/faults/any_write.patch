deliberate test bug: ERR_COUNT takes bit 4 of every register write

--- a/build/eco/err_count/src/rtl/eq_csr.sv
+++ b/build/eco/err_count/src/rtl/eq_csr.sv
@@ -312,7 +312,7 @@
     always_ff @(posedge clk) begin
         if (rst) begin
             err_count <= 1'b0;
-        end else if (register_write && access_address == ADDRESS_CTRL) begin
+        end else if (register_write) begin
             err_count <= access_data[4];
         end
     end
