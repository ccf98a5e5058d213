diff --git a/model/hyades_eq_model.sv b/model/hyades_eq_model.sv
--- a/model/hyades_eq_model.sv
+++ b/model/hyades_eq_model.sv
@@ -27,12 +27,19 @@ module hyades_eq_model #(
     output logic [7:0]  scan_out
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4845_5100 + TAPS;
+    localparam int REVISION = 1;
+    localparam int ERR_COUNT_BIT = 4;
     localparam int HOLDOFF_FLAG_CYCLES = 15;
     localparam int HOLDOFF_UPDATE_CYCLES = 17;
 
     assign scan_out = '0;
 
+    // Revision in ID, which +revision=N sets to model an earlier release's ID
+    int revision = REVISION;
+
+    initial
+        void'($value$plusargs("revision=%d", revision));
+
     // Arithmetic functions
 
     function automatic int saturate(input int value, input int bits);
@@ -247,7 +254,7 @@ module hyades_eq_model #(
         int k;
         k = int'(address[3:0]);
         case (address) inside
-            8'h00: return ID_VALUE;
+            8'h00: return 32'h4845_5100 + 32'(16 * revision) + 32'(TAPS);
             8'h01: return 32'(ctrl);
             8'h02: return 32'(offset);
             8'h03: return {20'd0, (since_event < HOLDOFF_FLAG_CYCLES), live_index[9:0], live};
@@ -499,7 +506,7 @@ module hyades_eq_model #(
                 magnitude += abs_value(error[p]);
             end
             error_magnitude <= magnitude;
-            error_accumulate <= ctrl[0] || ctrl[1];
+            error_accumulate <= ctrl[0] || ctrl[1] || ctrl[ERR_COUNT_BIT];
 
             phase = (ctrl >> 2) & 3;
             error_negative <= error[phase] < 0;
@@ -606,7 +613,7 @@ module hyades_eq_model #(
             if (engine_write) begin
                 event_now = is_event_write(engine_address) || is_live_store_write(engine_address, engine_wdata);
                 case (engine_address) inside
-                    8'h01: ctrl <= int'(engine_wdata[3:0]);
+                    8'h01: ctrl <= int'(engine_wdata[4:0]);
                     8'h02: begin
                         offset_value = int'($signed(engine_wdata[6:0]));
                         offset <= offset_value > 32 ? 32 : offset_value < -32 ? -32 : offset_value;
diff --git a/tb/eq_gate_checks.sv b/tb/eq_gate_checks.sv
--- a/tb/eq_gate_checks.sv
+++ b/tb/eq_gate_checks.sv
@@ -38,10 +38,11 @@ module eq_gate_checks (
             if (core_in_reset === 1'b1)
                 assert (enable === 1'b1) else $error("%m: gate closed in a core reset cycle");
 
-            // Error stage clocked exactly while adaptation is on
+            // Error stage clocked exactly while adaptation or ERR_COUNT is on
             if (error_stage && core_in_reset === 1'b0)
                 assert (enable === adapting)
-                    else $error("%m: error stage gate enable %b with adaptation %s", enable, adapting ? "on" : "off");
+                    else $error("%m: error stage gate enable %b with %s", enable,
+                                adapting ? "adaptation or ERR_COUNT on" : "adaptation and ERR_COUNT off");
         end
     end
 
@@ -54,5 +55,5 @@ bind eq_clock_gate eq_gate_checks u_gate_checks (
     .gated_clock   (gated_clock),
     .core_clock    (hyades_eq.clk_core),
     .core_in_reset (!tb_hyades_eq.model.core_reset_sync),
-    .adapting      (tb_hyades_eq.model.ctrl[1:0] != 2'b00)
+    .adapting      (tb_hyades_eq.model.ctrl[1:0] != 2'b00 || tb_hyades_eq.model.ctrl[4])
 );
diff --git a/tb/tb_hyades_eq.sv b/tb/tb_hyades_eq.sv
--- a/tb/tb_hyades_eq.sv
+++ b/tb/tb_hyades_eq.sv
@@ -5,7 +5,7 @@
 module tb_hyades_eq;
 
     localparam int TAPS = 9;
-    localparam logic [31:0] ID_VALUE = 32'h4845_5100 + TAPS;
+    localparam int REVISION = 1;
 
     localparam logic [7:0] ADDR_ID = 8'h00;
     localparam logic [7:0] ADDR_CTRL = 8'h01;
@@ -24,6 +24,7 @@ module tb_hyades_eq;
 
     localparam int TAP_ADAPT = 1;
     localparam int TARGET_ADAPT = 2;
+    localparam int ERR_COUNT = 16;
 
     localparam int TAP_SAT = 1;
     localparam int TARGET_SAT = 2;
@@ -171,6 +172,13 @@ module tb_hyades_eq;
         return int'($floor((at - first_core_edge_ns) / core_period_ns)) + 1;
     endfunction
 
+    // ID of the expected revision, which +revision=N sets for an earlier release's RTL
+    int revision = REVISION;
+
+    function automatic logic [31:0] id_value();
+        return 32'h4845_5100 + 32'(16 * revision) + 32'(TAPS);
+    endfunction
+
     // Failure and run control
 
     string test_name = "workload";
@@ -570,7 +578,7 @@ module tb_hyades_eq;
         rst_core_n = 1'b1;
         wait_core(8);
         $display("reset released at core cycle %0d", core_cycle);
-        reg_expect(ADDR_ID, ID_VALUE, "ID (the bench assumes the default TAPS)");
+        reg_expect(ADDR_ID, id_value(), "ID (the bench assumes the default TAPS)");
     endtask
 
     task automatic core_reset(input int cycles);
@@ -826,6 +834,97 @@ module tb_hyades_eq;
         check($signed(target) > 220 && $signed(target) < 330, "TARGET1 did not return to the channel");
         check(error_sum[1] * 3 < error_sum[0] * 2, "the error did not fall with target adaptation");
         reg_write_word(ADDR_CTRL, 0);
+        err_count_traffic();
+    endtask
+
+    // Replay one stretch of channel data through one starting set
+    //
+    // The pass loads the set, restarts the channel generator at a core edge
+    // right after a register edge, and runs two windows of 300 cycles with a
+    // CTRL write at each start. At 0.800 ns a register cycle is exactly five
+    // core cycles, so every pass sees the same samples at the same edges and
+    // the same register accesses at the same edges.
+    localparam int REPLAY_INDEX = 12'h2D4;
+    localparam int REPLAY_AWAY = 12'h1B3;
+
+    task automatic err_count_pass(input logic [255:0] set, input int first_ctrl, input int second_ctrl,
+                                  output logic [31:0] error_sum, output logic [255:0] final_set,
+                                  output logic [31:0] saturation);
+        reg_write_word(ADDR_CTRL, 0);
+        source_mode = SOURCE_ZERO;
+        switch_set(REPLAY_AWAY);
+        store_put(REPLAY_INDEX, set);
+        switch_set(REPLAY_INDEX);
+        reg_write_word(ADDR_SAT, 0);
+        @(negedge clk_reg);
+        @(posedge clk_core);
+        channel_state = 32'h5EED_0B17;
+        for (int i = 0; i < 48; i++)
+            channel_bits[i] = 1;
+        source_mode = SOURCE_CHANNEL;
+        wait_core(40);
+        reg_write_word(ADDR_CTRL, 32'(first_ctrl));
+        reg_write_word(ADDR_ERR_SUM, 0);
+        wait_core(300);
+        reg_write_word(ADDR_CTRL, 32'(second_ctrl));
+        wait_core(300);
+        reg_write_word(ADDR_CTRL, 0);
+        reg_read_word(ADDR_ERR_SUM, error_sum);
+        read_live(final_set);
+        reg_read_word(ADDR_SAT, saturation);
+        $display("CTRL %0d then %0d: ERR_SUM %0d, SAT %0d", first_ctrl, second_ctrl, error_sum, saturation);
+    endtask
+
+    task automatic err_count_traffic();
+        logic [255:0] moving;
+        logic [255:0] frozen;
+        logic [31:0] error_sum [6];
+        logic [255:0] final_set [6];
+        logic [31:0] saturation [6];
+        int adapt;
+
+        // Zero steps keep every coefficient, so adaptation on and ERR_COUNT
+        // alone must see the same errors and count the same sum.
+        moving = with_steps(sanitize(case_sets[1]), 8, 4);
+        frozen = with_steps(moving, 0, 0);
+        adapt = TAP_ADAPT | TARGET_ADAPT | (1 << 2);
+        channel_lag = '{0, 3};
+        store_put(REPLAY_AWAY, sanitize(case_sets[2]));
+
+        $display("err_count: adaptation on with zero steps, the reference sum");
+        err_count_pass(frozen, adapt, adapt, error_sum[0], final_set[0], saturation[0]);
+        check(error_sum[0] != 0, "ERR_SUM did not accumulate with adaptation on");
+        check(final_set[0] === frozen, "zero steps moved the set");
+
+        $display("err_count: ERR_COUNT alone in mid-traffic, steps nonzero");
+        err_count_pass(moving, ERR_COUNT | (1 << 2), ERR_COUNT | (2 << 2), error_sum[1], final_set[1], saturation[1]);
+        if (final_set[1] !== moving)
+            fail($sformatf("ERR_COUNT alone changed the live set to %h from %h", final_set[1], moving));
+        check(saturation[1] === 32'd0, $sformatf("SAT %h after ERR_COUNT alone", saturation[1]));
+        check(error_sum[1] === error_sum[0], $sformatf("ERR_SUM %0d with ERR_COUNT alone, %0d with adaptation on",
+                                                       error_sum[1], error_sum[0]));
+
+        $display("err_count: one CTRL write turns adaptation off and ERR_COUNT on");
+        err_count_pass(frozen, adapt, ERR_COUNT | (2 << 2), error_sum[2], final_set[2], saturation[2]);
+        check(final_set[2] === frozen, "zero steps moved the set");
+        check(error_sum[2] === error_sum[0], $sformatf("ERR_SUM %0d across the switch to ERR_COUNT, %0d with adaptation on",
+                                                       error_sum[2], error_sum[0]));
+
+        $display("err_count: one CTRL write turns ERR_COUNT off and adaptation on");
+        err_count_pass(frozen, ERR_COUNT | (2 << 2), adapt, error_sum[5], final_set[5], saturation[5]);
+        check(final_set[5] === frozen, "zero steps moved the set");
+        check(error_sum[5] === error_sum[0], $sformatf("ERR_SUM %0d across the switch to adaptation, %0d with adaptation on",
+                                                       error_sum[5], error_sum[0]));
+
+        $display("err_count: adaptation with and without ERR_COUNT, steps nonzero");
+        err_count_pass(moving, adapt, adapt, error_sum[3], final_set[3], saturation[3]);
+        check(final_set[3] !== moving, "adaptation did not move the set");
+        err_count_pass(moving, adapt | ERR_COUNT, adapt | ERR_COUNT, error_sum[4], final_set[4], saturation[4]);
+        if (final_set[4] !== final_set[3])
+            fail($sformatf("adaptation with ERR_COUNT left the set %h, without it %h", final_set[4], final_set[3]));
+        check(saturation[4] === saturation[3], $sformatf("SAT %h with ERR_COUNT, %h without", saturation[4], saturation[3]));
+        check(error_sum[4] === error_sum[3], $sformatf("ERR_SUM %0d with adaptation and ERR_COUNT, %0d without",
+                                                       error_sum[4], error_sum[3]));
     endtask
 
     task automatic test_latency();
@@ -1180,7 +1279,7 @@ module tb_hyades_eq;
             end
             begin
                 repeat (2) @(negedge clk_reg);
-                reg_expect(ADDR_ID, ID_VALUE, "read raised during a core reset");
+                reg_expect(ADDR_ID, id_value(), "read raised during a core reset");
                 check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
             end
         join
@@ -1242,7 +1341,7 @@ module tb_hyades_eq;
             raises_before = raise_count;
             fork
                 if (delay % 2 == 0)
-                    reg_expect(ADDR_ID, ID_VALUE, "read across a core reset");
+                    reg_expect(ADDR_ID, id_value(), "read across a core reset");
                 else
                     reg_write_word(ADDR_TAP0 + 1, 32'(delay * 11));
                 begin
@@ -1333,6 +1432,76 @@ module tb_hyades_eq;
         join
         wait_core(8);
         reg_expect(ADDR_TAP0 + 1, 32'h0000_0155, "write taken before a register reset, executed after the loads");
+        err_count_resets();
+    endtask
+
+    // ERR_COUNT through a core reset and through a register reset, each alone
+    task automatic err_count_resets();
+        logic [31:0] value;
+        logic [31:0] later_value;
+        int release_cycle;
+        realtime release_time;
+
+        $display("err_count: core reset in mid-traffic with ERR_COUNT alone, a CTRL read raised during it");
+        switch_set(12'h111);
+        source_mode = SOURCE_CHANNEL;
+        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (1 << 2)));
+        reg_write_word(ADDR_ERR_SUM, 0);
+        wait_core(100);
+        reg_read_word(ADDR_ERR_SUM, value);
+        check(value != 0, "ERR_SUM did not count with ERR_COUNT alone before the core reset");
+        release_time = 0;
+        fork
+            begin
+                @(negedge clk_core);
+                rst_core_n = 1'b0;
+                repeat (30) @(negedge clk_core);
+                rst_core_n = 1'b1;
+                release_cycle = core_cycle;
+                release_time = $realtime;
+            end
+            begin
+                repeat (2) @(negedge clk_reg);
+                reg_expect(ADDR_CTRL, 32'd0, "CTRL read raised during a core reset with ERR_COUNT set");
+                check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
+                check(request_raise_core_cycle < release_cycle, "the CTRL read was not pending at the end of the reset");
+            end
+        join
+        $display("CTRL read raised before core cycle %0d, reset pin high in cycle %0d: CTRL 0", request_raise_core_cycle + 1,
+                 release_cycle);
+        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM after a core reset with ERR_COUNT set");
+        wait_core(100);
+        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM 100 cycles after a core reset, which clears ERR_COUNT");
+
+        // The pin rises after register edge n, and edge n+2 is the last that
+        // the synchronized reset holds, so a request raised after edge n+2 is
+        // captured at the first edge out of reset.
+        $display("err_count: register reset with ERR_COUNT set, a CTRL read in the first cycle after it");
+        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (3 << 2)));
+        reg_write_word(ADDR_ERR_SUM, 0);
+        wait_core(60);
+        repeat (4) @(negedge clk_reg);
+        firmware_busy = 1'b1;
+        rst_reg_n = 1'b0;
+        repeat (4) @(negedge clk_reg);
+        rst_reg_n = 1'b1;
+        release_cycle = reg_cycle;
+        @(negedge clk_reg);
+        firmware_busy = 1'b0;
+        fork
+            reg_expect(ADDR_CTRL, 32'(ERR_COUNT | (3 << 2)), "CTRL read in the first cycle after a register reset");
+            begin
+                @(posedge reg_req);
+                check(reg_cycle == release_cycle + 2, $sformatf("CTRL read raised after register edge n+%0d, not n+2",
+                                                                 reg_cycle - release_cycle));
+            end
+        join
+        reg_read_word(ADDR_ERR_SUM, value);
+        wait_core(100);
+        reg_read_word(ADDR_ERR_SUM, later_value);
+        $display("ERR_SUM %0d, then %0d 100 cycles later, through a register reset", value, later_value);
+        check(value != 0 && later_value > value, "ERR_SUM stopped counting after a register reset with ERR_COUNT set");
+        reg_write_word(ADDR_CTRL, 0);
     endtask
 
     // Write SAT at an edge L and start a step of +8 on every sample in cycle
@@ -1402,8 +1571,15 @@ module tb_hyades_eq;
         reg_expect(ADDR_MU_TAP, 32'd63, "MU_TAP");
         reg_write_word(ADDR_MU_TARGET, 32'hFFFF_FFC5);
         reg_expect(ADDR_MU_TARGET, 32'd5, "MU_TARGET");
+        $display("err_count: CTRL read back with ERR_COUNT");
         reg_write_word(ADDR_CTRL, 32'hFFFF_FFF0);
-        reg_expect(ADDR_CTRL, 32'd0, "CTRL upper bits");
+        reg_expect(ADDR_CTRL, 32'(ERR_COUNT), "CTRL upper bits, ERR_COUNT the only one kept");
+        reg_write_word(ADDR_CTRL, 32'hFFFF_FFEC);
+        reg_expect(ADDR_CTRL, 32'h0000_000C, "CTRL of ones but ERR_COUNT and the adaptation bits");
+        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (2 << 2)));
+        reg_expect(ADDR_CTRL, 32'(ERR_COUNT | (2 << 2)), "CTRL with ERR_COUNT and PHASE 2");
+        reg_write_word(ADDR_CTRL, 32'hFFFF_FFE0);
+        reg_expect(ADDR_CTRL, 32'd0, "CTRL after ERR_COUNT written 0");
         reg_write_word(ADDR_STORE_CMD, 32'hFFFE_FC00);
         reg_expect(ADDR_STORE_CMD, 32'd0, "STORE_CMD read of a zero index");
         reg_write_word(ADDR_TAP0 + 4, 32'hABCD_E801);
@@ -1414,7 +1590,7 @@ module tb_hyades_eq;
         end
         reg_expect(ADDR_TAP0 + 8'(TAPS), 32'd0, "TAP at TAPS");
         reg_expect(ADDR_TAP1 + 8'(TAPS), 32'd0, "TAP at TAPS");
-        reg_expect(ADDR_ID, ID_VALUE, "ID");
+        reg_expect(ADDR_ID, id_value(), "ID");
 
         $display("port fields changed after the capture edge");
         change_after_capture = 1'b1;
@@ -1422,7 +1598,7 @@ module tb_hyades_eq;
         reg_write_word(ADDR_TAP1 + 2, 32'h0000_0ABC);
         reg_expect(ADDR_TAP0 + 3, 32'h0000_0123, "write with fields changed after capture");
         reg_expect(ADDR_TAP1 + 2, 32'hFFFF_FABC, "write with fields changed after capture");
-        reg_expect(ADDR_ID, ID_VALUE, "read with fields changed after capture");
+        reg_expect(ADDR_ID, id_value(), "read with fields changed after capture");
         change_after_capture = 1'b0;
 
         $display("output saturation");
@@ -2137,7 +2313,9 @@ module tb_hyades_eq;
 
     // ERR_SUM saturation, a long run outside the bench's list
 
-    task automatic test_err_sum_saturation();
+    // The sum counts with CTRL at count_ctrl: adaptation on, or ERR_COUNT alone with the largest
+    // steps, which then must leave the full-scale set and SAT as they were.
+    task automatic test_err_sum_saturation(input int count_ctrl);
         localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
         localparam int POLL_CYCLES = 50000;
         int block_error;
@@ -2146,6 +2324,8 @@ module tb_hyades_eq;
         int blocks;
         logic [31:0] value;
         logic [31:0] previous_value;
+        logic [255:0] full_scale;
+        logic [255:0] final_set;
 
         start_up();
 
@@ -2169,7 +2349,13 @@ module tb_hyades_eq;
         $display("block error %0d, saturation after %0d blocks", block_error, blocks_needed);
 
         // Accumulate from zero, one block a cycle
-        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
+        if (count_ctrl == ERR_COUNT) begin
+            $display("err_count: ERR_COUNT alone, steps 63");
+            reg_write_word(ADDR_MU_TAP, 63);
+            reg_write_word(ADDR_MU_TARGET, 63);
+            read_live(full_scale);
+        end
+        reg_write_word(ADDR_CTRL, 32'(count_ctrl));
         reg_write_word(ADDR_ERR_SUM, 0);
         clear_cycle = core_cycle;
         value = '0;
@@ -2204,6 +2390,14 @@ module tb_hyades_eq;
         reg_write_word(ADDR_ERR_SUM, 0);
         wait_core(100);
         reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM after a clear with adaptation off");
+
+        if (count_ctrl == ERR_COUNT) begin
+            read_live(final_set);
+            if (final_set !== full_scale)
+                fail($sformatf("ERR_COUNT alone changed the live set to %h from %h", final_set, full_scale));
+            reg_expect(ADDR_SAT, 32'd0, "SAT after a saturating run with ERR_COUNT alone");
+            $display("taps, targets and SAT unchanged");
+        end
     endtask
 
     // Run
@@ -2212,6 +2406,7 @@ module tb_hyades_eq;
         int limit_us;
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
+        void'($value$plusargs("revision=%d", revision));
         random_state = xorshift(32'h9E37_79B9 ^ 32'(seed));
         channel_state = xorshift(32'h0BAD_CAFE ^ (32'(seed) << 8));
         for (int i = 0; i < 48; i++)
@@ -2231,7 +2426,8 @@ module tb_hyades_eq;
             "restart": test_restart();
             "store_reset": test_store_reset();
             "reset_switch": test_reset_switch();
-            "err_sum_saturation": test_err_sum_saturation();
+            "err_sum_saturation": test_err_sum_saturation(TAP_ADAPT | TARGET_ADAPT);
+            "err_count_saturation": test_err_sum_saturation(ERR_COUNT);
             default: fail($sformatf("unknown test %s", test_name));
         endcase
 
