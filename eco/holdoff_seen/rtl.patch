diff --git a/rtl/eq_csr.sv b/rtl/eq_csr.sv
--- a/rtl/eq_csr.sv
+++ b/rtl/eq_csr.sv
@@ -120,6 +120,7 @@ module eq_csr #(
     logic               clear_saturation;
     logic [1:0]         saturation_set;
     logic [1:0]         saturation;
+    logic               holdoff_seen;
 
     // Synchronize the request
     eq_sync u_request_sync (
@@ -382,6 +383,21 @@ module eq_csr #(
         end
     end
 
+    // Note each cycle of hold-off
+    //
+    // HOLDOFF_SEEN reads at SAT bit 11, where STATUS reads the hold-off. It is
+    // cleared with the saturation bits, and a hold-off cycle at the edge of the
+    // SAT write sets it again, as a saturation set does.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            holdoff_seen <= 1'b0;
+        end else if (clear_saturation) begin
+            holdoff_seen <= holdoff;
+        end else begin
+            holdoff_seen <= holdoff_seen || holdoff;
+        end
+    end
+
     // Read back the offset
     assign offset = {1'b0, delay0} - {1'b0, delay1};
 
@@ -406,7 +422,7 @@ module eq_csr #(
                 ADDRESS_STATUS:    read_value = {20'd0, holdoff, live_index, live};
                 ADDRESS_ERR_SUM:   read_value = err_sum;
                 ADDRESS_STORE_CMD: read_value = {15'd0, store_write, 6'd0, store_index};
-                ADDRESS_SAT:       read_value = {30'd0, saturation};
+                ADDRESS_SAT:       read_value = {20'd0, holdoff_seen, 9'd0, saturation};
                 8'b0000_1???:      read_value = buffer[32*access_address[2:0] +: 32];
                 ADDRESS_MU_TAP:    read_value = {26'd0, mu_tap};
                 ADDRESS_MU_TARGET: read_value = {26'd0, mu_target};
