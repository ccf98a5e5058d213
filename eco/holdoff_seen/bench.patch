diff --git a/model/hyades_eq_model.sv b/model/hyades_eq_model.sv
index 1eb9877..07b6f1c 100644
--- a/model/hyades_eq_model.sv
+++ b/model/hyades_eq_model.sv
@@ -191,6 +191,8 @@ module hyades_eq_model #(
 
     // saturation status, and the updates of the last edge that left a coefficient at a limit
     logic [1:0] saturation;
+    // hold-off seen since the last SAT write or core reset
+    logic holdoff_seen;
     logic tap_left_at_limit;
     logic target_left_at_limit;
 
@@ -260,7 +262,7 @@ module hyades_eq_model #(
             8'h03: return {20'd0, (since_event < HOLDOFF_FLAG_CYCLES), live_index[9:0], live};
             8'h04: return err_sum;
             8'h05: return {15'd0, store_write_flag, 6'd0, store_index[9:0]};
-            8'h06: return {30'd0, saturation};
+            8'h06: return {20'd0, holdoff_seen, 9'd0, saturation};
             [8'h08:8'h0F]: return set_buffer[32 * (address - 8'h08) +: 32];
             8'h10: return 32'(mu_c);
             8'h11: return 32'(mu_g);
@@ -754,6 +756,15 @@ module hyades_eq_model #(
             target_left_at_limit <= (g1_updated && at_limit(next_g1)) || (g2_updated && at_limit(next_g2));
         end
 
+        // Hold-off seen
+        //
+        // The flag takes the hold-off of the cycle before the edge, as STATUS
+        // reads it, and a hold-off cycle wins over a SAT write at its edge.
+        if (in_reset)
+            holdoff_seen <= 1'b0;
+        else
+            holdoff_seen <= (saturation_written ? 1'b0 : holdoff_seen) || since_event < HOLDOFF_FLAG_CYCLES;
+
         // Live set and control registers
 
         if (in_reset) begin
diff --git a/tb/tb_hyades_eq.sv b/tb/tb_hyades_eq.sv
index dc0d064..0687138 100644
--- a/tb/tb_hyades_eq.sv
+++ b/tb/tb_hyades_eq.sv
@@ -28,6 +28,7 @@ module tb_hyades_eq;
 
     localparam int TAP_SAT = 1;
     localparam int TARGET_SAT = 2;
+    localparam int HOLDOFF_SEEN = 32'h800;
 
     localparam int SOURCE_ZERO = 0;
     localparam int SOURCE_CHANNEL = 1;
@@ -455,6 +456,16 @@ module tb_hyades_eq;
             fail($sformatf("%s: register 0x%02h read %h, expected %h", what, address, value, expected));
     endtask
 
+    // Read SAT and compare its saturation bits
+    // HOLDOFF_SEEN follows every event write and reset, so these checks leave it to the comparison with the
+    // model, and the hold-off checks of test_limits read it on its own.
+    task automatic saturation_expect(input logic [31:0] expected, input string what);
+        logic [31:0] value;
+        reg_read_word(ADDR_SAT, value);
+        if ((value & ~32'(HOLDOFF_SEEN)) !== expected)
+            fail($sformatf("%s: SAT read %h, expected %h in its saturation bits", what, value, expected));
+    endtask
+
     // Coefficient sets
 
     logic [255:0] case_sets [10];
@@ -872,6 +883,9 @@ module tb_hyades_eq;
         reg_read_word(ADDR_ERR_SUM, error_sum);
         read_live(final_set);
         reg_read_word(ADDR_SAT, saturation);
+        // The pass's CTRL writes hold updates off, which sets HOLDOFF_SEEN, so the passes compare the
+        // saturation bits; the comparison with the model covers the read as a whole.
+        saturation = saturation & ~32'(HOLDOFF_SEEN);
         $display("CTRL %0d then %0d: ERR_SUM %0d, SAT %0d", first_ctrl, second_ctrl, error_sum, saturation);
     endtask
 
@@ -1218,13 +1232,13 @@ module tb_hyades_eq;
 
         // Zero steps keep the written limits through every update
         $display("saturation status in mid-traffic");
-        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
+        saturation_expect(32'd0, "SAT with every coefficient inside its range");
         reg_write_word(ADDR_MU_TAP, 0);
         reg_write_word(ADDR_MU_TARGET, 0);
         reg_write_word(ADDR_TAP1 + 5, 32'h0000_07FF);
         reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
         wait_core(40);
-        reg_expect(ADDR_SAT, 32'(TAP_SAT | TARGET_SAT), "SAT after updates with zero steps at the limits");
+        saturation_expect(32'(TAP_SAT | TARGET_SAT), "SAT after updates with zero steps at the limits");
 
         // Hold the reset long enough that the read is pending at its end, so
         // that the read is taken at the first edge after the reset.
@@ -1241,7 +1255,7 @@ module tb_hyades_eq;
             end
             begin
                 repeat (2) @(negedge clk_reg);
-                reg_expect(ADDR_SAT, 32'd0, "SAT read raised during a core reset");
+                saturation_expect(32'd0, "SAT read raised during a core reset");
                 check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
                 check(request_raise_core_cycle < release_cycle, "the SAT read was not pending at the end of the reset");
             end
@@ -1249,7 +1263,7 @@ module tb_hyades_eq;
         $display("SAT read raised before core cycle %0d, reset pin high in cycle %0d: SAT 0", request_raise_core_cycle + 1,
                  release_cycle);
         wait_core(40);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a core reset");
+        saturation_expect(32'd0, "SAT after a core reset");
 
         // Traffic again for the resets below
         switch_set(12'h111);
@@ -1548,9 +1562,10 @@ module tb_hyades_eq;
         start_up();
         $display("register map");
         reg_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after reset");
-        reg_expect(ADDR_SAT, 32'd0, "SAT after reset");
+        reg_expect(ADDR_SAT, 32'(HOLDOFF_SEEN), "SAT after reset, whose hold-off sets HOLDOFF_SEEN");
         reg_write_word(ADDR_SAT, 32'hFFFF_FFFF);
         reg_expect(ADDR_SAT, 32'd0, "SAT after a write of ones");
+        reg_expect(ADDR_SAT, 32'd0, "SAT read again with no hold-off since the write");
         foreach (offsets[i]) begin
             reg_write_word(ADDR_OFFSET, 32'(offsets[i]));
             reg_expect(ADDR_OFFSET, 32'(offsets[i]), "OFFSET");
@@ -1563,6 +1578,10 @@ module tb_hyades_eq;
         reg_expect(ADDR_OFFSET, -32'sd1, "OFFSET -1");
         reg_write_word(ADDR_OFFSET, 32'h0000_0021);
         reg_expect(ADDR_OFFSET, 32'd32, "OFFSET 33");
+        reg_expect(ADDR_SAT, 32'(HOLDOFF_SEEN), "SAT after OFFSET writes, each of which holds updates off");
+        reg_expect(ADDR_SAT, 32'(HOLDOFF_SEEN), "SAT read again, HOLDOFF_SEEN sticky");
+        reg_write_word(ADDR_SAT, 32'd0);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a write with the hold-off over");
         reg_write_word(ADDR_TARGET1, 32'hFFFF_F800);
         reg_expect(ADDR_TARGET1, 32'hFFFF_F800, "TARGET1 sign extension");
         reg_write_word(ADDR_TARGET2, 32'h1234_57FF);
@@ -1632,7 +1651,7 @@ module tb_hyades_eq;
         reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
         reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
         wait_core(30);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after port writes of limit values");
+        saturation_expect(32'd0, "SAT after port writes of limit values");
 
         // Small taps everywhere, then one full-range tap a reader, so that
         // every sample value meets every tap slice and phase below saturation.
@@ -1658,14 +1677,14 @@ module tb_hyades_eq;
         reg_write_word(ADDR_TARGET1, 0);
         reg_write_word(ADDR_TARGET2, 0);
         reg_write_word(ADDR_MU_TAP, 63);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after the full-range taps");
+        saturation_expect(32'd0, "SAT after the full-range taps");
         reg_write_word(ADDR_CTRL, TAP_ADAPT);
         wait_core(100);
         read_live(value);
         for (int r = 0; r < 2; r++)
             for (int k = 0; k < TAPS; k++)
                 check(set_tap(value, r, k) == -2048, $sformatf("reader %0d tap %0d reads %0d, not -2048", r, k, set_tap(value, r, k)));
-        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after taps clamped at -2048");
+        saturation_expect(32'(TAP_SAT), "SAT after taps clamped at -2048");
 
         // TARGET1 now holds a written limit through the tap updates
         reg_write_word(ADDR_TARGET1, -2048);
@@ -1675,11 +1694,11 @@ module tb_hyades_eq;
             for (int k = 0; k < TAPS; k++)
                 check(set_tap(value, r, k) == 2047, $sformatf("reader %0d tap %0d reads %0d, not 2047", r, k, set_tap(value, r, k)));
         reg_write_word(ADDR_CTRL, 0);
-        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after tap updates beside a written target limit");
+        saturation_expect(32'(TAP_SAT), "SAT after tap updates beside a written target limit");
 
         $display("SAT cleared by writes");
         reg_write_word(ADDR_SAT, 32'h0000_0003);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 3");
+        saturation_expect(32'd0, "SAT after a write of 3");
 
         $display("target saturation");
         reg_write_word(ADDR_TARGET1, -2048);
@@ -1691,9 +1710,9 @@ module tb_hyades_eq;
         reg_expect(ADDR_TARGET1, 32'hFFFF_F800, "TARGET1 held at the negative limit");
         reg_read_word(ADDR_TARGET2, target);
         check($signed(target) < 2047 && $signed(target) > 1800, "TARGET2 did not adapt");
-        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at -2048, the taps held at +2047");
+        saturation_expect(32'(TARGET_SAT), "SAT after g1 clamped at -2048, the taps held at +2047");
         reg_write_word(ADDR_SAT, 32'd0);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 0");
+        saturation_expect(32'd0, "SAT after a write of 0");
 
         tap0 = '{default: 2047};
         tap1 = '{default: 0};
@@ -1708,7 +1727,7 @@ module tb_hyades_eq;
         reg_expect(ADDR_TARGET1, 32'h0000_07FF, "TARGET1 held at the positive limit");
         reg_read_word(ADDR_TARGET2, target);
         check($signed(target) > -2048 && $signed(target) < -1800, "TARGET2 did not adapt");
-        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at +2047, reader 0's taps written to +2047");
+        saturation_expect(32'(TARGET_SAT), "SAT after g1 clamped at +2047, reader 0's taps written to +2047");
 
         // With zero input every update lowers the taps. A step to +8 on every
         // sample from cycle I on makes the error of the block of cycle I
@@ -1727,7 +1746,7 @@ module tb_hyades_eq;
             wait_core(10);
             reg_read_word(ADDR_SAT, saturation);
             $display("last set %0d edges after the SAT write's edge: SAT %0d", delta, saturation);
-            check(saturation === (delta >= 0 ? 32'(TAP_SAT) : 32'd0),
+            check((saturation & ~32'(HOLDOFF_SEEN)) === (delta >= 0 ? 32'(TAP_SAT) : 32'd0),
                   $sformatf("SAT reads %0d after a write %0d edges before the last set", saturation, delta));
             constant_sample = '{default: '{default: 0}};
             wait_core(100);
@@ -1751,7 +1770,7 @@ module tb_hyades_eq;
             for (int k = 0; k < TAPS; k++)
                 foreach (limit_values[i]) begin
                     reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 32'(limit_values[i]));
-                    reg_expect(ADDR_SAT, 32'(TAP_SAT), $sformatf("SAT with reader %0d tap %0d held at %0d", r, k, limit_values[i]));
+                    saturation_expect(32'(TAP_SAT), $sformatf("SAT with reader %0d tap %0d held at %0d", r, k, limit_values[i]));
                     reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 0);
                     reg_write_word(ADDR_SAT, 0);
                 end
@@ -1760,7 +1779,7 @@ module tb_hyades_eq;
         for (int j = 0; j < 2; j++)
             foreach (limit_values[i]) begin
                 reg_write_word(ADDR_TARGET1 + 8'(j), 32'(limit_values[i]));
-                reg_expect(ADDR_SAT, 32'(TARGET_SAT), $sformatf("SAT with g%0d held at %0d", j + 1, limit_values[i]));
+                saturation_expect(32'(TARGET_SAT), $sformatf("SAT with g%0d held at %0d", j + 1, limit_values[i]));
                 reg_write_word(ADDR_TARGET1 + 8'(j), 0);
                 reg_write_word(ADDR_SAT, 0);
             end
@@ -1812,25 +1831,25 @@ module tb_hyades_eq;
         reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
         reg_write_word(ADDR_SAT, 0);
         wait_core(40);
-        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
+        saturation_expect(32'd0, "SAT with every coefficient inside its range");
         switch_set(12'h0C4);
         wait_core(40);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a set load of limit values");
+        saturation_expect(32'd0, "SAT after a set load of limit values");
 
         $display("port writes of limit values with adaptation on");
         reg_write_word(ADDR_TAP0 + 4, 32'h0000_07FF);
         wait_core(30);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TAP0_4 with adaptation on");
+        saturation_expect(32'd0, "SAT after a port write of +2047 into TAP0_4 with adaptation on");
         reg_write_word(ADDR_SAT, 0);
         reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
         wait_core(30);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TARGET1 with adaptation on");
+        saturation_expect(32'd0, "SAT after a port write of +2047 into TARGET1 with adaptation on");
 
         $display("store write of limit values to the live index with adaptation on");
         reg_write_word(ADDR_SAT, 0);
         store_put(12'h0C4, limit_set);
         wait_core(30);
-        reg_expect(ADDR_SAT, 32'd0, "SAT after a store write of limit values to the live index");
+        saturation_expect(32'd0, "SAT after a store write of limit values to the live index");
         reg_write_word(ADDR_CTRL, 0);
     endtask
 
@@ -1912,7 +1931,7 @@ module tb_hyades_eq;
 
         reg_write_word(ADDR_CTRL, 0);
         reg_write_word(ADDR_SAT, 0);
-        reg_expect(ADDR_SAT, 32'd0, "SAT cleared with adaptation off");
+        saturation_expect(32'd0, "SAT cleared with adaptation off");
     endtask
 
     task automatic test_random();
