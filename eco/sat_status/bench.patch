--- a/model/hyades_eq_model.sv
+++ b/model/hyades_eq_model.sv
@@ -69,6 +69,10 @@
         return decision ? 1 : -1;
     endfunction
 
+    function automatic logic at_limit(input int value);
+        return value == 2047 || value == -2048;
+    endfunction
+
     // Register domain: reset synchronizer and front end
 
     logic reg_reset_meta;
@@ -178,6 +182,11 @@
     // hold-off, cycles since the last event
     int since_event;
 
+    // saturation status, and the updates of the last edge that left a coefficient at a limit
+    logic [1:0] saturation;
+    logic tap_left_at_limit;
+    logic target_left_at_limit;
+
     // data path
     int raw_history [2][36];
     int aligned [2][12];
@@ -244,6 +253,7 @@
             8'h03: return {20'd0, (since_event < HOLDOFF_FLAG_CYCLES), live_index[9:0], live};
             8'h04: return err_sum;
             8'h05: return {15'd0, store_write_flag, 6'd0, store_index[9:0]};
+            8'h06: return {30'd0, saturation};
             [8'h08:8'h0F]: return set_buffer[32 * (address - 8'h08) +: 32];
             8'h10: return 32'(mu_c);
             8'h11: return 32'(mu_g);
@@ -364,6 +374,11 @@
         int step;
         int offset_value;
         logic err_sum_written;
+        logic saturation_written;
+        logic tap_updated [2][TAPS];
+        logic g1_updated;
+        logic g2_updated;
+        logic tap_at_limit;
 
         core_reset_meta <= rst_core_n;
         core_reset_sync <= core_reset_meta;
@@ -460,6 +475,7 @@
         // Error stage
 
         err_sum_written = 1'b0;
+        saturation_written = 1'b0;
         if (in_reset) begin
             error_negative <= 1'b0;
             error_magnitude <= 0;
@@ -534,18 +550,24 @@
         next_g2 = g2;
         next_mu_c = mu_c;
         next_mu_g = mu_g;
+        tap_updated = '{default: '{default: 1'b0}};
+        g1_updated = 1'b0;
+        g2_updated = 1'b0;
         if (update_allowed && command_tap_enable) begin
             for (int r = 0; r < 2; r++)
                 for (int t = 0; t < TAPS; t++) begin
                     // equal sign bits of error and sample select c - mu_c
                     step = (command_negative == command_x_negative[r][t]) ? -mu_c : mu_c;
                     next_tap[r][t] = saturate(tap[r][t] + step, 12);
+                    tap_updated[r][t] = 1'b1;
                 end
         end
         if (update_allowed && command_target_enable) begin
             step = command_negative ? -mu_g : mu_g;
             next_g1 = saturate(g1 + step * command_a1, 12);
             next_g2 = saturate(g2 + step * command_a2, 12);
+            g1_updated = 1'b1;
+            g2_updated = 1'b1;
         end
 
         // Access engine
@@ -605,19 +627,35 @@
                                 next_tap[0][t] = field_signed(set_buffer, 12 * t, 12);
                                 next_tap[1][t] = field_signed(set_buffer, 128 + 12 * t, 12);
                             end
+                            tap_updated = '{default: '{default: 1'b0}};
+                            g1_updated = 1'b0;
+                            g2_updated = 1'b0;
                             next_g1 = field_signed(set_buffer, 108, 12);
                             next_mu_c = int'(set_buffer[125:120]);
                             next_g2 = field_signed(set_buffer, 236, 12);
                             next_mu_g = int'(set_buffer[253:248]);
                         end
                     end
+                    8'h06: saturation_written = 1'b1;
                     [8'h08:8'h0F]: set_buffer[32 * (engine_address - 8'h08) +: 32] <= engine_wdata;
                     8'h10: next_mu_c = int'(engine_wdata[5:0]);
                     8'h11: next_mu_g = int'(engine_wdata[5:0]);
-                    8'h12: next_g1 = int'($signed(engine_wdata[11:0]));
-                    8'h13: next_g2 = int'($signed(engine_wdata[11:0]));
-                    [8'h20:8'h2F]: if (k < TAPS) next_tap[0][k] = int'($signed(engine_wdata[11:0]));
-                    [8'h30:8'h3F]: if (k < TAPS) next_tap[1][k] = int'($signed(engine_wdata[11:0]));
+                    8'h12: begin
+                        next_g1 = int'($signed(engine_wdata[11:0]));
+                        g1_updated = 1'b0;
+                    end
+                    8'h13: begin
+                        next_g2 = int'($signed(engine_wdata[11:0]));
+                        g2_updated = 1'b0;
+                    end
+                    [8'h20:8'h2F]: if (k < TAPS) begin
+                        next_tap[0][k] = int'($signed(engine_wdata[11:0]));
+                        tap_updated[0][k] = 1'b0;
+                    end
+                    [8'h30:8'h3F]: if (k < TAPS) begin
+                        next_tap[1][k] = int'($signed(engine_wdata[11:0]));
+                        tap_updated[1][k] = 1'b0;
+                    end
                     default: ;
                 endcase
             end
@@ -680,12 +718,35 @@
                 next_mu_c = int'(staging[125:120]);
                 next_g2 = field_signed(staging, 236, 12);
                 next_mu_g = int'(staging[253:248]);
+                tap_updated = '{default: '{default: 1'b0}};
+                g1_updated = 1'b0;
+                g2_updated = 1'b0;
                 live <= 1'b1;
                 live_index <= load_index;
                 event_now = 1'b1;
             end
         end
 
+        // Saturation status
+        //
+        // Only a coefficient that took this edge's update counts, so that a
+        // port write, a store write or a set load at the same edge sets nothing.
+        // The bits are set one edge later, and a set wins over a SAT write.
+        tap_at_limit = 1'b0;
+        for (int r = 0; r < 2; r++)
+            for (int t = 0; t < TAPS; t++)
+                if (tap_updated[r][t] && at_limit(next_tap[r][t]))
+                    tap_at_limit = 1'b1;
+        if (in_reset) begin
+            saturation <= '0;
+            tap_left_at_limit <= 1'b0;
+            target_left_at_limit <= 1'b0;
+        end else begin
+            saturation <= (saturation_written ? 2'b00 : saturation) | {target_left_at_limit, tap_left_at_limit};
+            tap_left_at_limit <= tap_at_limit;
+            target_left_at_limit <= (g1_updated && at_limit(next_g1)) || (g2_updated && at_limit(next_g2));
+        end
+
         // Live set and control registers
 
         if (in_reset) begin
--- a/tb/tb_hyades_eq.sv
+++ b/tb/tb_hyades_eq.sv
@@ -13,6 +13,7 @@
     localparam logic [7:0] ADDR_STATUS = 8'h03;
     localparam logic [7:0] ADDR_ERR_SUM = 8'h04;
     localparam logic [7:0] ADDR_STORE_CMD = 8'h05;
+    localparam logic [7:0] ADDR_SAT = 8'h06;
     localparam logic [7:0] ADDR_STORE_DATA = 8'h08;
     localparam logic [7:0] ADDR_MU_TAP = 8'h10;
     localparam logic [7:0] ADDR_MU_TARGET = 8'h11;
@@ -24,6 +25,9 @@
     localparam int TAP_ADAPT = 1;
     localparam int TARGET_ADAPT = 2;
 
+    localparam int TAP_SAT = 1;
+    localparam int TARGET_SAT = 2;
+
     localparam int SOURCE_ZERO = 0;
     localparam int SOURCE_CHANNEL = 1;
     localparam int SOURCE_CONSTANT = 2;
@@ -162,6 +166,11 @@
         return first_core_edge_ns + (edge_number - 1) * core_period_ns;
     endfunction
 
+    // Core cycle in progress at a time that is not a core edge
+    function automatic int core_cycle_at(input realtime at);
+        return int'($floor((at - first_core_edge_ns) / core_period_ns)) + 1;
+    endfunction
+
     // Failure and run control
 
     string test_name = "workload";
@@ -1096,6 +1105,47 @@
         reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
         wait_core(200);
 
+        // Zero steps keep the written limits through every update
+        $display("saturation status in mid-traffic");
+        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
+        reg_write_word(ADDR_MU_TAP, 0);
+        reg_write_word(ADDR_MU_TARGET, 0);
+        reg_write_word(ADDR_TAP1 + 5, 32'h0000_07FF);
+        reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
+        wait_core(40);
+        reg_expect(ADDR_SAT, 32'(TAP_SAT | TARGET_SAT), "SAT after updates with zero steps at the limits");
+
+        // Hold the reset long enough that the read is pending at its end, so
+        // that the read is taken at the first edge after the reset.
+        $display("core reset in mid-traffic with SAT set, a SAT read raised during it");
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
+                reg_expect(ADDR_SAT, 32'd0, "SAT read raised during a core reset");
+                check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
+                check(request_raise_core_cycle < release_cycle, "the SAT read was not pending at the end of the reset");
+            end
+        join
+        $display("SAT read raised before core cycle %0d, reset pin high in cycle %0d: SAT 0", request_raise_core_cycle + 1,
+                 release_cycle);
+        wait_core(40);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a core reset");
+
+        // Traffic again for the resets below
+        switch_set(12'h111);
+        reg_write_word(ADDR_OFFSET, 3);
+        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
+        wait_core(200);
+
         reg_read_word(ADDR_ERR_SUM, value);
         check(value != 0, "ERR_SUM did not accumulate before the core reset");
 
@@ -1273,17 +1323,53 @@
         reg_expect(ADDR_TAP0 + 1, 32'h0000_0155, "write taken before a register reset, executed after the loads");
     endtask
 
+    // Write SAT at an edge L and start a step of +8 on every sample in cycle
+    // L + delta - 15
+    task automatic timed_saturation_write(input int delta);
+        realtime raise_time;
+        int raise_cycle;
+        int step_cycle;
+
+        // let the previous acknowledge drain, so the front end captures at its first edge
+        repeat (4) @(negedge clk_reg);
+
+        // the access sets reg_req at the third negative edge from here, and
+        // the front end captures it at the next positive edge and raises the
+        // core request at the one after
+        raise_time = $realtime + 18.0;
+        raise_cycle = core_cycle_at(raise_time);
+        step_cycle = raise_cycle + 6 + delta - 15;
+        fork
+            begin
+                repeat (2) @(negedge clk_reg);
+                reg_write_word(ADDR_SAT, 32'h0000_0001 << (delta + 2));
+            end
+            begin
+                wait (core_cycle == step_cycle);
+                constant_sample = '{default: '{default: 8}};
+            end
+        join
+        check(request_raise_core_cycle == raise_cycle,
+              $sformatf("SAT write raised before core edge %0d, expected %0d", request_raise_core_cycle + 1, raise_cycle + 1));
+    endtask
+
     task automatic test_limits();
         int tap0 [TAPS];
         int tap1 [TAPS];
         logic [255:0] value;
         logic [31:0] target;
         int offsets [6] = '{-32, 32, -20, 9, 0, 25};
-        logic [7:0] unmapped [10] = '{8'h06, 8'h07, 8'h14, 8'h1F, 8'h29, 8'h2F, 8'h39, 8'h40, 8'h80, 8'hFF};
+        logic [7:0] unmapped [10] = '{8'h07, 8'h14, 8'h17, 8'h1F, 8'h29, 8'h2F, 8'h39, 8'h40, 8'h80, 8'hFF};
+        logic [255:0] limit_set;
+        int limit_values [2] = '{2047, -2048};
+        logic [31:0] saturation;
 
         start_up();
         $display("register map");
         reg_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after reset");
+        reg_expect(ADDR_SAT, 32'd0, "SAT after reset");
+        reg_write_word(ADDR_SAT, 32'hFFFF_FFFF);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of ones");
         foreach (offsets[i]) begin
             reg_write_word(ADDR_OFFSET, 32'(offsets[i]));
             reg_expect(ADDR_OFFSET, 32'(offsets[i]), "OFFSET");
@@ -1351,6 +1437,15 @@
         check(output_sample(eq_sample, 0) == 502 && output_sample(eq_sample, 1) == -502
               && output_sample(eq_sample, 2) == -2 && output_sample(eq_sample, 3) == 0, "largest unsaturated products");
 
+        // Adaptation is off, so no update can move a written limit
+        $display("port writes of limit values with adaptation off");
+        reg_write_word(ADDR_TAP0 + 6, 32'hFFFF_F800);
+        reg_write_word(ADDR_TAP1 + 7, 32'h0000_07FF);
+        reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
+        reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
+        wait_core(30);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after port writes of limit values");
+
         // Small taps everywhere, then one full-range tap a reader, so that
         // every sample value meets every tap slice and phase below saturation.
         $display("full-range samples on every tap");
@@ -1375,12 +1470,16 @@
         reg_write_word(ADDR_TARGET1, 0);
         reg_write_word(ADDR_TARGET2, 0);
         reg_write_word(ADDR_MU_TAP, 63);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after the full-range taps");
         reg_write_word(ADDR_CTRL, TAP_ADAPT);
         wait_core(100);
         read_live(value);
         for (int r = 0; r < 2; r++)
             for (int k = 0; k < TAPS; k++)
                 check(set_tap(value, r, k) == -2048, $sformatf("reader %0d tap %0d reads %0d, not -2048", r, k, set_tap(value, r, k)));
+        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after taps clamped at -2048");
+
+        // TARGET1 now holds a written limit through the tap updates
         reg_write_word(ADDR_TARGET1, -2048);
         wait_core(100);
         read_live(value);
@@ -1388,6 +1487,11 @@
             for (int k = 0; k < TAPS; k++)
                 check(set_tap(value, r, k) == 2047, $sformatf("reader %0d tap %0d reads %0d, not 2047", r, k, set_tap(value, r, k)));
         reg_write_word(ADDR_CTRL, 0);
+        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after tap updates beside a written target limit");
+
+        $display("SAT cleared by writes");
+        reg_write_word(ADDR_SAT, 32'h0000_0003);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 3");
 
         $display("target saturation");
         reg_write_word(ADDR_TARGET1, -2048);
@@ -1399,6 +1503,9 @@
         reg_expect(ADDR_TARGET1, 32'hFFFF_F800, "TARGET1 held at the negative limit");
         reg_read_word(ADDR_TARGET2, target);
         check($signed(target) < 2047 && $signed(target) > 1800, "TARGET2 did not adapt");
+        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at -2048, the taps held at +2047");
+        reg_write_word(ADDR_SAT, 32'd0);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 0");
 
         tap0 = '{default: 2047};
         tap1 = '{default: 0};
@@ -1413,6 +1520,63 @@
         reg_expect(ADDR_TARGET1, 32'h0000_07FF, "TARGET1 held at the positive limit");
         reg_read_word(ADDR_TARGET2, target);
         check($signed(target) > -2048 && $signed(target) < -1800, "TARGET2 did not adapt");
+        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at +2047, reader 0's taps written to +2047");
+
+        // With zero input every update lowers the taps. A step to +8 on every
+        // sample from cycle I on makes the error of the block of cycle I
+        // negative, so the update at I+15 raises them. The last update that
+        // leaves them at -2048 is at I+14 and sets TAP_SAT at I+15, which the
+        // loop sweeps across the edge of the SAT write.
+        $display("SAT write and a set at one edge");
+        reg_write_word(ADDR_TARGET1, 0);
+        reg_write_word(ADDR_TARGET2, 0);
+        reg_write_word(ADDR_MU_TAP, 63);
+        constant_sample = '{default: '{default: 0}};
+        reg_write_word(ADDR_CTRL, TAP_ADAPT);
+        wait_core(150);
+        for (int delta = -2; delta <= 2; delta++) begin
+            timed_saturation_write(delta);
+            wait_core(10);
+            reg_read_word(ADDR_SAT, saturation);
+            $display("last set %0d edges after the SAT write's edge: SAT %0d", delta, saturation);
+            check(saturation === (delta >= 0 ? 32'(TAP_SAT) : 32'd0),
+                  $sformatf("SAT reads %0d after a write %0d edges before the last set", saturation, delta));
+            constant_sample = '{default: '{default: 0}};
+            wait_core(100);
+        end
+        reg_write_word(ADDR_CTRL, 0);
+
+        // Zero steps hold each written limit through every update after the
+        // hold-off, with every other coefficient at 0
+        $display("each coefficient alone at each limit, steps zero");
+        tap0 = '{default: 0};
+        tap1 = '{default: 0};
+        write_taps(tap0, tap1);
+        reg_write_word(ADDR_TARGET1, 0);
+        reg_write_word(ADDR_TARGET2, 0);
+        reg_write_word(ADDR_MU_TAP, 0);
+        reg_write_word(ADDR_MU_TARGET, 0);
+        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
+        reg_write_word(ADDR_SAT, 0);
+        for (int r = 0; r < 2; r++) begin
+            $display("reader %0d taps", r);
+            for (int k = 0; k < TAPS; k++)
+                foreach (limit_values[i]) begin
+                    reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 32'(limit_values[i]));
+                    reg_expect(ADDR_SAT, 32'(TAP_SAT), $sformatf("SAT with reader %0d tap %0d held at %0d", r, k, limit_values[i]));
+                    reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 0);
+                    reg_write_word(ADDR_SAT, 0);
+                end
+        end
+        $display("targets");
+        for (int j = 0; j < 2; j++)
+            foreach (limit_values[i]) begin
+                reg_write_word(ADDR_TARGET1 + 8'(j), 32'(limit_values[i]));
+                reg_expect(ADDR_SAT, 32'(TARGET_SAT), $sformatf("SAT with g%0d held at %0d", j + 1, limit_values[i]));
+                reg_write_word(ADDR_TARGET1 + 8'(j), 0);
+                reg_write_word(ADDR_SAT, 0);
+            end
+        reg_write_word(ADDR_CTRL, 0);
 
         $display("offset and phase changes in mid-run");
         store_put(12'h0C3, case_sets[0]);
@@ -1433,6 +1597,53 @@
             wait_core(60);
         end
         reg_write_word(ADDR_CTRL, 0);
+
+        // With zero input every decision is 0 and the error is 64 + g1a + g2a.
+        // Targets of +1000 keep it positive for about a thousand updates, so
+        // every update lowers the taps and the targets by one step, and a
+        // loaded or written +2047 leaves the limit with its first update after
+        // the hold-off. An update also runs at the edge of a port write, on
+        // every other coefficient.
+        $display("set load of limit values with adaptation on");
+        limit_set = '0;
+        limit_set[12 * 2 +: 12] = 12'h7FF;
+        limit_set[119:108] = 12'd1000;
+        limit_set[247:236] = 12'h7FF;
+        limit_set[125:120] = 6'd1;
+        limit_set[253:248] = 6'd1;
+        store_put(12'h0C4, limit_set);
+        constant_sample = '{default: '{default: 0}};
+        source_mode = SOURCE_CONSTANT;
+        tap0 = '{default: 0};
+        tap1 = '{default: 0};
+        write_taps(tap0, tap1);
+        reg_write_word(ADDR_TARGET1, 1000);
+        reg_write_word(ADDR_TARGET2, 1000);
+        reg_write_word(ADDR_MU_TAP, 1);
+        reg_write_word(ADDR_MU_TARGET, 1);
+        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
+        reg_write_word(ADDR_SAT, 0);
+        wait_core(40);
+        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
+        switch_set(12'h0C4);
+        wait_core(40);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a set load of limit values");
+
+        $display("port writes of limit values with adaptation on");
+        reg_write_word(ADDR_TAP0 + 4, 32'h0000_07FF);
+        wait_core(30);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TAP0_4 with adaptation on");
+        reg_write_word(ADDR_SAT, 0);
+        reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
+        wait_core(30);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TARGET1 with adaptation on");
+
+        $display("store write of limit values to the live index with adaptation on");
+        reg_write_word(ADDR_SAT, 0);
+        store_put(12'h0C4, limit_set);
+        wait_core(30);
+        reg_expect(ADDR_SAT, 32'd0, "SAT after a store write of limit values to the live index");
+        reg_write_word(ADDR_CTRL, 0);
     endtask
 
     task automatic test_random();
@@ -1465,7 +1676,7 @@
             begin
                 while (operations < 90) begin
                     address = 8'(random_below(64));
-                    case (random_below(12))
+                    case (random_below(14))
                         0: reg_write_word(ADDR_CTRL, 32'(random_below(4) == 0 ? 0 : random_below(16)) | 32'h3);
                         1: reg_write_word(ADDR_OFFSET, 32'(random_below(81) - 40));
                         2: reg_write_word(ADDR_MU_TAP + 8'(random_below(2)), 32'(random_below(64)));
@@ -1475,6 +1686,8 @@
                         5: reg_write_word(ADDR_ERR_SUM, 0);
                         6: reg_write_word(ADDR_STORE_DATA + 8'(random_below(8)), xorshift(random_state));
                         7: reg_write_word(ADDR_STORE_CMD, 32'(indices[random_below(4)]) | (random_below(2) ? 32'h0001_0000 : 0));
+                        8: reg_write_word(ADDR_SAT, xorshift(random_state));
+                        9: reg_read_word(ADDR_SAT, value);
                         default: reg_read_word(address, value);
                     endcase
                     operations++;
