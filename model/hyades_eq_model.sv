// Hyades-EQ reference model

module hyades_eq_model #(
    parameter int TAPS = 9
) (
    input  logic [23:0] smp_rd0,
    input  logic [23:0] smp_rd1,
    output logic [39:0] eq_sample,
    output logic [3:0]  eq_decision,
    input  logic [3:0]  hz_head,
    input  logic [5:0]  hz_zone,
    input  logic        hz_switch,
    output logic        hz_ready,
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int REVISION = 1;
    localparam int ERR_COUNT_BIT = 4;
    localparam int HOLDOFF_FLAG_CYCLES = 15;
    localparam int HOLDOFF_UPDATE_CYCLES = 17;

    assign scan_out = '0;

    // Revision in ID, which +revision=N sets to model an earlier release's ID
    int revision = REVISION;

    initial
        void'($value$plusargs("revision=%d", revision));

    // Arithmetic functions

    function automatic int saturate(input int value, input int bits);
        int high;
        int low;
        high = (1 << (bits - 1)) - 1;
        low = -(1 << (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic int field_signed(input logic [255:0] bits, input int position, input int width);
        logic [255:0] shifted;
        int value;
        shifted = bits >> position;
        value = int'(shifted[31:0]) & ((1 << width) - 1);
        if (value >= (1 << (width - 1)))
            value -= (1 << width);
        return value;
    endfunction

    function automatic int port_sample(input logic [23:0] bus, input int phase);
        return int'($signed(bus[6 * phase +: 6]));
    endfunction

    function automatic int abs_value(input int value);
        return value < 0 ? -value : value;
    endfunction

    function automatic int bit_level(input logic decision);
        return decision ? 1 : -1;
    endfunction

    function automatic logic at_limit(input int value);
        return value == 2047 || value == -2048;
    endfunction

    // Register domain: reset synchronizer and front end

    logic reg_reset_meta;
    logic reg_reset_sync;
    logic ack_meta;
    logic ack_sync;
    logic core_request;
    logic held_write;
    logic [7:0] held_address;
    logic [31:0] held_wdata;
    int front_state;

    localparam int FRONT_IDLE = 0;
    localparam int FRONT_HELD = 1;
    localparam int FRONT_WAIT = 2;
    localparam int FRONT_DONE = 3;

    // Core registers seen by the front end
    logic core_ack;
    logic [31:0] core_rdata;

    always @(posedge clk_reg) begin
        reg_reset_meta <= rst_reg_n;
        reg_reset_sync <= reg_reset_meta;
        ack_meta <= core_ack;
        ack_sync <= ack_meta;

        if (!reg_reset_sync) begin
            front_state <= FRONT_IDLE;
            core_request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            case (front_state)
                FRONT_IDLE: begin
                    if (reg_req && !ack_sync) begin
                        held_write <= reg_write;
                        held_address <= reg_addr;
                        held_wdata <= reg_wdata;
                        front_state <= FRONT_HELD;
                    end
                end
                FRONT_HELD: begin
                    core_request <= 1'b1;
                    front_state <= FRONT_WAIT;
                end
                FRONT_WAIT: begin
                    if (ack_sync) begin
                        reg_rdata <= core_rdata;
                        reg_ack <= 1'b1;
                        front_state <= FRONT_DONE;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        reg_ack <= 1'b0;
                        core_request <= 1'b0;
                        front_state <= FRONT_IDLE;
                    end
                end
            endcase
        end
    end

    // Core domain state

    logic core_reset_meta;
    logic core_reset_sync;
    logic request_meta;
    logic request_sync;

    // access engine
    logic engine_busy;
    int engine_count;
    logic engine_write;
    logic [7:0] engine_address;
    logic [31:0] engine_wdata;
    logic engine_dropped;
    logic store_read_pending;
    logic [255:0] store_read_data;

    // registers
    int ctrl;
    int offset;
    logic [31:0] err_sum;
    int store_index;
    logic store_write_flag;
    logic [255:0] set_buffer;

    // live set
    int tap [2][TAPS];
    int g1;
    int g2;
    int mu_c;
    int mu_g;

    // set load and store
    logic [255:0] store [1024];
    int load_cycle;
    int load_index;
    logic live;
    int live_index;
    logic [255:0] macro_data;
    logic [255:0] writeback;
    logic [255:0] staging;

    // hold-off, cycles since the last event
    int since_event;

    // saturation status, and the updates of the last edge that left a coefficient at a limit
    logic [1:0] saturation;
    logic tap_left_at_limit;
    logic target_left_at_limit;

    // data path
    int raw_history [2][36];
    int aligned [2][12];
    int window_pipe [10][2][12];
    int sum_products [4];
    int sum_reduced [4];
    int y_rounded [4];
    int y_out [4];
    int y_delay [6][4];

    // detector
    int branch [3][4][8];
    logic [3:0] decision_pipe [5];
    logic [3:0] decision_out;

    // error stage and update command
    logic error_negative;
    int error_magnitude;
    logic error_accumulate;
    logic error_tap_enable;
    logic error_target_enable;
    int error_a1;
    int error_a2;
    logic error_x_negative [2][TAPS];
    logic command_negative;
    logic command_tap_enable;
    logic command_target_enable;
    int command_a1;
    int command_a2;
    logic command_x_negative [2][TAPS];

    always_comb begin
        for (int p = 0; p < 4; p++)
            eq_sample[10 * p +: 10] = y_out[p][9:0];
    end

    assign eq_decision = decision_out;

    // Set packing

    function automatic logic [255:0] pack_set();
        logic [255:0] bits;
        bits = '0;
        for (int k = 0; k < TAPS; k++) begin
            bits[12 * k +: 12] = tap[0][k][11:0];
            bits[128 + 12 * k +: 12] = tap[1][k][11:0];
        end
        bits[119:108] = g1[11:0];
        bits[125:120] = mu_c[5:0];
        bits[247:236] = g2[11:0];
        bits[253:248] = mu_g[5:0];
        return bits;
    endfunction

    // Register read, values of the cycle before the access edge

    function automatic logic [31:0] read_register(input logic [7:0] address);
        int k;
        k = int'(address[3:0]);
        case (address) inside
            8'h00: return 32'h4845_5100 + 32'(16 * revision) + 32'(TAPS);
            8'h01: return 32'(ctrl);
            8'h02: return 32'(offset);
            8'h03: return {20'd0, (since_event < HOLDOFF_FLAG_CYCLES), live_index[9:0], live};
            8'h04: return err_sum;
            8'h05: return {15'd0, store_write_flag, 6'd0, store_index[9:0]};
            8'h06: return {30'd0, saturation};
            [8'h08:8'h0F]: return set_buffer[32 * (address - 8'h08) +: 32];
            8'h10: return 32'(mu_c);
            8'h11: return 32'(mu_g);
            8'h12: return 32'(g1);
            8'h13: return 32'(g2);
            [8'h20:8'h2F]: return (k < TAPS) ? 32'(tap[0][k]) : 32'd0;
            [8'h30:8'h3F]: return (k < TAPS) ? 32'(tap[1][k]) : 32'd0;
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic is_event_write(input logic [7:0] address);
        return address == 8'h01 || address == 8'h02 || address == 8'h12 || address == 8'h13
            || (address >= 8'h20 && address <= 8'h28) || (address >= 8'h30 && address <= 8'h38);
    endfunction

    // Store write to the live index, with the live index of the cycle before the edge
    function automatic logic is_live_store_write(input logic [7:0] address, input logic [31:0] data);
        return address == 8'h05 && data[16] && live && int'(data[9:0]) == live_index;
    endfunction

    // Detector block over warm-up, current and look-ahead branch metrics

    function automatic logic [3:0] detect_block(input int metric [12][8]);
        int forward [4];
        int forward_next [4];
        int backward [4];
        int backward_next [4];
        int forward_at [4][4];
        int backward_at [4][4];
        int best_one;
        int best_zero;
        int candidate;
        int state;
        logic [3:0] decision;

        // forward pass over w0..w3, c0..c3, state index {b0, b1}
        forward = '{default: 0};
        for (int k = 0; k < 8; k++) begin
            for (int b0 = 0; b0 < 2; b0++)
                for (int b1 = 0; b1 < 2; b1++) begin
                    forward_next[2 * b0 + b1] = 1 << 20;
                    for (int b2 = 0; b2 < 2; b2++) begin
                        candidate = forward[2 * b1 + b2] + metric[k][4 * b0 + 2 * b1 + b2];
                        if (candidate < forward_next[2 * b0 + b1])
                            forward_next[2 * b0 + b1] = candidate;
                    end
                end
            forward = forward_next;
            if (k >= 4)
                forward_at[k - 4] = forward;
        end

        // backward pass over l3..l0, c3..c1
        backward = '{default: 0};
        for (int k = 11; k >= 5; k--) begin
            for (int b1 = 0; b1 < 2; b1++)
                for (int b2 = 0; b2 < 2; b2++) begin
                    backward_next[2 * b1 + b2] = 1 << 20;
                    for (int b0 = 0; b0 < 2; b0++) begin
                        candidate = metric[k][4 * b0 + 2 * b1 + b2] + backward[2 * b0 + b1];
                        if (candidate < backward_next[2 * b1 + b2])
                            backward_next[2 * b1 + b2] = candidate;
                    end
                end
            backward = backward_next;
            if (k - 1 <= 7)
                backward_at[k - 1 - 4] = backward;
        end

        // merge, a tie decides 0
        for (int j = 0; j < 4; j++) begin
            best_one = 1 << 20;
            best_zero = 1 << 20;
            for (state = 0; state < 4; state++) begin
                candidate = forward_at[j][state] + backward_at[j][state];
                if (state >= 2) begin
                    if (candidate < best_one)
                        best_one = candidate;
                end else begin
                    if (candidate < best_zero)
                        best_zero = candidate;
                end
            end
            decision[j] = best_one < best_zero;
        end
        return decision;
    endfunction

    // Core domain

    always @(posedge clk_core) begin : core_edge
        logic in_reset;
        logic accept;
        logic execute;
        logic ack_rise;
        logic update_allowed;
        logic event_now;
        logic [31:0] read_value;
        int k;
        int d0;
        int d1;
        int sum;
        int level [4];
        int expected;
        int error [4];
        int magnitude;
        logic [32:0] err_total;
        int phase;
        int previous [4];
        int current [4];
        int metric [12][8];
        int next_tap [2][TAPS];
        int next_g1;
        int next_g2;
        int next_mu_c;
        int next_mu_g;
        int step;
        int offset_value;
        logic err_sum_written;
        logic saturation_written;
        logic tap_updated [2][TAPS];
        logic g1_updated;
        logic g2_updated;
        logic tap_at_limit;

        core_reset_meta <= rst_core_n;
        core_reset_sync <= core_reset_meta;
        request_meta <= core_request;
        request_sync <= request_meta;
        in_reset = !core_reset_sync;

        // Input registers and alignment history

        if (in_reset) begin
            raw_history <= '{default: '{default: 0}};
            aligned <= '{default: '{default: 0}};
        end else begin
            for (int r = 0; r < 2; r++) begin
                for (int p = 0; p < 4; p++)
                    raw_history[r][3 - p] <= port_sample(r == 0 ? smp_rd0 : smp_rd1, p);
                for (int i = 4; i < 36; i++)
                    raw_history[r][i] <= raw_history[r][i - 4];
            end

            // select with the offset of the cycle before the edge
            d0 = offset > 0 ? offset : 0;
            d1 = offset < 0 ? -offset : 0;
            for (int p = 0; p < 4; p++) begin
                aligned[0][3 - p] <= raw_history[0][3 - p + d0];
                aligned[1][3 - p] <= raw_history[1][3 - p + d1];
            end
            for (int r = 0; r < 2; r++)
                for (int i = 4; i < 12; i++)
                    aligned[r][i] <= aligned[r][i - 4];
        end

        // FIR array, products use the coefficients of the cycle before the edge

        if (in_reset) begin
            window_pipe <= '{default: '{default: '{default: 0}}};
            sum_products <= '{default: 0};
            sum_reduced <= '{default: 0};
            y_rounded <= '{default: 0};
            y_out <= '{default: 0};
            y_delay <= '{default: '{default: 0}};
        end else begin
            for (int p = 0; p < 4; p++) begin
                sum = 0;
                for (int r = 0; r < 2; r++)
                    for (int t = 0; t < TAPS; t++)
                        sum += (tap[r][t] >>> 4) * aligned[r][3 - p + t];
                sum_products[p] <= sum;
            end
            window_pipe[0] <= aligned;
            for (int i = 1; i < 10; i++)
                window_pipe[i] <= window_pipe[i - 1];
            sum_reduced <= sum_products;
            for (int p = 0; p < 4; p++)
                y_rounded[p] <= saturate((sum_reduced[p] + 8) >>> 4, 10);
            y_out <= y_rounded;
            y_delay[0] <= y_out;
            for (int i = 1; i < 6; i++)
                y_delay[i] <= y_delay[i - 1];
        end

        // Branch metrics with the targets of the cycle before the edge

        if (in_reset) begin
            branch <= '{default: '{default: '{default: 0}}};
        end else begin
            for (int p = 0; p < 4; p++)
                for (int h = 0; h < 8; h++) begin
                    expected = 64 * bit_level(h[2]) + (g1 >>> 2) * bit_level(h[1]) + (g2 >>> 2) * bit_level(h[0]);
                    magnitude = abs_value(y_rounded[p] - expected);
                    branch[0][p][h] <= magnitude > 63 ? 63 : magnitude;
                end
            branch[1] <= branch[0];
            branch[2] <= branch[1];
        end

        // Sliding block decisions, registered five edges after the look-ahead

        if (in_reset) begin
            decision_pipe <= '{default: 4'd0};
            decision_out <= 4'd0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                metric[p] = branch[2][p];
                metric[4 + p] = branch[1][p];
                metric[8 + p] = branch[0][p];
            end
            decision_pipe[0] <= detect_block(metric);
            for (int i = 1; i < 5; i++)
                decision_pipe[i] <= decision_pipe[i - 1];
            decision_out <= decision_pipe[4];
        end

        // Error stage

        err_sum_written = 1'b0;
        saturation_written = 1'b0;
        if (in_reset) begin
            error_negative <= 1'b0;
            error_magnitude <= 0;
            error_accumulate <= 1'b0;
            error_tap_enable <= 1'b0;
            error_target_enable <= 1'b0;
            error_a1 <= 0;
            error_a2 <= 0;
            error_x_negative <= '{default: '{default: 1'b0}};
        end else begin
            for (int p = 0; p < 4; p++) begin
                current[p] = bit_level(decision_pipe[4][p]);
                previous[p] = bit_level(decision_out[p]);
            end
            magnitude = 0;
            for (int p = 0; p < 4; p++) begin
                level[0] = current[p];
                level[1] = p >= 1 ? current[p - 1] : previous[p + 3];
                level[2] = p >= 2 ? current[p - 2] : previous[p + 2];
                error[p] = y_delay[5][p] - (64 * level[0] + (g1 >>> 2) * level[1] + (g2 >>> 2) * level[2]);
                magnitude += abs_value(error[p]);
            end
            error_magnitude <= magnitude;
            error_accumulate <= ctrl[0] || ctrl[1] || ctrl[ERR_COUNT_BIT];

            phase = (ctrl >> 2) & 3;
            error_negative <= error[phase] < 0;
            error_tap_enable <= ctrl[0];
            error_target_enable <= ctrl[1];
            error_a1 <= phase >= 1 ? current[phase - 1] : previous[phase + 3];
            error_a2 <= phase >= 2 ? current[phase - 2] : previous[phase + 2];
            for (int r = 0; r < 2; r++)
                for (int t = 0; t < TAPS; t++)
                    error_x_negative[r][t] <= window_pipe[9][r][3 - phase + t] < 0;
        end

        // ERR_SUM accumulation, one edge after the error stage
        if (!in_reset && error_accumulate) begin
            err_total = {1'b0, err_sum} + 33'(error_magnitude);
            err_sum <= err_total[32] ? 32'hFFFF_FFFF : err_total[31:0];
        end

        // Update command copy by the tap slices

        if (in_reset) begin
            command_negative <= 1'b0;
            command_tap_enable <= 1'b0;
            command_target_enable <= 1'b0;
            command_a1 <= 0;
            command_a2 <= 0;
            command_x_negative <= '{default: '{default: 1'b0}};
        end else begin
            command_negative <= error_negative;
            command_tap_enable <= error_tap_enable;
            command_target_enable <= error_target_enable;
            command_a1 <= error_a1;
            command_a2 <= error_a2;
            command_x_negative <= error_x_negative;
        end

        // Hold-off and set load windows that stop updates

        update_allowed = !in_reset && since_event >= HOLDOFF_UPDATE_CYCLES
            && load_cycle != 1 && load_cycle != 2
            && !(engine_busy && engine_count == 3 && engine_write
                 && (is_event_write(engine_address) || is_live_store_write(engine_address, engine_wdata)));

        // Adaptation update, the lowest priority on the live set

        next_tap = tap;
        next_g1 = g1;
        next_g2 = g2;
        next_mu_c = mu_c;
        next_mu_g = mu_g;
        tap_updated = '{default: '{default: 1'b0}};
        g1_updated = 1'b0;
        g2_updated = 1'b0;
        if (update_allowed && command_tap_enable) begin
            for (int r = 0; r < 2; r++)
                for (int t = 0; t < TAPS; t++) begin
                    // equal sign bits of error and sample select c - mu_c
                    step = (command_negative == command_x_negative[r][t]) ? -mu_c : mu_c;
                    next_tap[r][t] = saturate(tap[r][t] + step, 12);
                    tap_updated[r][t] = 1'b1;
                end
        end
        if (update_allowed && command_target_enable) begin
            step = command_negative ? -mu_g : mu_g;
            next_g1 = saturate(g1 + step * command_a1, 12);
            next_g2 = saturate(g2 + step * command_a2, 12);
            g1_updated = 1'b1;
            g2_updated = 1'b1;
        end

        // Access engine

        execute = 1'b0;
        ack_rise = 1'b0;
        event_now = 1'b0;
        if (in_reset) begin
            engine_busy <= 1'b0;
            engine_count <= 0;
        end else if (engine_busy) begin
            if (engine_count >= 2 && !(load_cycle >= 1 && load_cycle <= 3))
                execute = 1'b1;
            else if (engine_count < 3)
                engine_count <= engine_count + 1;
        end else if (request_sync && !core_ack) begin
            engine_busy <= 1'b1;
            engine_count <= 0;
            engine_write <= held_write;
            engine_address <= held_address;
            engine_wdata <= held_wdata;
        end

        // Store read data reaches the set buffer one edge after the macro read
        if (in_reset) begin
            store_read_pending <= 1'b0;
        end else if (store_read_pending) begin
            set_buffer <= store_read_data;
            store_read_pending <= 1'b0;
        end

        if (execute) begin
            read_value = read_register(engine_address);
            core_rdata <= engine_write ? 32'd0 : read_value;
            k = int'(engine_address[3:0]);
            if (engine_write) begin
                event_now = is_event_write(engine_address) || is_live_store_write(engine_address, engine_wdata);
                case (engine_address) inside
                    8'h01: ctrl <= int'(engine_wdata[4:0]);
                    8'h02: begin
                        offset_value = int'($signed(engine_wdata[6:0]));
                        offset <= offset_value > 32 ? 32 : offset_value < -32 ? -32 : offset_value;
                    end
                    8'h04: err_sum_written = 1'b1;
                    8'h05: begin
                        store_index <= int'(engine_wdata[9:0]);
                        store_write_flag <= engine_wdata[16];
                        store_read_pending <= !engine_wdata[16];
                        if (engine_wdata[16])
                            store[engine_wdata[9:0]] <= set_buffer;
                        else
                            store_read_data <= store[engine_wdata[9:0]];

                        // the live set takes a store write to its own index
                        if (is_live_store_write(engine_address, engine_wdata)) begin
                            for (int t = 0; t < TAPS; t++) begin
                                next_tap[0][t] = field_signed(set_buffer, 12 * t, 12);
                                next_tap[1][t] = field_signed(set_buffer, 128 + 12 * t, 12);
                            end
                            tap_updated = '{default: '{default: 1'b0}};
                            g1_updated = 1'b0;
                            g2_updated = 1'b0;
                            next_g1 = field_signed(set_buffer, 108, 12);
                            next_mu_c = int'(set_buffer[125:120]);
                            next_g2 = field_signed(set_buffer, 236, 12);
                            next_mu_g = int'(set_buffer[253:248]);
                        end
                    end
                    8'h06: saturation_written = 1'b1;
                    [8'h08:8'h0F]: set_buffer[32 * (engine_address - 8'h08) +: 32] <= engine_wdata;
                    8'h10: next_mu_c = int'(engine_wdata[5:0]);
                    8'h11: next_mu_g = int'(engine_wdata[5:0]);
                    8'h12: begin
                        next_g1 = int'($signed(engine_wdata[11:0]));
                        g1_updated = 1'b0;
                    end
                    8'h13: begin
                        next_g2 = int'($signed(engine_wdata[11:0]));
                        g2_updated = 1'b0;
                    end
                    [8'h20:8'h2F]: if (k < TAPS) begin
                        next_tap[0][k] = int'($signed(engine_wdata[11:0]));
                        tap_updated[0][k] = 1'b0;
                    end
                    [8'h30:8'h3F]: if (k < TAPS) begin
                        next_tap[1][k] = int'($signed(engine_wdata[11:0]));
                        tap_updated[1][k] = 1'b0;
                    end
                    default: ;
                endcase
            end
            ack_rise = 1'b1;
            engine_busy <= 1'b0;
        end

        // An access whose request falls while it runs is not acknowledged
        if (in_reset || !engine_busy)
            engine_dropped <= 1'b0;
        else if (!request_sync)
            engine_dropped <= 1'b1;

        if (!request_sync)
            core_ack <= 1'b0;
        else if (ack_rise && !engine_dropped)
            core_ack <= 1'b1;

        // ERR_SUM write wins over the accumulation
        if (in_reset || err_sum_written)
            err_sum <= '0;

        // Set load

        accept = !in_reset && hz_switch && hz_ready;
        if (in_reset) begin
            hz_ready <= 1'b0;
            load_cycle <= 0;
            load_index <= 0;
            live <= 1'b0;
            live_index <= 0;
        end else begin
            if (accept) begin
                load_index <= int'({hz_head, hz_zone});
                load_cycle <= 1;
            end else if (load_cycle != 0) begin
                load_cycle <= load_cycle == 3 ? 0 : load_cycle + 1;
            end
            hz_ready <= !accept && load_cycle != 1;

            if (load_cycle == 1) begin
                macro_data <= store[load_index];
                if (live)
                    writeback <= pack_set();
            end

            if (load_cycle == 2) begin
                staging <= (live && load_index == live_index) ? writeback : macro_data;
                if (live)
                    store[live_index] <= writeback;
            end

            // live registers take the staged set, above a port write and an update
            if (load_cycle == 3) begin
                for (int t = 0; t < TAPS; t++) begin
                    next_tap[0][t] = field_signed(staging, 12 * t, 12);
                    next_tap[1][t] = field_signed(staging, 128 + 12 * t, 12);
                end
                next_g1 = field_signed(staging, 108, 12);
                next_mu_c = int'(staging[125:120]);
                next_g2 = field_signed(staging, 236, 12);
                next_mu_g = int'(staging[253:248]);
                tap_updated = '{default: '{default: 1'b0}};
                g1_updated = 1'b0;
                g2_updated = 1'b0;
                live <= 1'b1;
                live_index <= load_index;
                event_now = 1'b1;
            end
        end

        // Saturation status
        //
        // Only a coefficient that took this edge's update counts, so that a
        // port write, a store write or a set load at the same edge sets nothing.
        // The bits are set one edge later, and a set wins over a SAT write.
        tap_at_limit = 1'b0;
        for (int r = 0; r < 2; r++)
            for (int t = 0; t < TAPS; t++)
                if (tap_updated[r][t] && at_limit(next_tap[r][t]))
                    tap_at_limit = 1'b1;
        if (in_reset) begin
            saturation <= '0;
            tap_left_at_limit <= 1'b0;
            target_left_at_limit <= 1'b0;
        end else begin
            saturation <= (saturation_written ? 2'b00 : saturation) | {target_left_at_limit, tap_left_at_limit};
            tap_left_at_limit <= tap_at_limit;
            target_left_at_limit <= (g1_updated && at_limit(next_g1)) || (g2_updated && at_limit(next_g2));
        end

        // Live set and control registers

        if (in_reset) begin
            tap <= '{default: '{default: 0}};
            g1 <= 0;
            g2 <= 0;
            mu_c <= 0;
            mu_g <= 0;
            ctrl <= 0;
            offset <= 0;
            store_index <= 0;
            store_write_flag <= 1'b0;
            set_buffer <= '0;
            since_event <= 0;
        end else begin
            tap <= next_tap;
            g1 <= next_g1;
            g2 <= next_g2;
            mu_c <= next_mu_c;
            mu_g <= next_mu_g;
            since_event <= event_now ? 0 : (since_event < 31 ? since_event + 1 : 31);
        end
    end

endmodule
