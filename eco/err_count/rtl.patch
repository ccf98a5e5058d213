diff --git a/rtl/eq_adapt.sv b/rtl/eq_adapt.sv
--- a/rtl/eq_adapt.sv
+++ b/rtl/eq_adapt.sv
@@ -12,6 +12,7 @@
     // Control
     input  logic        tap_adapt,
     input  logic        target_adapt,
+    input  logic        err_count,
     input  logic [1:0]  phase,
     input  logic        load_idle,
     input  logic        take,
@@ -125,7 +126,10 @@
     end
 
     // Error stage
-    assign error_enable = rst || tap_adapt || target_adapt;
+    //
+    // ERR_COUNT runs the stage as adaptation does, so that ERR_SUM counts a
+    // frozen set. The update, copy and SAT paths take their own conditions.
+    assign error_enable = rst || tap_adapt || target_adapt || err_count;
 
     eq_clock_gate u_error_gate (
         .clk         (clk),
@@ -150,12 +154,12 @@
         end
     end
 
-    // Mark blocks taken while adaptation is on
+    // Mark blocks taken while adaptation or ERR_COUNT is on
     always_ff @(posedge clk) begin
         if (rst) begin
             block_valid <= 1'b0;
         end else begin
-            block_valid <= tap_adapt || target_adapt;
+            block_valid <= tap_adapt || target_adapt || err_count;
         end
     end
 
diff --git a/rtl/eq_csr.sv b/rtl/eq_csr.sv
--- a/rtl/eq_csr.sv
+++ b/rtl/eq_csr.sv
@@ -19,6 +19,7 @@
     output logic                 tap_adapt,
     output logic                 target_adapt,
     output logic [1:0]           phase,
+    output logic                 err_count,
     output logic [5:0]           delay0,
     output logic [5:0]           delay1,
 
@@ -72,7 +73,9 @@
     localparam logic [7:0] ADDRESS_MU_TARGET = 8'h11;
     localparam logic [7:0] ADDRESS_TARGET1 = 8'h12;
     localparam logic [7:0] ADDRESS_TARGET2 = 8'h13;
-    localparam logic [31:0] IDENTITY = 32'h4845_5100 + TAPS;
+    // ID carries the revision from release 1.6, which added ERR_COUNT
+    localparam int REVISION = 1;
+    localparam logic [31:0] IDENTITY = 32'h4845_5100 + 32'(16 * REVISION) + 32'(TAPS);
 
     typedef enum logic [1:0] {
         ENGINE_IDLE,
@@ -302,6 +305,18 @@
         end
     end
 
+    // Count errors with adaptation off
+    //
+    // ERR_COUNT sits on the ungated clock with its write as an enable: a
+    // metal-only change takes it on a spare register, which has no gated leaf.
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            err_count <= 1'b0;
+        end else if (register_write && access_address == ADDRESS_CTRL) begin
+            err_count <= access_data[4];
+        end
+    end
+
     // Write the set buffer
     assign buffer_load = engine == ENGINE_STORE && !store_write;
 
@@ -401,7 +416,7 @@
         if (!access_write) begin
             casez (access_address)
                 ADDRESS_ID:        read_value = IDENTITY;
-                ADDRESS_CTRL:      read_value = {28'd0, phase, target_adapt, tap_adapt};
+                ADDRESS_CTRL:      read_value = {27'd0, err_count, phase, target_adapt, tap_adapt};
                 ADDRESS_OFFSET:    read_value = {{25{offset[6]}}, offset};
                 ADDRESS_STATUS:    read_value = {20'd0, holdoff, live_index, live};
                 ADDRESS_ERR_SUM:   read_value = err_sum;
diff --git a/rtl/hyades_eq.sv b/rtl/hyades_eq.sv
--- a/rtl/hyades_eq.sv
+++ b/rtl/hyades_eq.sv
@@ -45,6 +45,7 @@
 
     logic               tap_adapt;
     logic               target_adapt;
+    logic               err_count;
     logic [1:0]         phase;
     logic [5:0]         delay0;
     logic [5:0]         delay1;
@@ -147,6 +148,7 @@
         .read_data       (read_data),
         .tap_adapt       (tap_adapt),
         .target_adapt    (target_adapt),
+        .err_count       (err_count),
         .phase           (phase),
         .delay0          (delay0),
         .delay1          (delay1),
@@ -283,6 +285,7 @@
         .decided_y        (decided_y),
         .tap_adapt        (tap_adapt),
         .target_adapt     (target_adapt),
+        .err_count        (err_count),
         .phase            (phase),
         .load_idle        (load_idle),
         .take             (take),
