diff --git a/rtl/eq_adapt.sv b/rtl/eq_adapt.sv
index 6dc9011..ea678ed 100644
--- a/rtl/eq_adapt.sv
+++ b/rtl/eq_adapt.sv
@@ -39,6 +39,7 @@ module eq_adapt (
     output logic [9:0]  g2_applied,
     output logic [31:0] err_sum,
     output logic        holdoff,
+    output logic        target_update,
 
     // Tap update command
     output logic        update_go,
@@ -68,7 +69,6 @@ module eq_adapt (
     logic             copy_go;
     logic             copy_plus1;
     logic             copy_plus2;
-    logic             target_update;
     logic             target_enable;
     logic             target_clock;
     logic [11:0]      stepped_g1;
diff --git a/rtl/eq_csr.sv b/rtl/eq_csr.sv
index 8470fbb..f90c047 100644
--- a/rtl/eq_csr.sv
+++ b/rtl/eq_csr.sv
@@ -44,6 +44,11 @@ module eq_csr #(
     input  logic [31:0]          err_sum,
     input  logic                 holdoff,
 
+    // Coefficient updates
+    input  logic                 take,
+    input  logic                 tap_update,
+    input  logic                 target_update,
+
     // Store
     input  logic                 live,
     input  logic [9:0]           live_index,
@@ -61,6 +66,7 @@ module eq_csr #(
     localparam logic [7:0] ADDRESS_STATUS = 8'h03;
     localparam logic [7:0] ADDRESS_ERR_SUM = 8'h04;
     localparam logic [7:0] ADDRESS_STORE_CMD = 8'h05;
+    localparam logic [7:0] ADDRESS_SAT = 8'h06;
     localparam logic [7:0] ADDRESS_MU_TAP = 8'h10;
     localparam logic [7:0] ADDRESS_MU_TARGET = 8'h11;
     localparam logic [7:0] ADDRESS_TARGET1 = 8'h12;
@@ -99,6 +105,16 @@ module eq_csr #(
     logic [255:0]       buffer;
     logic [11:0]        tap_value;
     logic [31:0]        read_value;
+    logic               tap_updated;
+    logic               target_updated;
+    logic               tap_written;
+    logic               g1_written;
+    logic               g2_written;
+    logic               tap_limit;
+    logic               target_limit;
+    logic               clear_saturation;
+    logic [1:0]         saturation_set;
+    logic [1:0]         saturation;
 
     // Synchronize the request
     eq_sync u_request_sync (
@@ -222,6 +238,7 @@ module eq_csr #(
     assign write_mu_tap = register_write && access_address == ADDRESS_MU_TAP;
     assign write_mu_target = register_write && access_address == ADDRESS_MU_TARGET;
     assign clear_err_sum = register_write && access_address == ADDRESS_ERR_SUM;
+    assign clear_saturation = register_write && access_address == ADDRESS_SAT;
     assign event_write = register_write && address_event;
 
     // Drive the store operation
@@ -281,6 +298,62 @@ module eq_csr #(
         end
     end
 
+    // Note the edges that update coefficients
+    //
+    // A set load or a port write at an update's edge wins on the registers
+    // that it writes, so those registers are left out of the compare.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            tap_updated <= 1'b0;
+            target_updated <= 1'b0;
+            tap_written <= 1'b0;
+            g1_written <= 1'b0;
+            g2_written <= 1'b0;
+        end else begin
+            tap_updated <= tap_update && !take;
+            target_updated <= target_update && !take;
+            tap_written <= write_tap;
+            g1_written <= write_g1;
+            g2_written <= write_g2;
+        end
+    end
+
+    // Find coefficients at a limit of sat_12
+    function automatic logic at_limit(input logic [11:0] value);
+        return value == 12'h7FF || value == 12'h800;
+    endfunction
+
+    always_comb begin
+        tap_limit = 1'b0;
+        for (int k = 0; k < TAPS; k++) begin
+            if (!(tap_written && !write_reader && write_index == 4'(k))) begin
+                tap_limit = tap_limit || at_limit(taps0[12*k +: 12]);
+            end
+            if (!(tap_written && write_reader && write_index == 4'(k))) begin
+                tap_limit = tap_limit || at_limit(taps1[12*k +: 12]);
+            end
+        end
+    end
+
+    assign target_limit = (at_limit(g1) && !g1_written) || (at_limit(g2) && !g2_written);
+
+    // Saturation status
+    //
+    // The compare reads the coefficient registers one edge after the update,
+    // so it stays off the update loop. A set at the edge of a write wins, so
+    // that no saturation is lost.
+    assign saturation_set = {target_updated && target_limit, tap_updated && tap_limit};
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            saturation <= '0;
+        end else if (clear_saturation) begin
+            saturation <= saturation_set;
+        end else begin
+            saturation <= saturation | saturation_set;
+        end
+    end
+
     // Read back the offset
     assign offset = {1'b0, delay0} - {1'b0, delay1};
 
@@ -305,6 +378,7 @@ module eq_csr #(
                 ADDRESS_STATUS:    read_value = {20'd0, holdoff, live_index, live};
                 ADDRESS_ERR_SUM:   read_value = err_sum;
                 ADDRESS_STORE_CMD: read_value = {15'd0, store_write, 6'd0, store_index};
+                ADDRESS_SAT:       read_value = {30'd0, saturation};
                 8'b0000_1???:      read_value = buffer[32*access_address[2:0] +: 32];
                 ADDRESS_MU_TAP:    read_value = {26'd0, mu_tap};
                 ADDRESS_MU_TARGET: read_value = {26'd0, mu_target};
diff --git a/rtl/eq_fir.sv b/rtl/eq_fir.sv
index b7afb3e..2f382f9 100644
--- a/rtl/eq_fir.sv
+++ b/rtl/eq_fir.sv
@@ -28,7 +28,8 @@ module eq_fir #(
     input  logic                 update_sign,
     input  logic [1:0]           update_phase,
     input  logic                 load_idle,
-    input  logic [5:0]           mu_tap
+    input  logic [5:0]           mu_tap,
+    output logic                 tap_update
 );
 
     function automatic int rows_after(input int rows, input int levels);
@@ -235,6 +236,11 @@ module eq_fir #(
 
         assign write_row = write_tap && (write_reader == 1'(reader));
 
+        // Report the update edges of the first group
+        if (reader == 0) begin : g_update
+            assign tap_update = copy_go[0] && load_idle;
+        end
+
         for (genvar group = 0; group < 2; group++) begin : g_group
             logic copy_enable;
             logic copy_clock;
diff --git a/rtl/hyades_eq.sv b/rtl/hyades_eq.sv
index 3b8e833..e8b9d9f 100644
--- a/rtl/hyades_eq.sv
+++ b/rtl/hyades_eq.sv
@@ -92,6 +92,8 @@ module hyades_eq #(
     logic [9:0]         g2_applied;
     logic [31:0]        err_sum;
     logic               holdoff;
+    logic               tap_update;
+    logic               target_update;
     logic               update_go;
     logic               update_sign;
     logic [1:0]         update_phase;
@@ -166,6 +168,9 @@ module hyades_eq #(
         .mu_target       (mu_target),
         .err_sum         (err_sum),
         .holdoff         (holdoff),
+        .take            (take),
+        .tap_update      (tap_update),
+        .target_update   (target_update),
         .live            (live),
         .live_index      (live_index),
         .loading         (loading),
@@ -251,7 +256,8 @@ module hyades_eq #(
         .update_sign  (update_sign),
         .update_phase (update_phase),
         .load_idle    (load_idle),
-        .mu_tap       (mu_tap)
+        .mu_tap       (mu_tap),
+        .tap_update   (tap_update)
     );
 
     // Tentative detector
@@ -297,6 +303,7 @@ module hyades_eq #(
         .g2_applied       (g2_applied),
         .err_sum          (err_sum),
         .holdoff          (holdoff),
+        .target_update    (target_update),
         .update_go        (update_go),
         .update_sign      (update_sign),
         .update_phase     (update_phase)
