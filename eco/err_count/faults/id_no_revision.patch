deliberate test bug: ID without the revision

--- a/build/eco/err_count/src/rtl/eq_csr.sv
+++ b/build/eco/err_count/src/rtl/eq_csr.sv
@@ -75,7 +75,7 @@
     localparam logic [7:0] ADDRESS_TARGET2 = 8'h13;
     // ID carries the revision from release 1.6, which added ERR_COUNT
     localparam int REVISION = 1;
-    localparam logic [31:0] IDENTITY = 32'h4845_5100 + 32'(16 * REVISION) + 32'(TAPS);
+    localparam logic [31:0] IDENTITY = 32'h4845_5100 + 32'(TAPS);
 
     typedef enum logic [1:0] {
         ENGINE_IDLE,
