// Hyades-EQ top-level testbench

`timescale 1ns/1ps

module tb_hyades_eq;

    localparam int TAPS = 9;
    localparam int REVISION = 1;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CTRL = 8'h01;
    localparam logic [7:0] ADDR_OFFSET = 8'h02;
    localparam logic [7:0] ADDR_STATUS = 8'h03;
    localparam logic [7:0] ADDR_ERR_SUM = 8'h04;
    localparam logic [7:0] ADDR_STORE_CMD = 8'h05;
    localparam logic [7:0] ADDR_SAT = 8'h06;
    localparam logic [7:0] ADDR_STORE_DATA = 8'h08;
    localparam logic [7:0] ADDR_MU_TAP = 8'h10;
    localparam logic [7:0] ADDR_MU_TARGET = 8'h11;
    localparam logic [7:0] ADDR_TARGET1 = 8'h12;
    localparam logic [7:0] ADDR_TARGET2 = 8'h13;
    localparam logic [7:0] ADDR_TAP0 = 8'h20;
    localparam logic [7:0] ADDR_TAP1 = 8'h30;

    localparam int TAP_ADAPT = 1;
    localparam int TARGET_ADAPT = 2;
    localparam int ERR_COUNT = 16;

    localparam int TAP_SAT = 1;
    localparam int TARGET_SAT = 2;

    localparam int SOURCE_ZERO = 0;
    localparam int SOURCE_CHANNEL = 1;
    localparam int SOURCE_CONSTANT = 2;
    localparam int SOURCE_RANDOM = 3;

    // Ports

    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic [23:0] smp_rd0 = '0;
    logic [23:0] smp_rd1 = '0;
    logic [3:0] hz_head = '0;
    logic [5:0] hz_zone = '0;
    logic hz_switch = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = '0;

    wire [39:0] eq_sample;
    wire [3:0] eq_decision;
    wire hz_ready;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    wire [39:0] model_eq_sample;
    wire [3:0] model_eq_decision;
    wire model_hz_ready;
    wire model_reg_ack;
    wire [31:0] model_reg_rdata;
    wire [7:0] model_scan_out;

    hyades_eq dut (
        .smp_rd0     (smp_rd0),
        .smp_rd1     (smp_rd1),
        .eq_sample   (eq_sample),
        .eq_decision (eq_decision),
        .hz_head     (hz_head),
        .hz_zone     (hz_zone),
        .hz_switch   (hz_switch),
        .hz_ready    (hz_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    hyades_eq_model #(
        .TAPS (TAPS)
    ) model (
        .smp_rd0     (smp_rd0),
        .smp_rd1     (smp_rd1),
        .eq_sample   (model_eq_sample),
        .eq_decision (model_eq_decision),
        .hz_head     (hz_head),
        .hz_zone     (hz_zone),
        .hz_switch   (hz_switch),
        .hz_ready    (model_hz_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (model_reg_ack),
        .reg_rdata   (model_reg_rdata),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (model_scan_out)
    );

    // Clocks

    // Core edges fall on even picoseconds and register edges on odd ones, so
    // that the two clocks never share a time step.
    realtime core_half_ns = 0.471;
    realtime core_period_ns = 0.942;
    realtime first_core_edge_ns = 1.0;
    realtime first_reg_edge_ns = 2.001;

    initial begin
        real period;
        period = 0.941;
        if ($value$plusargs("period_ns=%f", period))
            $display("core clock period %0.3f ns", period);
        core_half_ns = $ceil(period * 500.0) / 1000.0;
        core_period_ns = 2.0 * core_half_ns;
        #(first_core_edge_ns);
        forever begin
            clk_core = 1'b1;
            #(core_half_ns);
            clk_core = 1'b0;
            #(core_half_ns);
        end
    end

    initial begin
        #(first_reg_edge_ns);
        forever begin
            clk_reg = 1'b1;
            #2.0;
            clk_reg = 1'b0;
            #2.0;
        end
    end

    int core_cycle = 0;
    int reg_cycle = 0;

    always @(posedge clk_core)
        core_cycle++;

    always @(posedge clk_reg)
        reg_cycle++;

    function automatic realtime core_edge_time(input int edge_number);
        return first_core_edge_ns + (edge_number - 1) * core_period_ns;
    endfunction

    // Core cycle in progress at a time that is not a core edge
    function automatic int core_cycle_at(input realtime at);
        return int'($floor((at - first_core_edge_ns) / core_period_ns)) + 1;
    endfunction

    // ID of the expected revision, which +revision=N sets for an earlier release's RTL
    int revision = REVISION;

    function automatic logic [31:0] id_value();
        return 32'h4845_5100 + 32'(16 * revision) + 32'(TAPS);
    endfunction

    // Failure and run control

    string test_name = "workload";
    int seed = 1;
    int mismatches = 0;

    task automatic fail(input string message);
        $display("BENCH FAIL core cycle %0d reg cycle %0d: %s", core_cycle, reg_cycle, message);
        $fatal(1, "testbench stopped");
    endtask

    task automatic check(input logic condition, input string message);
        if (condition !== 1'b1)
            fail(message);
    endtask

    // Random numbers of the bench's own, the same in every simulator

    logic [31:0] random_state = 32'h1234_5678;

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] next;
        next = value ^ (value << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    function automatic int random_below(input int limit);
        random_state = xorshift(random_state);
        return int'(random_state[30:0] % limit);
    endfunction

    // Sample source

    int source_mode = SOURCE_ZERO;
    int constant_sample [2][4];
    int impulse_cycle = -1;
    int impulse_reader = 0;
    int impulse_phase = 0;
    int impulse_value = 0;

    int channel_response [2][3] = '{'{8, 8, 2}, '{6, 9, 4}};
    int channel_lag [2] = '{0, 0};
    int channel_noise = 1;
    int channel_bits [48];
    logic [31:0] channel_state = 32'h0BAD_CAFE;

    // Samples as driven, by the core cycle in which they are on the ports
    localparam int HISTORY_CYCLES = 64;
    int driven_sample [HISTORY_CYCLES][2][4];

    function automatic int clamp_sample(input int value);
        return value > 31 ? 31 : value < -32 ? -32 : value;
    endfunction

    function automatic int channel_sample(input int reader);
        int value;
        value = 0;
        for (int i = 0; i < 3; i++)
            value += channel_response[reader][i] * channel_bits[channel_lag[reader] + i];
        if (channel_noise > 0) begin
            channel_state = xorshift(channel_state);
            value += int'(channel_state[2:0]) == 0 ? -channel_noise : int'(channel_state[2:0]) == 7 ? channel_noise : 0;
        end
        return clamp_sample(value);
    endfunction

    always @(negedge clk_core) begin
        int value [2];
        for (int p = 0; p < 4; p++) begin
            case (source_mode)
                SOURCE_CHANNEL: begin
                    for (int i = 47; i > 0; i--)
                        channel_bits[i] = channel_bits[i - 1];
                    channel_state = xorshift(channel_state);
                    channel_bits[0] = channel_state[7] ? 1 : -1;
                    value[0] = channel_sample(0);
                    value[1] = channel_sample(1);
                end
                SOURCE_CONSTANT: begin
                    value[0] = constant_sample[0][p];
                    value[1] = constant_sample[1][p];
                end
                SOURCE_RANDOM: begin
                    channel_state = xorshift(channel_state);
                    value[0] = int'(channel_state[5:0]) - 32;
                    value[1] = int'(channel_state[13:8]) - 32;
                end
                default: begin
                    value[0] = 0;
                    value[1] = 0;
                end
            endcase
            if (core_cycle == impulse_cycle && p == impulse_phase)
                value[impulse_reader] = impulse_value;
            smp_rd0[6 * p +: 6] = 6'(value[0]);
            smp_rd1[6 * p +: 6] = 6'(value[1]);
            driven_sample[core_cycle % HISTORY_CYCLES][0][p] = int'($signed(smp_rd0[6 * p +: 6]));
            driven_sample[core_cycle % HISTORY_CYCLES][1][p] = int'($signed(smp_rd1[6 * p +: 6]));
        end
    end

    function automatic int output_sample(input logic [39:0] bus, input int phase);
        return int'($signed(bus[10 * phase +: 10]));
    endfunction

    // Comparison with the model, from the first reset edge on

    logic core_checks_on = 1'b0;
    logic reg_checks_on = 1'b0;

    always @(negedge clk_core) begin
        if (core_checks_on) begin
            if (eq_sample !== model_eq_sample) begin
                $display("mismatch eq_sample dut %h model %h", eq_sample, model_eq_sample);
                mismatches++;
            end
            if (eq_decision !== model_eq_decision) begin
                $display("mismatch eq_decision dut %b model %b", eq_decision, model_eq_decision);
                mismatches++;
            end
            if (hz_ready !== model_hz_ready) begin
                $display("mismatch hz_ready dut %b model %b", hz_ready, model_hz_ready);
                mismatches++;
            end
            if (mismatches > 0)
                fail($sformatf("dut and model differ in core cycle %0d", core_cycle));
        end
    end

    always @(negedge clk_reg) begin
        if (reg_checks_on) begin
            if (reg_ack !== model_reg_ack) begin
                $display("mismatch reg_ack dut %b model %b", reg_ack, model_reg_ack);
                mismatches++;
            end
            if (reg_rdata !== model_reg_rdata) begin
                $display("mismatch reg_rdata dut %h model %h", reg_rdata, model_reg_rdata);
                mismatches++;
            end
            if (mismatches > 0)
                fail($sformatf("dut and model differ in reg cycle %0d", reg_cycle));
        end
    end

    // Set load monitor

    int accept_cycle = -1;
    int load_latency_max = -1;
    int core_reset_cycle = -100;

    always @(negedge clk_core) begin
        if (core_checks_on) begin
            if (!rst_core_n)
                core_reset_cycle = core_cycle;
            if (core_cycle - core_reset_cycle < 6) begin
                accept_cycle = -1;
            end else begin
                if (accept_cycle >= 0 && hz_ready === 1'b1) begin
                    if (core_cycle - accept_cycle != 3)
                        fail($sformatf("hz_ready rose %0d cycles after the switch of cycle %0d", core_cycle - accept_cycle, accept_cycle));
                    if (core_cycle - accept_cycle > load_latency_max)
                        load_latency_max = core_cycle - accept_cycle;
                    accept_cycle = -1;
                end
                if (hz_switch && hz_ready === 1'b1)
                    accept_cycle = core_cycle;
            end
        end
    end

    // Register port firmware

    logic firmware_busy = 1'b0;
    int request_raise_core_cycle = 0;
    realtime ack_seen_time = 0;
    int access_count = 0;
    int delivered_count = 0;
    int saturation_reads = 0;
    int tap_saturation_reads = 0;
    int target_saturation_reads = 0;
    logic counting = 1'b0;

    always @(negedge clk_core)
        if (counting && eq_sample === model_eq_sample)
            delivered_count++;

    always @(negedge clk_reg) begin
        if (reg_checks_on && rst_reg_n && !firmware_busy && reg_ack === 1'b1)
            fail("reg_ack high with no access in flight");
    end

    // Change the port fields once the front end has captured them. This is
    // outside what firmware does, and shows that the access runs on the held
    // copy taken at the capture edge.
    logic change_after_capture = 1'b0;

    task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
        logic [31:0] previous_rdata;
        int waited;
        @(negedge clk_reg);
        // let the previous acknowledge drain, so the capture edge is known
        if (change_after_capture)
            repeat (4) @(negedge clk_reg);
        firmware_busy = 1'b1;
        previous_rdata = reg_rdata;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;

        // the front end raises the core request one edge after the capture
        @(posedge clk_reg);
        if (change_after_capture) begin
            @(negedge clk_reg);
            reg_write = !write;
            reg_addr = address ^ 8'h11;
            reg_wdata = ~data;
        end
        @(posedge clk_reg);
        request_raise_core_cycle = core_cycle;

        waited = 0;
        while (reg_ack !== 1'b1) begin
            @(negedge clk_reg);
            if (reg_ack !== 1'b1 && reg_rdata !== previous_rdata)
                fail($sformatf("reg_rdata changed from %h to %h before reg_ack", previous_rdata, reg_rdata));
            waited++;
            if (waited > 1000)
                fail($sformatf("no reg_ack for access at 0x%02h", address));
        end
        ack_seen_time = $realtime;
        rdata = reg_rdata;
        if (write && rdata !== 32'd0)
            fail($sformatf("write to 0x%02h returned read data %h", address, rdata));
        reg_req = 1'b0;
        reg_write = random_state[0];
        reg_addr = random_state[15:8];
        reg_wdata = xorshift(random_state);

        @(negedge clk_reg);
        if (reg_ack !== 1'b0)
            fail("reg_ack did not fall one edge after reg_req fell");
        if (reg_rdata !== rdata)
            fail("reg_rdata did not hold after the access");
        firmware_busy = 1'b0;
        access_count++;

        // Count SAT reads by bit
        if (!write && address == ADDR_SAT) begin
            saturation_reads++;
            if (rdata[0])
                tap_saturation_reads++;
            if (rdata[1])
                target_saturation_reads++;
        end
    endtask

    task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'd0, data);
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read_word(address, value);
        if (value !== expected)
            fail($sformatf("%s: register 0x%02h read %h, expected %h", what, address, value, expected));
    endtask

    // Coefficient sets

    logic [255:0] case_sets [10];

    function automatic logic [255:0] set_field_mask();
        logic [255:0] mask;
        mask = '0;
        for (int k = 0; k < TAPS; k++) begin
            mask[12 * k +: 12] = '1;
            mask[128 + 12 * k +: 12] = '1;
        end
        mask[125:108] = '1;
        mask[253:236] = '1;
        return mask;
    endfunction

    function automatic int set_tap(input logic [255:0] set, input int reader, input int k);
        return int'($signed(set[128 * reader + 12 * k +: 12]));
    endfunction

    task automatic store_put(input int index, input logic [255:0] set);
        for (int w = 0; w < 8; w++)
            reg_write_word(ADDR_STORE_DATA + 8'(w), set[32 * w +: 32]);
        reg_write_word(ADDR_STORE_CMD, 32'h0001_0000 | 32'(index));
    endtask

    task automatic store_get(input int index, output logic [255:0] set);
        logic [31:0] word;
        reg_write_word(ADDR_STORE_CMD, 32'(index));
        for (int w = 0; w < 8; w++) begin
            reg_read_word(ADDR_STORE_DATA + 8'(w), word);
            set[32 * w +: 32] = word;
        end
    endtask

    task automatic store_expect(input int index, input logic [255:0] expected, input string what);
        logic [255:0] value;
        store_get(index, value);
        if (value !== expected)
            fail($sformatf("%s: store set 0x%03h reads %h, expected %h", what, index, value, expected));
    endtask

    task automatic read_live(output logic [255:0] set);
        logic [31:0] word;
        set = '0;
        for (int k = 0; k < TAPS; k++) begin
            reg_read_word(ADDR_TAP0 + 8'(k), word);
            set[12 * k +: 12] = word[11:0];
            reg_read_word(ADDR_TAP1 + 8'(k), word);
            set[128 + 12 * k +: 12] = word[11:0];
        end
        reg_read_word(ADDR_TARGET1, word);
        set[119:108] = word[11:0];
        reg_read_word(ADDR_TARGET2, word);
        set[247:236] = word[11:0];
        reg_read_word(ADDR_MU_TAP, word);
        set[125:120] = word[5:0];
        reg_read_word(ADDR_MU_TARGET, word);
        set[253:248] = word[5:0];
    endtask

    task automatic write_taps(input int tap0 [TAPS], input int tap1 [TAPS]);
        for (int k = 0; k < TAPS; k++) begin
            reg_write_word(ADDR_TAP0 + 8'(k), 32'(tap0[k]));
            reg_write_word(ADDR_TAP1 + 8'(k), 32'(tap1[k]));
        end
    endtask

    task automatic status_expect(input logic live, input int index, input string what);
        logic [31:0] status;
        reg_read_word(ADDR_STATUS, status);
        if (status[0] !== live || (live && status[10:1] !== 10'(index)))
            fail($sformatf("%s: STATUS %h, expected live %0d index 0x%03h", what, status, live, index));
    endtask

    // Set switch

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic switch_set(input int index);
        int waited;
        @(negedge clk_core);
        waited = 0;
        while (hz_ready !== 1'b1) begin
            @(negedge clk_core);
            waited++;
            if (waited > 100)
                fail("hz_ready stays low");
        end
        hz_head = 4'(index >> 6);
        hz_zone = 6'(index);
        hz_switch = 1'b1;
        @(negedge clk_core);
        hz_switch = 1'b0;
        hz_head = 4'(random_below(16));
        hz_zone = 6'(random_below(64));
        repeat (4) @(negedge clk_core);
    endtask

    // Resets

    task automatic start_up();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        fork
            begin
                repeat (4) @(negedge clk_core);
                core_checks_on = 1'b1;
            end
            begin
                repeat (4) @(negedge clk_reg);
                reg_checks_on = 1'b1;
            end
        join
        #40;
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_core(8);
        $display("reset released at core cycle %0d", core_cycle);
        reg_expect(ADDR_ID, id_value(), "ID (the bench assumes the default TAPS)");
    endtask

    task automatic core_reset(input int cycles);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (cycles) @(negedge clk_core);
        rst_core_n = 1'b1;
    endtask

    // Latency probes

    int eq_latency_max = -1;

    task automatic probe_eq_latency(input int offset);
        int late_reader;
        int start;
        int found_cycle;
        int found_phase;
        int shift;
        int expected_cycle;
        int expected_phase;

        reg_write_word(ADDR_OFFSET, 32'(offset));
        source_mode = SOURCE_ZERO;
        wait_core(24);

        // later reader, which is not delayed
        late_reader = offset > 0 ? 1 : 0;
        for (int pass = 0; pass < 2; pass++) begin
            start = core_cycle + 3;
            impulse_reader = pass == 0 ? late_reader : 1 - late_reader;
            impulse_phase = 1;
            impulse_value = 24;
            impulse_cycle = start;
            found_cycle = -1;
            found_phase = -1;
            while (core_cycle < start + 24 && found_cycle < 0) begin
                @(negedge clk_core);
                for (int p = 0; p < 4 && found_cycle < 0; p++)
                    if (output_sample(eq_sample, p) != 0) begin
                        found_cycle = core_cycle;
                        found_phase = p;
                    end
            end
            impulse_cycle = -1;
            shift = pass == 0 ? 0 : (offset < 0 ? -offset : offset);
            expected_cycle = start + (1 + shift) / 4;
            expected_phase = (1 + shift) % 4;
            if (pass == 0) begin
                $display("offset %0d: later reader %0d to eq_sample, %0d cycles", offset, impulse_reader, found_cycle - start);
                if (found_cycle - start > eq_latency_max)
                    eq_latency_max = found_cycle - start;
                if (found_cycle - start != 6 || found_phase != 1)
                    fail($sformatf("offset %0d: impulse on reader %0d seen in cycle %0d phase %0d, expected 6 cycles at phase 1",
                                   offset, impulse_reader, found_cycle - start, found_phase));
            end else if (found_cycle - expected_cycle != 6 || found_phase != expected_phase) begin
                fail($sformatf("offset %0d: delayed reader %0d seen %0d cycles later at phase %0d, expected %0d at phase %0d",
                               offset, impulse_reader, found_cycle - start, found_phase, expected_cycle - start + 6, expected_phase));
            end
            wait_core(24);
            if (offset == 0)
                break;
        end
    endtask

    // Tests

    int raise_count = 0;

    always @(request_raise_core_cycle)
        raise_count++;

    function automatic logic [255:0] sanitize(input logic [255:0] set);
        return set & set_field_mask();
    endfunction

    task automatic adapt_for(input int cycles, input int ctrl);
        source_mode = SOURCE_CHANNEL;
        reg_write_word(ADDR_CTRL, 32'(ctrl));
        wait_core(cycles);
        reg_write_word(ADDR_CTRL, 32'(ctrl & 12));
        wait_core(20);
    endtask

    task automatic live_expect(input logic [255:0] expected, input string what);
        logic [255:0] value;
        read_live(value);
        if (value !== expected)
            fail($sformatf("%s: live set %h, expected %h", what, value, expected));
    endtask

    task automatic test_workload();
        logic [31:0] error_sum;
        int cycles;
        int start;
        real samples_per_cycle;

        start_up();
        store_put(12'h0A5, case_sets[0]);
        switch_set(12'h0A5);
        status_expect(1'b1, 12'h0A5, "workload set live");
        probe_eq_latency(5);
        $display("FIGURE eq_latency_cycles %0d", eq_latency_max);

        $display("sustained channel data with tap and target adaptation");
        channel_lag = '{0, 5};
        source_mode = SOURCE_CHANNEL;
        wait_core(40);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        reg_write_word(ADDR_ERR_SUM, 0);
        delivered_count = 0;
        counting = 1'b1;
        start = core_cycle;
        for (int window = 0; window < 4; window++) begin
            wait_core(700);
            reg_read_word(ADDR_ERR_SUM, error_sum);
            reg_write_word(ADDR_ERR_SUM, 0);
            $display("window %0d: ERR_SUM %0d", window, error_sum);
            reg_write_word(ADDR_CTRL, 32'(TAP_ADAPT | TARGET_ADAPT | (((window + 1) % 4) << 2)));
        end
        counting = 1'b0;
        cycles = core_cycle - start;

        // ERR_SUM holds while adaptation is off
        reg_write_word(ADDR_CTRL, 0);
        reg_read_word(ADDR_ERR_SUM, error_sum);
        wait_core(100);
        reg_expect(ADDR_ERR_SUM, error_sum, "ERR_SUM with adaptation off");
        check(error_sum != 0, "ERR_SUM did not accumulate");
        samples_per_cycle = 4.0 * delivered_count / cycles;
        $display("%0d equalized samples in %0d core cycles", 4 * delivered_count, cycles);
        $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
        check(delivered_count == cycles, "an output cycle did not carry its sample cycle");
    endtask

    // Combined response of both readers' taps and the bench's channel, in output units
    function automatic real equalized_response(input logic [255:0] set, input int j);
        int sum;
        sum = 0;
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++)
                if (j - k >= 0 && j - k < 3)
                    sum += (set_tap(set, r, k) >>> 4) * channel_response[r][j - k];
        return sum / 16.0;
    endfunction

    task automatic test_converge();
        logic [31:0] error_sum [8];
        logic [31:0] baseline;
        logic [255:0] earlier;
        logic [255:0] later;
        logic [31:0] target;
        int first_raise;
        int updates;
        int tracking_step;
        int change;
        int largest_change;
        real allowed_change;
        real response;
        real wanted;

        start_up();
        store_put(12'h3C2, case_sets[1]);
        switch_set(12'h3C2);
        probe_eq_latency(-7);
        $display("FIGURE eq_latency_cycles %0d", eq_latency_max);

        $display("tap acquisition from a detuned set");
        channel_lag = '{7, 0};
        source_mode = SOURCE_CHANNEL;
        wait_core(40);

        // a zero step accumulates the detuned set's error without moving it
        reg_write_word(ADDR_MU_TAP, 0);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | (2 << 2));
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(250);
        reg_read_word(ADDR_ERR_SUM, baseline);
        $display("detuned set: ERR_SUM %0d", baseline);

        // Halve the step every two windows, from 8 down to 1. A jump from 8
        // straight to 1 leaves the weakly held taps far out, because both
        // readers carry the same bits, and a step of 1 takes thousands of
        // cycles to bring them back.
        for (int window = 0; window < 8; window++) begin
            if (window % 2 == 0)
                reg_write_word(ADDR_MU_TAP, 32'(8 >> (window / 2)));
            reg_write_word(ADDR_ERR_SUM, 0);
            wait_core(250);
            reg_read_word(ADDR_ERR_SUM, error_sum[window]);
            $display("window %0d: step %0d, ERR_SUM %0d", window, 8 >> (window / 2), error_sum[window]);
        end
        check(error_sum[1] * 3 < baseline * 2, "the error did not fall in acquisition");
        check(error_sum[7] * 3 < baseline, "the error did not fall to a third in tracking");

        // Settled taps at the tracking step. Adaptation stops while the set is
        // read, so the window holds a known number of updates: from the
        // hold-off's end at L+18 of the first write to C+3 of the second, with
        // C three and L six edges after the request's raise.
        reg_write_word(ADDR_CTRL, 2 << 2);
        read_live(earlier);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | (2 << 2));
        first_raise = request_raise_core_cycle;
        wait_core(256);
        reg_write_word(ADDR_CTRL, 2 << 2);
        updates = request_raise_core_cycle - first_raise - 17;
        read_live(later);

        // A settled sign-sign tap moves one step either way each update with
        // no net drift, so its net change stays within a few steps times the
        // root of the update count. A tap that still acquires drifts linearly.
        tracking_step = later[125:120];
        allowed_change = 4.0 * tracking_step * $sqrt(updates);
        largest_change = 0;
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++) begin
                change = set_tap(later, r, k) - set_tap(earlier, r, k);
                change = change < 0 ? -change : change;
                if (change > largest_change)
                    largest_change = change;
            end
        $display("largest tap change over %0d updates at step %0d: %0d, allowed %0.1f", updates, tracking_step,
                 largest_change, allowed_change);
        check(largest_change <= allowed_change, "the taps did not settle");

        // The readers' taps are only held in sum, so judge the equalized
        // response against the target (64, g1a, g2a) and not single taps.
        for (int j = 0; j < TAPS + 2; j++) begin
            response = equalized_response(later, j);
            wanted = j == 0 ? 64.0 : j == 1 ? real'($signed(later[119:108]) >>> 2)
                     : j == 2 ? real'($signed(later[247:236]) >>> 2) : 0.0;
            $display("equalized response %0d: %0.2f, target %0.0f", j, response, wanted);
            check(response > wanted - 4.0 && response < wanted + 4.0,
                  $sformatf("equalized response %0d is %0.2f, target %0.0f", j, response, wanted));
        end

        // Detune TARGET1 and measure its error with a zero target step first
        $display("target acquisition");
        reg_write_word(ADDR_MU_TARGET, 0);
        reg_write_word(ADDR_TARGET1, 120);
        reg_write_word(ADDR_CTRL, TARGET_ADAPT | (1 << 2));
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(250);
        reg_read_word(ADDR_ERR_SUM, error_sum[0]);
        reg_write_word(ADDR_MU_TARGET, 32'(later[253:248]));
        wait_core(300);
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(250);
        reg_read_word(ADDR_ERR_SUM, error_sum[1]);
        reg_read_word(ADDR_TARGET1, target);
        $display("TARGET1 rose from 120 to %0d at step %0d, ERR_SUM %0d then %0d", $signed(target), later[253:248],
                 error_sum[0], error_sum[1]);
        check($signed(target) > 220 && $signed(target) < 330, "TARGET1 did not return to the channel");
        check(error_sum[1] * 3 < error_sum[0] * 2, "the error did not fall with target adaptation");
        reg_write_word(ADDR_CTRL, 0);
        err_count_traffic();
    endtask

    // Replay one stretch of channel data through one starting set
    //
    // The pass loads the set, restarts the channel generator at a core edge
    // right after a register edge, and runs two windows of 300 cycles with a
    // CTRL write at each start. At 0.800 ns a register cycle is exactly five
    // core cycles, so every pass sees the same samples at the same edges and
    // the same register accesses at the same edges.
    localparam int REPLAY_INDEX = 12'h2D4;
    localparam int REPLAY_AWAY = 12'h1B3;

    task automatic err_count_pass(input logic [255:0] set, input int first_ctrl, input int second_ctrl,
                                  output logic [31:0] error_sum, output logic [255:0] final_set,
                                  output logic [31:0] saturation);
        reg_write_word(ADDR_CTRL, 0);
        source_mode = SOURCE_ZERO;
        switch_set(REPLAY_AWAY);
        store_put(REPLAY_INDEX, set);
        switch_set(REPLAY_INDEX);
        reg_write_word(ADDR_SAT, 0);
        @(negedge clk_reg);
        @(posedge clk_core);
        channel_state = 32'h5EED_0B17;
        for (int i = 0; i < 48; i++)
            channel_bits[i] = 1;
        source_mode = SOURCE_CHANNEL;
        wait_core(40);
        reg_write_word(ADDR_CTRL, 32'(first_ctrl));
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(300);
        reg_write_word(ADDR_CTRL, 32'(second_ctrl));
        wait_core(300);
        reg_write_word(ADDR_CTRL, 0);
        reg_read_word(ADDR_ERR_SUM, error_sum);
        read_live(final_set);
        reg_read_word(ADDR_SAT, saturation);
        $display("CTRL %0d then %0d: ERR_SUM %0d, SAT %0d", first_ctrl, second_ctrl, error_sum, saturation);
    endtask

    task automatic err_count_traffic();
        logic [255:0] moving;
        logic [255:0] frozen;
        logic [31:0] error_sum [6];
        logic [255:0] final_set [6];
        logic [31:0] saturation [6];
        int adapt;

        // Zero steps keep every coefficient, so adaptation on and ERR_COUNT
        // alone must see the same errors and count the same sum.
        moving = with_steps(sanitize(case_sets[1]), 8, 4);
        frozen = with_steps(moving, 0, 0);
        adapt = TAP_ADAPT | TARGET_ADAPT | (1 << 2);
        channel_lag = '{0, 3};
        store_put(REPLAY_AWAY, sanitize(case_sets[2]));

        $display("err_count: adaptation on with zero steps, the reference sum");
        err_count_pass(frozen, adapt, adapt, error_sum[0], final_set[0], saturation[0]);
        check(error_sum[0] != 0, "ERR_SUM did not accumulate with adaptation on");
        check(final_set[0] === frozen, "zero steps moved the set");

        $display("err_count: ERR_COUNT alone in mid-traffic, steps nonzero");
        err_count_pass(moving, ERR_COUNT | (1 << 2), ERR_COUNT | (2 << 2), error_sum[1], final_set[1], saturation[1]);
        if (final_set[1] !== moving)
            fail($sformatf("ERR_COUNT alone changed the live set to %h from %h", final_set[1], moving));
        check(saturation[1] === 32'd0, $sformatf("SAT %h after ERR_COUNT alone", saturation[1]));
        check(error_sum[1] === error_sum[0], $sformatf("ERR_SUM %0d with ERR_COUNT alone, %0d with adaptation on",
                                                       error_sum[1], error_sum[0]));

        $display("err_count: one CTRL write turns adaptation off and ERR_COUNT on");
        err_count_pass(frozen, adapt, ERR_COUNT | (2 << 2), error_sum[2], final_set[2], saturation[2]);
        check(final_set[2] === frozen, "zero steps moved the set");
        check(error_sum[2] === error_sum[0], $sformatf("ERR_SUM %0d across the switch to ERR_COUNT, %0d with adaptation on",
                                                       error_sum[2], error_sum[0]));

        $display("err_count: one CTRL write turns ERR_COUNT off and adaptation on");
        err_count_pass(frozen, ERR_COUNT | (2 << 2), adapt, error_sum[5], final_set[5], saturation[5]);
        check(final_set[5] === frozen, "zero steps moved the set");
        check(error_sum[5] === error_sum[0], $sformatf("ERR_SUM %0d across the switch to adaptation, %0d with adaptation on",
                                                       error_sum[5], error_sum[0]));

        $display("err_count: adaptation with and without ERR_COUNT, steps nonzero");
        err_count_pass(moving, adapt, adapt, error_sum[3], final_set[3], saturation[3]);
        check(final_set[3] !== moving, "adaptation did not move the set");
        err_count_pass(moving, adapt | ERR_COUNT, adapt | ERR_COUNT, error_sum[4], final_set[4], saturation[4]);
        if (final_set[4] !== final_set[3])
            fail($sformatf("adaptation with ERR_COUNT left the set %h, without it %h", final_set[4], final_set[3]));
        check(saturation[4] === saturation[3], $sformatf("SAT %h with ERR_COUNT, %h without", saturation[4], saturation[3]));
        check(error_sum[4] === error_sum[3], $sformatf("ERR_SUM %0d with adaptation and ERR_COUNT, %0d without",
                                                       error_sum[4], error_sum[3]));
    endtask

    task automatic test_latency();
        int tap0 [TAPS];
        int tap1 [TAPS];
        int offsets [4] = '{-32, 0, 17, 32};
        int change_cycle;
        int first_low;
        int reversal;
        int previous;
        int value;
        int ack_edge;
        int ramp_level;
        int ramp_step;
        int ramp_sum;
        int ramp_updates;
        realtime write_edge_time;

        start_up();
        tap0 = '{default: 0};
        tap1 = '{default: 0};
        tap0[0] = 1024;
        tap1[0] = 1024;
        write_taps(tap0, tap1);
        foreach (offsets[i])
            probe_eq_latency(offsets[i]);
        $display("FIGURE eq_latency_cycles %0d", eq_latency_max);

        // Time a tap write from the core request to eq_sample
        reg_write_word(ADDR_OFFSET, 0);
        constant_sample = '{'{8, 8, 8, 8}, '{8, 8, 8, 8}};
        source_mode = SOURCE_CONSTANT;
        wait_core(30);
        check(output_sample(eq_sample, 0) == 64, "unit-gain output of a constant input");
        change_cycle = -1;
        fork
            reg_write_word(ADDR_TAP0, 512);
            begin
                while (change_cycle < 0) begin
                    @(negedge clk_core);
                    if (output_sample(eq_sample, 0) != 64)
                        change_cycle = core_cycle;
                end
            end
        join
        // request seen at the second core edge, taken at the third, written three edges later
        $display("tap write: core request raised before core edge %0d, eq_sample changed in cycle %0d",
                 request_raise_core_cycle + 1, change_cycle);
        check(change_cycle == request_raise_core_cycle + 10, "tap write did not reach eq_sample 4 cycles after its edge");
        check(output_sample(eq_sample, 0) == 48, "output after the tap write");
        write_edge_time = core_edge_time(request_raise_core_cycle + 6);
        ack_edge = 0;
        while (first_reg_edge_ns + ack_edge * 4.0 < write_edge_time)
            ack_edge++;
        check(ack_seen_time == first_reg_edge_ns + (ack_edge + 2) * 4.0 + 2.0,
              "reg_ack did not rise at the third register edge after the write");

        // Adaptation latency from the turn of a tap ramp
        //
        // The input level is chosen so that one update moves the sum by at
        // least one output step, which makes every update visible.
        ramp_level = (16 + TAPS - 1) / TAPS;
        ramp_step = ramp_level * TAPS;
        tap0 = '{default: 1280};
        tap1 = '{default: 0};
        write_taps(tap0, tap1);
        reg_write_word(ADDR_TARGET1, 0);
        reg_write_word(ADDR_TARGET2, 0);
        reg_write_word(ADDR_MU_TAP, 16);
        constant_sample = '{'{ramp_level, ramp_level, ramp_level, ramp_level}, '{0, 0, 0, 0}};
        wait_core(30);
        ramp_sum = ramp_level * TAPS * (1280 >>> 4);
        check(output_sample(eq_sample, 0) == (ramp_sum + 8) >>> 4,
              $sformatf("ramp start %0d, expected %0d", output_sample(eq_sample, 0), (ramp_sum + 8) >>> 4));
        reg_write_word(ADDR_CTRL, TAP_ADAPT);
        first_low = -1;
        reversal = -1;
        previous = (ramp_sum + 8) >>> 4;
        ramp_updates = 0;
        while (reversal < 0) begin
            @(negedge clk_core);
            value = output_sample(eq_sample, 0);
            if (first_low >= 0 && value > previous)
                reversal = core_cycle;
            // once the ramp runs, each cycle shows exactly one more update
            if (first_low < 0 && value != previous) begin
                ramp_updates++;
                if (value != (ramp_sum - ramp_updates * ramp_step + 8) >>> 4)
                    fail($sformatf("ramp step %0d from %0d to %0d, expected %0d", ramp_updates, previous, value,
                                   (ramp_sum - ramp_updates * ramp_step + 8) >>> 4));
            end else if (first_low < 0 && ramp_updates > 0) begin
                fail($sformatf("ramp stalled at %0d after %0d updates", value, ramp_updates));
            end
            if (first_low < 0 && value < 64)
                first_low = core_cycle;
            previous = value;
            if (core_cycle > change_cycle + 2000)
                fail("the tap ramp did not turn");
        end
        reg_write_word(ADDR_CTRL, 0);
        $display("error turned negative on eq_sample in cycle %0d, the ramp turned in cycle %0d", first_low, reversal);
        $display("FIGURE adapt_latency_cycles %0d", reversal - first_low - 4);
        check(reversal - first_low - 4 == 9, "adaptation latency differs from 9 cycles");

        // Set load
        store_put(12'h005, case_sets[2]);
        switch_set(12'h005);
        status_expect(1'b1, 12'h005, "set load");
        $display("FIGURE load_latency_cycles %0d", load_latency_max);
        check(load_latency_max == 3, "load latency");
    endtask

    // Expected store and live set, kept by the bench while adaptation is off
    logic [255:0] expected_store [int];
    logic [255:0] expected_live;
    logic expected_is_live = 1'b0;
    int expected_live_index = 0;

    task automatic tracked_put(input int index, input logic [255:0] set);
        store_put(index, set);
        expected_store[index] = set;
        if (expected_is_live && index == expected_live_index)
            expected_live = sanitize(set);
    endtask

    task automatic tracked_switch(input int index);
        if (expected_is_live)
            expected_store[expected_live_index] = expected_live;
        if (!(expected_is_live && index == expected_live_index))
            expected_live = sanitize(expected_store[index]);
        expected_is_live = 1'b1;
        expected_live_index = index;
        switch_set(index);
    endtask

    task automatic tracked_check(input string what);
        live_expect(expected_live, what);
        status_expect(1'b1, expected_live_index, what);
    endtask

    task automatic timed_store_command(input logic write, input int index, input int delta, input int switch_index);
        int raises_before;
        // let the previous acknowledge drain, so the front end captures at its first edge
        repeat (4) @(negedge clk_reg);
        raises_before = raise_count;
        fork
            reg_write_word(ADDR_STORE_CMD, (write ? 32'h0001_0000 : 32'd0) | 32'(index));
            begin
                wait (raise_count != raises_before);
                // the macro operation is at the sixth core edge after the raise
                while (core_cycle < request_raise_core_cycle + 6 + delta - 1)
                    @(negedge clk_core);
                hz_head = 4'(switch_index >> 6);
                hz_zone = 6'(switch_index);
                hz_switch = 1'b1;
                @(negedge clk_core);
                hz_switch = 1'b0;
            end
        join
        wait_core(8);
    endtask

    task automatic test_store();
        logic [255:0] value;
        logic [255:0] old_copy;

        start_up();
        $display("port store writes and reads");
        tracked_put(12'h000, case_sets[2]);
        tracked_put(12'h155, case_sets[3]);
        tracked_put(12'h2AA, case_sets[4]);
        tracked_put(12'h3FF, case_sets[5]);
        tracked_put(12'h0F0, case_sets[6]);
        foreach (expected_store[index])
            store_expect(index, expected_store[index], "port write and read back");
        status_expect(1'b0, 0, "no set live after reset");

        $display("first switch after reset, to index 0");
        tracked_switch(12'h000);
        tracked_check("stored set 0 loaded");
        store_expect(12'h000, case_sets[2], "the first switch wrote back");

        $display("switch with write-back of an adapted set");
        channel_lag = '{0, 2};
        reg_write_word(ADDR_OFFSET, 2);
        adapt_for(300, TAP_ADAPT | TARGET_ADAPT);
        read_live(expected_live);
        tracked_switch(12'h155);
        tracked_check("set 0x155 loaded");
        store_expect(12'h000, expected_store[12'h000], "write-back of the adapted set");

        $display("switch to the live index");
        adapt_for(300, TAP_ADAPT | TARGET_ADAPT | (1 << 2));
        read_live(expected_live);
        tracked_switch(12'h155);
        tracked_check("the switch to the live index kept adaptation");
        store_expect(12'h155, expected_live, "write-back of the live index");

        $display("back-to-back switches");
        source_mode = SOURCE_ZERO;
        @(negedge clk_core);
        while (hz_ready !== 1'b1)
            @(negedge clk_core);
        expected_store[12'h155] = expected_live;
        hz_switch = 1'b1;
        {hz_head, hz_zone} = 10'h2AA;
        @(negedge clk_core);
        {hz_head, hz_zone} = 10'h000;
        @(negedge clk_core);
        @(negedge clk_core);
        {hz_head, hz_zone} = 10'h3FF;
        @(negedge clk_core);
        hz_switch = 1'b0;
        wait_core(8);
        expected_store[12'h2AA] = sanitize(expected_store[12'h2AA]);
        expected_live = sanitize(expected_store[12'h3FF]);
        expected_live_index = 12'h3FF;
        tracked_check("second switch at edge 4");
        store_expect(12'h2AA, expected_store[12'h2AA], "set made live at edge 4 and written back");
        store_expect(12'h155, expected_store[12'h155], "set 0x155 after the back-to-back switches");

        $display("port store write to the live index");
        tracked_put(12'h3FF, case_sets[7]);
        tracked_check("live registers after a store write to the live index");
        store_expect(12'h3FF, case_sets[7], "port write to the live index");
        tracked_switch(12'h2AA);
        tracked_check("set 0x2AA loaded");
        store_expect(12'h3FF, expected_store[12'h3FF], "write-back of the port write");

        $display("switch meeting a port store write");
        for (int delta = -3; delta <= 3; delta++) begin
            value = case_sets[8 + (delta & 1)] ^ 256'(delta + 7);
            for (int w = 0; w < 8; w++)
                reg_write_word(ADDR_STORE_DATA + 8'(w), value[32 * w +: 32]);
            expected_store[expected_live_index] = expected_live;
            timed_store_command(1'b1, 12'h0F0, delta, 12'h0F0);
            // A write held back by the load executes after edge 4, on the new live index
            expected_store[12'h0F0] = value;
            expected_live = sanitize(value);
            expected_live_index = 12'h0F0;
            tracked_check($sformatf("switch %0d edges from a port store write", delta));
            store_expect(12'h0F0, value, "port store write beside a switch");
            tracked_switch(delta & 1 ? 12'h2AA : 12'h155);
        end

        $display("switch meeting a port store read of the live index");
        for (int delta = -3; delta <= 3; delta++) begin
            // move the live set away from its stored copy
            reg_write_word(ADDR_TAP0 + 3, 32'(delta * 37 + 5));
            read_live(expected_live);
            old_copy = expected_store[expected_live_index];
            expected_store[expected_live_index] = expected_live;
            timed_store_command(1'b0, expected_live_index, delta, 12'h3FF);
            for (int w = 0; w < 8; w++) begin
                logic [31:0] word;
                reg_read_word(ADDR_STORE_DATA + 8'(w), word);
                value[32 * w +: 32] = word;
            end
            if (value !== (delta < 0 ? expected_live : old_copy))
                fail($sformatf("store read %0d edges from a switch: %h", delta, value));
            expected_live = sanitize(expected_store[12'h3FF]);
            expected_live_index = 12'h3FF;
            tracked_check("switch beside a port store read");
            tracked_switch(delta & 1 ? 12'h2AA : 12'h155);
        end

        foreach (expected_store[index])
            store_expect(index, expected_store[index], "final store contents");
    endtask

    logic stop_switching = 1'b0;

    task automatic test_resets();
        logic [31:0] value;
        logic [31:0] expected_tap;
        int raises_before;
        int fall;
        int release_cycle;
        realtime release_time;

        start_up();
        store_put(12'h111, case_sets[0]);
        store_put(12'h222, case_sets[1]);
        store_put(12'h000, case_sets[2]);
        switch_set(12'h111);
        channel_lag = '{0, 3};
        reg_write_word(ADDR_OFFSET, 3);
        source_mode = SOURCE_CHANNEL;
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        wait_core(200);

        // Zero steps keep the written limits through every update
        $display("saturation status in mid-traffic");
        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
        reg_write_word(ADDR_MU_TAP, 0);
        reg_write_word(ADDR_MU_TARGET, 0);
        reg_write_word(ADDR_TAP1 + 5, 32'h0000_07FF);
        reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
        wait_core(40);
        reg_expect(ADDR_SAT, 32'(TAP_SAT | TARGET_SAT), "SAT after updates with zero steps at the limits");

        // Hold the reset long enough that the read is pending at its end, so
        // that the read is taken at the first edge after the reset.
        $display("core reset in mid-traffic with SAT set, a SAT read raised during it");
        release_time = 0;
        fork
            begin
                @(negedge clk_core);
                rst_core_n = 1'b0;
                repeat (30) @(negedge clk_core);
                rst_core_n = 1'b1;
                release_cycle = core_cycle;
                release_time = $realtime;
            end
            begin
                repeat (2) @(negedge clk_reg);
                reg_expect(ADDR_SAT, 32'd0, "SAT read raised during a core reset");
                check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
                check(request_raise_core_cycle < release_cycle, "the SAT read was not pending at the end of the reset");
            end
        join
        $display("SAT read raised before core cycle %0d, reset pin high in cycle %0d: SAT 0", request_raise_core_cycle + 1,
                 release_cycle);
        wait_core(40);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a core reset");

        // Traffic again for the resets below
        switch_set(12'h111);
        reg_write_word(ADDR_OFFSET, 3);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        wait_core(200);

        reg_read_word(ADDR_ERR_SUM, value);
        check(value != 0, "ERR_SUM did not accumulate before the core reset");

        $display("core reset in mid-traffic, with a read raised during it");
        fork
            begin
                @(negedge clk_core);
                rst_core_n = 1'b0;
                fall = core_cycle;
                repeat (12) @(negedge clk_core);
                rst_core_n = 1'b1;
                release_cycle = core_cycle;
                release_time = $realtime;
                while (core_cycle < release_cycle + 3) begin
                    if (core_cycle >= fall + 3 && (eq_sample !== '0 || eq_decision !== '0 || hz_ready !== 1'b0))
                        fail("outputs not zero during the core reset");
                    @(negedge clk_core);
                end
                check(hz_ready === 1'b1, "hz_ready did not rise at the first edge after the reset");
            end
            begin
                repeat (2) @(negedge clk_reg);
                reg_expect(ADDR_ID, id_value(), "read raised during a core reset");
                check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
            end
        join
        status_expect(1'b0, 0, "no set live after a core reset");
        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM after a core reset");

        $display("first switch after a core reset");
        switch_set(12'h222);
        status_expect(1'b1, 12'h222, "first switch after reset");
        store_expect(12'h111, case_sets[0], "the first switch after reset wrote back");
        store_expect(12'h000, case_sets[2], "set 0 after the first switch");

        $display("core reset during a set load");
        expected_store[12'h111] = case_sets[0];
        expected_store[12'h222] = case_sets[1];
        expected_store[12'h000] = case_sets[2];
        expected_is_live = 1'b1;
        expected_live_index = 12'h222;
        expected_live = sanitize(case_sets[1]);
        for (int fall = -2; fall <= 1; fall++) begin
            // move the live set away from its stored copy
            reg_write_word(ADDR_TAP1 + 2, 32'(fall * 100 + 1));
            read_live(expected_live);
            @(negedge clk_core);
            while (hz_ready !== 1'b1)
                @(negedge clk_core);
            {hz_head, hz_zone} = 10'h111;
            // the first reset edge is three edges after the pin falls, and edge 3 of the load writes back
            for (int cycle = -2; cycle <= 1; cycle++) begin
                if (cycle == fall)
                    rst_core_n = 1'b0;
                hz_switch = cycle == 0;
                @(negedge clk_core);
            end
            hz_switch = 1'b0;
            repeat (4) @(negedge clk_core);
            rst_core_n = 1'b1;
            @(negedge clk_core);
            @(negedge clk_core);
            // ignored, hz_ready is still low in the first cycle after the reset
            hz_switch = 1'b1;
            {hz_head, hz_zone} = 10'h000;
            @(negedge clk_core);
            hz_switch = 1'b0;
            wait_core(6);
            if (fall == 1)
                expected_store[12'h222] = expected_live;
            expected_is_live = 1'b0;
            status_expect(1'b0, 0, "a set is live after a reset during a load");
            store_expect(12'h111, expected_store[12'h111], "store after a reset during a load");
            store_expect(12'h222, expected_store[12'h222], "write-back across a reset during a load");
            tracked_switch(12'h222);
            tracked_check("set loaded after a reset during a load");
        end

        $display("core reset in mid-handshake");
        for (int delay = 0; delay < 16; delay++) begin
            int raises_before;
            raises_before = raise_count;
            fork
                if (delay % 2 == 0)
                    reg_expect(ADDR_ID, id_value(), "read across a core reset");
                else
                    reg_write_word(ADDR_TAP0 + 1, 32'(delay * 11));
                begin
                    wait (raise_count != raises_before);
                    repeat (delay) @(negedge clk_core);
                    rst_core_n = 1'b0;
                    repeat (4) @(negedge clk_core);
                    rst_core_n = 1'b1;
                end
            join
            reg_read_word(ADDR_TAP0 + 1, value);
        end

        $display("register reset in mid-traffic and mid-handshake");
        switch_set(12'h111);
        source_mode = SOURCE_CHANNEL;
        for (int delay = -2; delay < 10; delay++) begin
            reg_write_word(ADDR_TAP0 + 2, 32'(5));
            // let the acknowledge drain, so the front end captures at its first edge
            repeat (4) @(negedge clk_reg);
            firmware_busy = 1'b1;
            if (delay < 0) begin
                rst_reg_n = 1'b0;
                repeat (-delay) @(negedge clk_reg);
            end
            // odd delays interrupt a read, even ones a write
            reg_req = 1'b1;
            reg_write = delay % 2 == 0;
            reg_addr = ADDR_TAP0 + 2;
            reg_wdata = 32'(delay + 100);
            repeat (delay > 0 ? delay : 0) @(negedge clk_reg);
            rst_reg_n = 1'b0;
            repeat (3) @(negedge clk_reg);
            check(reg_ack === 1'b0 && reg_rdata === '0, "front end not idle in the register reset");
            reg_req = 1'b0;
            @(negedge clk_reg);
            rst_reg_n = 1'b1;
            @(negedge clk_reg);
            @(negedge clk_reg);
            firmware_busy = 1'b0;
            // access raised in the first cycle after the reset
            reg_read_word(ADDR_TAP0 + 2, value);
            if (value !== 32'(delay >= 0 && delay % 2 == 0 ? delay + 100 : 5))
                fail($sformatf("register reset %0d cycles into a write: TAP0_2 reads %0d", delay, value));
        end
        reg_write_word(ADDR_CTRL, 0);

        // Hold hz_switch high, so that a taken write waits on the loads while
        // the register side is reset and raises a read.
        $display("register reset while a write waits on back-to-back switches");
        stop_switching = 1'b0;
        reg_read_word(ADDR_TAP0 + 2, expected_tap);
        fork
            begin
                @(negedge clk_core);
                {hz_head, hz_zone} = 10'h111;
                hz_switch = 1'b1;
                wait (stop_switching);
                @(negedge clk_core);
                hz_switch = 1'b0;
            end
            begin
                wait_core(10);
                repeat (4) @(negedge clk_reg);
                firmware_busy = 1'b1;
                reg_req = 1'b1;
                reg_write = 1'b1;
                reg_addr = ADDR_TAP0 + 1;
                reg_wdata = 32'h0000_0155;
                repeat (6) @(negedge clk_reg);
                rst_reg_n = 1'b0;
                reg_req = 1'b0;
                repeat (4) @(negedge clk_reg);
                rst_reg_n = 1'b1;
                repeat (2) @(negedge clk_reg);
                firmware_busy = 1'b0;
                raises_before = raise_count;
                fork
                    reg_read_word(ADDR_TAP0 + 2, value);
                    begin
                        wait (raise_count != raises_before);
                        wait_core(40);
                        stop_switching = 1'b1;
                    end
                join
                $display("read raised after the register reset returned %h, TAP0_2 held %h", value, expected_tap);
            end
        join
        wait_core(8);
        reg_expect(ADDR_TAP0 + 1, 32'h0000_0155, "write taken before a register reset, executed after the loads");
        err_count_resets();
    endtask

    // ERR_COUNT through a core reset and through a register reset, each alone
    task automatic err_count_resets();
        logic [31:0] value;
        logic [31:0] later_value;
        int release_cycle;
        realtime release_time;

        $display("err_count: core reset in mid-traffic with ERR_COUNT alone, a CTRL read raised during it");
        switch_set(12'h111);
        source_mode = SOURCE_CHANNEL;
        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (1 << 2)));
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(100);
        reg_read_word(ADDR_ERR_SUM, value);
        check(value != 0, "ERR_SUM did not count with ERR_COUNT alone before the core reset");
        release_time = 0;
        fork
            begin
                @(negedge clk_core);
                rst_core_n = 1'b0;
                repeat (30) @(negedge clk_core);
                rst_core_n = 1'b1;
                release_cycle = core_cycle;
                release_time = $realtime;
            end
            begin
                repeat (2) @(negedge clk_reg);
                reg_expect(ADDR_CTRL, 32'd0, "CTRL read raised during a core reset with ERR_COUNT set");
                check(ack_seen_time > release_time && release_time > 0, "reg_ack rose during the core reset");
                check(request_raise_core_cycle < release_cycle, "the CTRL read was not pending at the end of the reset");
            end
        join
        $display("CTRL read raised before core cycle %0d, reset pin high in cycle %0d: CTRL 0", request_raise_core_cycle + 1,
                 release_cycle);
        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM after a core reset with ERR_COUNT set");
        wait_core(100);
        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM 100 cycles after a core reset, which clears ERR_COUNT");

        // The pin rises after register edge n, and edge n+2 is the last that
        // the synchronized reset holds, so a request raised after edge n+2 is
        // captured at the first edge out of reset.
        $display("err_count: register reset with ERR_COUNT set, a CTRL read in the first cycle after it");
        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (3 << 2)));
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(60);
        repeat (4) @(negedge clk_reg);
        firmware_busy = 1'b1;
        rst_reg_n = 1'b0;
        repeat (4) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        release_cycle = reg_cycle;
        @(negedge clk_reg);
        firmware_busy = 1'b0;
        fork
            reg_expect(ADDR_CTRL, 32'(ERR_COUNT | (3 << 2)), "CTRL read in the first cycle after a register reset");
            begin
                @(posedge reg_req);
                check(reg_cycle == release_cycle + 2, $sformatf("CTRL read raised after register edge n+%0d, not n+2",
                                                                 reg_cycle - release_cycle));
            end
        join
        reg_read_word(ADDR_ERR_SUM, value);
        wait_core(100);
        reg_read_word(ADDR_ERR_SUM, later_value);
        $display("ERR_SUM %0d, then %0d 100 cycles later, through a register reset", value, later_value);
        check(value != 0 && later_value > value, "ERR_SUM stopped counting after a register reset with ERR_COUNT set");
        reg_write_word(ADDR_CTRL, 0);
    endtask

    // Write SAT at an edge L and start a step of +8 on every sample in cycle
    // L + delta - 15
    task automatic timed_saturation_write(input int delta);
        realtime raise_time;
        int raise_cycle;
        int step_cycle;

        // let the previous acknowledge drain, so the front end captures at its first edge
        repeat (4) @(negedge clk_reg);

        // the access sets reg_req at the third negative edge from here, and
        // the front end captures it at the next positive edge and raises the
        // core request at the one after
        raise_time = $realtime + 18.0;
        raise_cycle = core_cycle_at(raise_time);
        step_cycle = raise_cycle + 6 + delta - 15;
        fork
            begin
                repeat (2) @(negedge clk_reg);
                reg_write_word(ADDR_SAT, 32'h0000_0001 << (delta + 2));
            end
            begin
                wait (core_cycle == step_cycle);
                constant_sample = '{default: '{default: 8}};
            end
        join
        check(request_raise_core_cycle == raise_cycle,
              $sformatf("SAT write raised before core edge %0d, expected %0d", request_raise_core_cycle + 1, raise_cycle + 1));
    endtask

    task automatic test_limits();
        int tap0 [TAPS];
        int tap1 [TAPS];
        logic [255:0] value;
        logic [31:0] target;
        int offsets [6] = '{-32, 32, -20, 9, 0, 25};
        logic [7:0] unmapped [10] = '{8'h07, 8'h14, 8'h17, 8'h1F, 8'h29, 8'h2F, 8'h39, 8'h40, 8'h80, 8'hFF};
        logic [255:0] limit_set;
        int limit_values [2] = '{2047, -2048};
        logic [31:0] saturation;

        start_up();
        $display("register map");
        reg_expect(ADDR_STATUS, 32'h0000_0000, "STATUS after reset");
        reg_expect(ADDR_SAT, 32'd0, "SAT after reset");
        reg_write_word(ADDR_SAT, 32'hFFFF_FFFF);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of ones");
        foreach (offsets[i]) begin
            reg_write_word(ADDR_OFFSET, 32'(offsets[i]));
            reg_expect(ADDR_OFFSET, 32'(offsets[i]), "OFFSET");
        end
        reg_write_word(ADDR_OFFSET, 32'h0000_003F);
        reg_expect(ADDR_OFFSET, 32'd32, "OFFSET clamped high");
        reg_write_word(ADDR_OFFSET, 32'h1234_5640);
        reg_expect(ADDR_OFFSET, -32'sd32, "OFFSET clamped low");
        reg_write_word(ADDR_OFFSET, 32'h0000_007F);
        reg_expect(ADDR_OFFSET, -32'sd1, "OFFSET -1");
        reg_write_word(ADDR_OFFSET, 32'h0000_0021);
        reg_expect(ADDR_OFFSET, 32'd32, "OFFSET 33");
        reg_write_word(ADDR_TARGET1, 32'hFFFF_F800);
        reg_expect(ADDR_TARGET1, 32'hFFFF_F800, "TARGET1 sign extension");
        reg_write_word(ADDR_TARGET2, 32'h1234_57FF);
        reg_expect(ADDR_TARGET2, 32'h0000_07FF, "TARGET2 from bits 11:0");
        reg_write_word(ADDR_MU_TAP, 32'hFFFF_FFFF);
        reg_expect(ADDR_MU_TAP, 32'd63, "MU_TAP");
        reg_write_word(ADDR_MU_TARGET, 32'hFFFF_FFC5);
        reg_expect(ADDR_MU_TARGET, 32'd5, "MU_TARGET");
        $display("err_count: CTRL read back with ERR_COUNT");
        reg_write_word(ADDR_CTRL, 32'hFFFF_FFF0);
        reg_expect(ADDR_CTRL, 32'(ERR_COUNT), "CTRL upper bits, ERR_COUNT the only one kept");
        reg_write_word(ADDR_CTRL, 32'hFFFF_FFEC);
        reg_expect(ADDR_CTRL, 32'h0000_000C, "CTRL of ones but ERR_COUNT and the adaptation bits");
        reg_write_word(ADDR_CTRL, 32'(ERR_COUNT | (2 << 2)));
        reg_expect(ADDR_CTRL, 32'(ERR_COUNT | (2 << 2)), "CTRL with ERR_COUNT and PHASE 2");
        reg_write_word(ADDR_CTRL, 32'hFFFF_FFE0);
        reg_expect(ADDR_CTRL, 32'd0, "CTRL after ERR_COUNT written 0");
        reg_write_word(ADDR_STORE_CMD, 32'hFFFE_FC00);
        reg_expect(ADDR_STORE_CMD, 32'd0, "STORE_CMD read of a zero index");
        reg_write_word(ADDR_TAP0 + 4, 32'hABCD_E801);
        reg_expect(ADDR_TAP0 + 4, 32'hFFFF_F801, "TAP0_4");
        foreach (unmapped[i]) begin
            reg_write_word(unmapped[i], 32'hFFFF_FFFF);
            reg_expect(unmapped[i], 32'd0, "unmapped address");
        end
        reg_expect(ADDR_TAP0 + 8'(TAPS), 32'd0, "TAP at TAPS");
        reg_expect(ADDR_TAP1 + 8'(TAPS), 32'd0, "TAP at TAPS");
        reg_expect(ADDR_ID, id_value(), "ID");

        $display("port fields changed after the capture edge");
        change_after_capture = 1'b1;
        reg_write_word(ADDR_TAP0 + 3, 32'h0000_0123);
        reg_write_word(ADDR_TAP1 + 2, 32'h0000_0ABC);
        reg_expect(ADDR_TAP0 + 3, 32'h0000_0123, "write with fields changed after capture");
        reg_expect(ADDR_TAP1 + 2, 32'hFFFF_FABC, "write with fields changed after capture");
        reg_expect(ADDR_ID, id_value(), "read with fields changed after capture");
        change_after_capture = 1'b0;

        $display("output saturation");
        reg_write_word(ADDR_OFFSET, 0);
        tap0 = '{default: 2047};
        tap1 = '{default: 2047};
        write_taps(tap0, tap1);
        constant_sample = '{'{31, 31, 31, 31}, '{31, 31, 31, 31}};
        source_mode = SOURCE_CONSTANT;
        wait_core(20);
        for (int p = 0; p < 4; p++)
            check(output_sample(eq_sample, p) == 511, "positive output saturation");
        constant_sample = '{'{-32, -32, -32, -32}, '{-32, -32, -32, -32}};
        wait_core(20);
        for (int p = 0; p < 4; p++)
            check(output_sample(eq_sample, p) == -512, "negative output saturation");
        tap0 = '{default: 0};
        tap1 = '{default: 0};
        tap0[0] = 2047;
        tap1[0] = -2048;
        write_taps(tap0, tap1);
        constant_sample = '{'{31, -32, 31, 0}, '{-32, 31, 31, 0}};
        wait_core(20);
        check(output_sample(eq_sample, 0) == 502 && output_sample(eq_sample, 1) == -502
              && output_sample(eq_sample, 2) == -2 && output_sample(eq_sample, 3) == 0, "largest unsaturated products");

        // Adaptation is off, so no update can move a written limit
        $display("port writes of limit values with adaptation off");
        reg_write_word(ADDR_TAP0 + 6, 32'hFFFF_F800);
        reg_write_word(ADDR_TAP1 + 7, 32'h0000_07FF);
        reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
        reg_write_word(ADDR_TARGET2, 32'hFFFF_F800);
        wait_core(30);
        reg_expect(ADDR_SAT, 32'd0, "SAT after port writes of limit values");

        // Small taps everywhere, then one full-range tap a reader, so that
        // every sample value meets every tap slice and phase below saturation.
        $display("full-range samples on every tap");
        source_mode = SOURCE_RANDOM;
        for (int round = 0; round < 4; round++) begin
            for (int k = 0; k < TAPS; k++) begin
                tap0[k] = round < 2 ? random_below(256) - 128 : 0;
                tap1[k] = round < 2 ? random_below(256) - 128 : 0;
            end
            if (round >= 2) begin
                tap0[random_below(TAPS)] = random_below(4096) - 2048;
                tap1[random_below(TAPS)] = random_below(4096) - 2048;
            end
            write_taps(tap0, tap1);
            wait_core(120);
        end

        // With zero input every branch metric clips to 63, every decision is 0 and
        // the error sign follows the targets alone.
        $display("coefficient saturation");
        source_mode = SOURCE_ZERO;
        reg_write_word(ADDR_TARGET1, 0);
        reg_write_word(ADDR_TARGET2, 0);
        reg_write_word(ADDR_MU_TAP, 63);
        reg_expect(ADDR_SAT, 32'd0, "SAT after the full-range taps");
        reg_write_word(ADDR_CTRL, TAP_ADAPT);
        wait_core(100);
        read_live(value);
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++)
                check(set_tap(value, r, k) == -2048, $sformatf("reader %0d tap %0d reads %0d, not -2048", r, k, set_tap(value, r, k)));
        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after taps clamped at -2048");

        // TARGET1 now holds a written limit through the tap updates
        reg_write_word(ADDR_TARGET1, -2048);
        wait_core(100);
        read_live(value);
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++)
                check(set_tap(value, r, k) == 2047, $sformatf("reader %0d tap %0d reads %0d, not 2047", r, k, set_tap(value, r, k)));
        reg_write_word(ADDR_CTRL, 0);
        reg_expect(ADDR_SAT, 32'(TAP_SAT), "SAT after tap updates beside a written target limit");

        $display("SAT cleared by writes");
        reg_write_word(ADDR_SAT, 32'h0000_0003);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 3");

        $display("target saturation");
        reg_write_word(ADDR_TARGET1, -2048);
        reg_write_word(ADDR_TARGET2, 2047);
        reg_write_word(ADDR_MU_TARGET, 1);
        reg_write_word(ADDR_CTRL, TARGET_ADAPT | (3 << 2));
        wait_core(150);
        reg_write_word(ADDR_CTRL, 0);
        reg_expect(ADDR_TARGET1, 32'hFFFF_F800, "TARGET1 held at the negative limit");
        reg_read_word(ADDR_TARGET2, target);
        check($signed(target) < 2047 && $signed(target) > 1800, "TARGET2 did not adapt");
        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at -2048, the taps held at +2047");
        reg_write_word(ADDR_SAT, 32'd0);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a write of 0");

        tap0 = '{default: 2047};
        tap1 = '{default: 0};
        write_taps(tap0, tap1);
        constant_sample = '{'{-32, -32, -32, -32}, '{0, 0, 0, 0}};
        source_mode = SOURCE_CONSTANT;
        reg_write_word(ADDR_TARGET1, 2047);
        reg_write_word(ADDR_TARGET2, -2048);
        reg_write_word(ADDR_CTRL, TARGET_ADAPT);
        wait_core(150);
        reg_write_word(ADDR_CTRL, 0);
        reg_expect(ADDR_TARGET1, 32'h0000_07FF, "TARGET1 held at the positive limit");
        reg_read_word(ADDR_TARGET2, target);
        check($signed(target) > -2048 && $signed(target) < -1800, "TARGET2 did not adapt");
        reg_expect(ADDR_SAT, 32'(TARGET_SAT), "SAT after g1 clamped at +2047, reader 0's taps written to +2047");

        // With zero input every update lowers the taps. A step to +8 on every
        // sample from cycle I on makes the error of the block of cycle I
        // negative, so the update at I+15 raises them. The last update that
        // leaves them at -2048 is at I+14 and sets TAP_SAT at I+15, which the
        // loop sweeps across the edge of the SAT write.
        $display("SAT write and a set at one edge");
        reg_write_word(ADDR_TARGET1, 0);
        reg_write_word(ADDR_TARGET2, 0);
        reg_write_word(ADDR_MU_TAP, 63);
        constant_sample = '{default: '{default: 0}};
        reg_write_word(ADDR_CTRL, TAP_ADAPT);
        wait_core(150);
        for (int delta = -2; delta <= 2; delta++) begin
            timed_saturation_write(delta);
            wait_core(10);
            reg_read_word(ADDR_SAT, saturation);
            $display("last set %0d edges after the SAT write's edge: SAT %0d", delta, saturation);
            check(saturation === (delta >= 0 ? 32'(TAP_SAT) : 32'd0),
                  $sformatf("SAT reads %0d after a write %0d edges before the last set", saturation, delta));
            constant_sample = '{default: '{default: 0}};
            wait_core(100);
        end
        reg_write_word(ADDR_CTRL, 0);

        // Zero steps hold each written limit through every update after the
        // hold-off, with every other coefficient at 0
        $display("each coefficient alone at each limit, steps zero");
        tap0 = '{default: 0};
        tap1 = '{default: 0};
        write_taps(tap0, tap1);
        reg_write_word(ADDR_TARGET1, 0);
        reg_write_word(ADDR_TARGET2, 0);
        reg_write_word(ADDR_MU_TAP, 0);
        reg_write_word(ADDR_MU_TARGET, 0);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        reg_write_word(ADDR_SAT, 0);
        for (int r = 0; r < 2; r++) begin
            $display("reader %0d taps", r);
            for (int k = 0; k < TAPS; k++)
                foreach (limit_values[i]) begin
                    reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 32'(limit_values[i]));
                    reg_expect(ADDR_SAT, 32'(TAP_SAT), $sformatf("SAT with reader %0d tap %0d held at %0d", r, k, limit_values[i]));
                    reg_write_word((r == 0 ? ADDR_TAP0 : ADDR_TAP1) + 8'(k), 0);
                    reg_write_word(ADDR_SAT, 0);
                end
        end
        $display("targets");
        for (int j = 0; j < 2; j++)
            foreach (limit_values[i]) begin
                reg_write_word(ADDR_TARGET1 + 8'(j), 32'(limit_values[i]));
                reg_expect(ADDR_SAT, 32'(TARGET_SAT), $sformatf("SAT with g%0d held at %0d", j + 1, limit_values[i]));
                reg_write_word(ADDR_TARGET1 + 8'(j), 0);
                reg_write_word(ADDR_SAT, 0);
            end
        reg_write_word(ADDR_CTRL, 0);

        $display("offset and phase changes in mid-run");
        store_put(12'h0C3, case_sets[0]);
        switch_set(12'h0C3);
        channel_lag = '{32, 0};
        source_mode = SOURCE_CHANNEL;
        reg_write_word(ADDR_OFFSET, -32);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        wait_core(200);
        channel_lag = '{0, 32};
        reg_write_word(ADDR_OFFSET, 32);
        wait_core(200);
        for (int phase = 1; phase < 4; phase++) begin
            reg_write_word(ADDR_CTRL, 32'(TAP_ADAPT | TARGET_ADAPT | (phase << 2)));
            wait_core(60);
            reg_write_word(ADDR_MU_TAP, 32'(phase * 5));
            reg_write_word(ADDR_MU_TARGET, 32'(phase * 3));
            wait_core(60);
        end
        reg_write_word(ADDR_CTRL, 0);

        // With zero input every decision is 0 and the error is 64 + g1a + g2a.
        // Targets of +1000 keep it positive for about a thousand updates, so
        // every update lowers the taps and the targets by one step, and a
        // loaded or written +2047 leaves the limit with its first update after
        // the hold-off. An update also runs at the edge of a port write, on
        // every other coefficient.
        $display("set load of limit values with adaptation on");
        limit_set = '0;
        limit_set[12 * 2 +: 12] = 12'h7FF;
        limit_set[119:108] = 12'd1000;
        limit_set[247:236] = 12'h7FF;
        limit_set[125:120] = 6'd1;
        limit_set[253:248] = 6'd1;
        store_put(12'h0C4, limit_set);
        constant_sample = '{default: '{default: 0}};
        source_mode = SOURCE_CONSTANT;
        tap0 = '{default: 0};
        tap1 = '{default: 0};
        write_taps(tap0, tap1);
        reg_write_word(ADDR_TARGET1, 1000);
        reg_write_word(ADDR_TARGET2, 1000);
        reg_write_word(ADDR_MU_TAP, 1);
        reg_write_word(ADDR_MU_TARGET, 1);
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        reg_write_word(ADDR_SAT, 0);
        wait_core(40);
        reg_expect(ADDR_SAT, 32'd0, "SAT with every coefficient inside its range");
        switch_set(12'h0C4);
        wait_core(40);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a set load of limit values");

        $display("port writes of limit values with adaptation on");
        reg_write_word(ADDR_TAP0 + 4, 32'h0000_07FF);
        wait_core(30);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TAP0_4 with adaptation on");
        reg_write_word(ADDR_SAT, 0);
        reg_write_word(ADDR_TARGET1, 32'h0000_07FF);
        wait_core(30);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a port write of +2047 into TARGET1 with adaptation on");

        $display("store write of limit values to the live index with adaptation on");
        reg_write_word(ADDR_SAT, 0);
        store_put(12'h0C4, limit_set);
        wait_core(30);
        reg_expect(ADDR_SAT, 32'd0, "SAT after a store write of limit values to the live index");
        reg_write_word(ADDR_CTRL, 0);
    endtask

    // Random register traffic while adaptation walks coefficients to a limit
    //
    // Zero samples count as positive, so every tap takes the same step, and
    // the output stays 0. The targets written below hold the error's sign
    // long enough for adaptation alone to take a coefficient to its limit.
    // No switch or reset runs meanwhile.
    task automatic saturation_walk(input logic target_walk);
        int ctrl;
        int lower;
        int start;
        int level;
        int reader;
        int tap;
        int step;
        int reads_before;
        int set_before;
        logic [31:0] value;

        source_mode = SOURCE_ZERO;
        reg_write_word(ADDR_CTRL, 0);
        reads_before = saturation_reads;
        set_before = target_walk ? target_saturation_reads : tap_saturation_reads;

        if (target_walk) begin
            // Start one target near -2048 and the other near its negative.
            // The error starts positive, so both fall, and the lower one
            // reaches -2048 before the error turns.
            lower = random_below(2);
            start = -2047 + random_below(64);
            level = -start - random_below(100);
            step = 16 + random_below(48);
            reg_write_word(ADDR_TARGET1 + 8'(lower), 32'(start));
            reg_write_word(ADDR_TARGET1 + 8'(1 - lower), 32'(level));
            reg_write_word(ADDR_MU_TARGET, 32'(step));
            ctrl = TARGET_ADAPT | (random_below(2) ? TAP_ADAPT : 0);
            $display("g%0d walks from %0d to -2048 under random traffic, g%0d at %0d, step %0d, CTRL %0d", lower + 1,
                     start, 2 - lower, level, step, ctrl);
        end else begin
            // Equal targets of 300 or more in size make every decision 0, so
            // the error takes their sign. Positive targets then lower the
            // taps and negative ones raise them.
            level = 300 + random_below(1500);
            if (random_below(2))
                level = -level;
            reader = random_below(2);
            tap = random_below(TAPS);
            start = level < 0 ? 2047 - random_below(64) : -2048 + random_below(64);
            step = 16 + random_below(48);
            reg_write_word(ADDR_TARGET1, 32'(level));
            reg_write_word(ADDR_TARGET2, 32'(level));
            reg_write_word((reader ? ADDR_TAP1 : ADDR_TAP0) + 8'(tap), 32'(start));
            reg_write_word(ADDR_MU_TAP, 32'(step));
            ctrl = TAP_ADAPT;
            $display("taps walk to %0d under random traffic, reader %0d tap %0d from %0d, targets %0d, step %0d",
                     level < 0 ? 2047 : -2048, reader, tap, start, level, step);
        end

        reg_write_word(ADDR_SAT, xorshift(random_state));
        reg_write_word(ADDR_CTRL, 32'(ctrl | (random_below(4) << 2)));
        for (int operations = 0; operations < 30; operations++) begin
            case (random_below(11))
                0, 1, 2: reg_read_word(ADDR_SAT, value);
                3: reg_write_word(ADDR_SAT, xorshift(random_state));
                4, 5: reg_read_word(8'(random_below(64)), value);
                6: reg_write_word(ADDR_CTRL, 32'(ctrl | (random_below(4) << 2)));
                7: reg_write_word(ADDR_OFFSET, 32'(random_below(81) - 40));
                8: reg_write_word(ADDR_STORE_DATA + 8'(random_below(8)), xorshift(random_state));
                9: reg_write_word((random_below(2) ? ADDR_TAP0 : ADDR_TAP1) + 8'(random_below(TAPS)),
                                  32'(random_below(1600) - 800));
                default: wait_core(random_below(60));
            endcase
        end
        $display("SAT read %0d times in the walk, %0s set in %0d", saturation_reads - reads_before,
                 target_walk ? "TARGET_SAT" : "TAP_SAT",
                 (target_walk ? target_saturation_reads : tap_saturation_reads) - set_before);

        reg_write_word(ADDR_CTRL, 0);
        reg_write_word(ADDR_SAT, 0);
        reg_expect(ADDR_SAT, 32'd0, "SAT cleared with adaptation off");
    endtask

    task automatic test_random();
        int indices [4] = '{12'h000, 12'h1A5, 12'h2C3, 12'h3FF};
        int operations;
        logic [31:0] value;
        logic [7:0] address;

        start_up();
        for (int i = 0; i < 4; i++)
            store_put(indices[i], case_sets[6 + i]);
        source_mode = SOURCE_CHANNEL;
        channel_lag = '{0, 4};
        reg_write_word(ADDR_OFFSET, 4);
        operations = 0;
        fork
            begin
                // switches, some held high for a few cycles
                while (operations < 90) begin
                    wait_core(20 + random_below(120));
                    @(negedge clk_core);
                    {hz_head, hz_zone} = 10'(indices[random_below(4)]);
                    hz_switch = 1'b1;
                    repeat (1 + (random_below(4) == 0 ? random_below(8) : 0)) @(negedge clk_core);
                    hz_switch = 1'b0;
                    if (random_below(16) == 0)
                        core_reset(4 + random_below(4));
                end
            end
            begin
                while (operations < 90) begin
                    address = 8'(random_below(64));
                    case (random_below(14))
                        0: reg_write_word(ADDR_CTRL, 32'(random_below(4) == 0 ? 0 : random_below(16)) | 32'h3);
                        1: reg_write_word(ADDR_OFFSET, 32'(random_below(81) - 40));
                        2: reg_write_word(ADDR_MU_TAP + 8'(random_below(2)), 32'(random_below(64)));
                        3: reg_write_word(ADDR_TARGET1 + 8'(random_below(2)), xorshift(random_state));
                        4: reg_write_word((random_below(2) ? ADDR_TAP0 : ADDR_TAP1) + 8'(random_below(TAPS)),
                                          32'(random_below(1600) - 800));
                        5: reg_write_word(ADDR_ERR_SUM, 0);
                        6: reg_write_word(ADDR_STORE_DATA + 8'(random_below(8)), xorshift(random_state));
                        7: reg_write_word(ADDR_STORE_CMD, 32'(indices[random_below(4)]) | (random_below(2) ? 32'h0001_0000 : 0));
                        8: reg_write_word(ADDR_SAT, xorshift(random_state));
                        9: reg_read_word(ADDR_SAT, value);
                        default: reg_read_word(address, value);
                    endcase
                    operations++;
                    if (random_below(4) == 0)
                        wait_core(random_below(60));
                end
            end
        join
        for (int i = 0; i < 4; i++) begin
            logic [255:0] set;
            store_get(indices[i], set);
        end

        saturation_walk(1'b0);
        saturation_walk(1'b1);
        $display("SAT read %0d times in the run, TAP_SAT set in %0d, TARGET_SAT set in %0d", saturation_reads,
                 tap_saturation_reads, target_saturation_reads);
        check(tap_saturation_reads > 0, "no SAT read returned TAP_SAT");
        check(target_saturation_reads > 0, "no SAT read returned TARGET_SAT");
    endtask

    // Output predicted by the bench

    // eq_sample of a cycle from the driven samples and a set that has been
    // live since four cycles before it, with OFFSET at 0 and no reset in the window
    function automatic int predicted_output(input logic [255:0] set, input int cycle, input int phase);
        int sample;
        int sum;
        int position;
        sample = 4 * (cycle - 6) + phase;
        sum = 0;
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++) begin
                position = sample - k;
                sum += (set_tap(set, r, k) >>> 4) * driven_sample[(position / 4) % HISTORY_CYCLES][r][position % 4];
            end
        sum = (sum + 8) >>> 4;
        return sum > 511 ? 511 : sum < -512 ? -512 : sum;
    endfunction

    function automatic logic [255:0] with_steps(input logic [255:0] set, input int mu_tap, input int mu_target);
        logic [255:0] stepped;
        stepped = set;
        stepped[125:120] = 6'(mu_tap);
        stepped[253:248] = 6'(mu_target);
        return stepped;
    endfunction

    // Check a live set against a reference that has adapted for at most a number of updates
    task automatic near_check(input logic [255:0] value, input logic [255:0] reference, input int updates,
                              input string what);
        int tap_limit;
        int target_limit;
        int difference;
        if (value[125:120] !== reference[125:120] || value[253:248] !== reference[253:248])
            fail($sformatf("%s: steps %0d and %0d, expected %0d and %0d", what, value[125:120], value[253:248],
                           reference[125:120], reference[253:248]));
        tap_limit = updates * int'(reference[125:120]);
        target_limit = updates * int'(reference[253:248]);
        for (int r = 0; r < 2; r++)
            for (int k = 0; k < TAPS; k++) begin
                difference = set_tap(value, r, k) - set_tap(reference, r, k);
                if (difference > tap_limit || difference < -tap_limit)
                    fail($sformatf("%s: reader %0d tap %0d is %0d, %0d steps of %0d allowed from %0d", what, r, k,
                                   set_tap(value, r, k), updates, reference[125:120], set_tap(reference, r, k)));
            end
        for (int j = 1; j <= 2; j++) begin
            difference = int'($signed(value[128 * (j - 1) + 108 +: 12])) - int'($signed(reference[128 * (j - 1) + 108 +: 12]));
            if (difference > target_limit || difference < -target_limit)
                fail($sformatf("%s: g%0d moved %0d, more than %0d updates allow", what, j, difference, updates));
        end
    endtask

    int ack_rises = 0;

    always @(posedge reg_ack)
        ack_rises++;

    task automatic test_store_live();
        localparam int INDEX_A = 12'h1C7;
        localparam int INDEX_B = 12'h2E1;
        logic [255:0] written;
        logic [255:0] value;
        int write_raise;
        int updates;
        int target;

        start_up();
        store_put(INDEX_A, case_sets[0]);
        store_put(INDEX_B, case_sets[1]);
        switch_set(INDEX_A);
        source_mode = SOURCE_CHANNEL;
        wait_core(40);

        // Reserved bits are set in this set, so the write-back must clear them
        $display("store write to the live index, adaptation off");
        written = case_sets[2];
        store_put(INDEX_A, written);
        live_expect(sanitize(written), "live set after a store write to its index");
        status_expect(1'b1, INDEX_A, "store write to the live index");
        store_expect(INDEX_A, written, "store write to the live index");
        switch_set(INDEX_B);
        live_expect(sanitize(case_sets[1]), "set B loaded");
        store_expect(INDEX_A, sanitize(written), "write-back of the written set");
        switch_set(INDEX_A);
        live_expect(sanitize(written), "written set loaded again");

        $display("same-index switch after a store write to the live index, adaptation off");
        written = sanitize(case_sets[3]);
        store_put(INDEX_A, written);
        wait_core(40);
        switch_set(INDEX_A);
        live_expect(written, "same-index switch after the write");
        store_expect(INDEX_A, written, "write-back of a same-index switch");

        // Count the updates from the hold-off's end at L+18 of the store
        // write to the edge L of the CTRL write, both six edges after their raise
        $display("store write to the live index, adaptation on");
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT);
        wait_core(100);
        written = with_steps(sanitize(case_sets[4]), 2, 1);
        store_put(INDEX_A, written);
        write_raise = request_raise_core_cycle;
        wait_core(60);
        reg_write_word(ADDR_CTRL, 0);
        updates = request_raise_core_cycle - write_raise - 17;
        read_live(value);
        $display("live set checked against the written set over %0d updates", updates);
        near_check(value, written, updates, "adaptation from the written set");
        check(value !== written, "adaptation did not go on from the written set");
        switch_set(INDEX_B);
        store_expect(INDEX_A, value, "write-back of the written set with its adaptation");
        switch_set(INDEX_A);
        live_expect(value, "adapted written set loaded again");

        $display("same-index switch after a store write to the live index, adaptation on");
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT | (1 << 2));
        written = with_steps(sanitize(case_sets[5]), 3, 2);
        store_put(INDEX_A, written);
        write_raise = request_raise_core_cycle;
        wait_core(50);
        switch_set(INDEX_A);
        reg_write_word(ADDR_CTRL, 1 << 2);
        updates = request_raise_core_cycle - write_raise - 17;
        read_live(value);
        near_check(value, written, updates, "same-index switch after the write");
        store_get(INDEX_A, value);
        near_check(value, written, updates, "write-back of a same-index switch after the write");

        // The switch is accepted from one edge before to one edge after the
        // write's edge L. A switch accepted at L or later copies the written
        // set at its edge 2, and a write held back by a load executes at
        // edge 5 on the new live index.
        $display("switch near the edge of a store write to the live index, adaptation on");
        reg_write_word(ADDR_CTRL, TAP_ADAPT | TARGET_ADAPT | (2 << 2));
        for (int delta = -1; delta <= 1; delta++)
            for (int same = 0; same < 2; same++) begin
                target = same ? INDEX_A : INDEX_B;
                switch_set(INDEX_A);
                written = with_steps(sanitize(case_sets[2 + (2 * delta + same + 2) % 8] ^ 256'(delta * 2 + same + 77)),
                                     1 + same, 1);
                for (int w = 0; w < 8; w++)
                    reg_write_word(ADDR_STORE_DATA + 8'(w), written[32 * w +: 32]);
                timed_store_command(1'b1, INDEX_A, delta, target);
                $display("switch to 0x%03h %0d edges from the store write", target, delta);
                status_expect(1'b1, target, "switch near a store write to the live index");
                if (same) begin
                    reg_expect(ADDR_MU_TAP, 32'(written[125:120]), "tap step of the written set");
                    reg_expect(ADDR_MU_TARGET, 32'(written[253:248]), "target step of the written set");
                end
                store_expect(INDEX_A, written, $sformatf("store after a switch %0d edges from the write", delta));
            end
        reg_write_word(ADDR_CTRL, 0);
    endtask

    task automatic test_restart();
        localparam int INDEX_A = 12'h0C5;
        localparam int INDEX_B = 12'h35A;
        logic [255:0] frozen;
        int pauses [4] = '{100, 143, 260, 117};
        int ctrl;
        int raises_before;
        int write_edge;
        int changed;

        start_up();

        // A tap step of 16 moves every applied tap by one, so that an update shows on eq_sample
        store_put(INDEX_A, with_steps(sanitize(case_sets[0]), 16, 4));
        store_put(INDEX_B, with_steps(sanitize(case_sets[1]), 16, 4));
        switch_set(INDEX_A);
        channel_lag = '{0, 0};
        source_mode = SOURCE_CHANNEL;

        for (int round = 0; round < 4; round++) begin
            ctrl = (round == 2 ? TAP_ADAPT : TAP_ADAPT | TARGET_ADAPT) | (round << 2);
            $display("round %0d: adapt, pause %0d cycles, turn adaptation on again with CTRL %0d", round,
                     pauses[round], ctrl);
            reg_write_word(ADDR_CTRL, 32'(ctrl));
            wait_core(300);
            reg_write_word(ADDR_CTRL, 32'(ctrl & 12));
            if (round != 3)
                switch_set(round % 2 == 0 ? INDEX_B : INDEX_A);
            wait_core(pauses[round]);
            read_live(frozen);

            // Let the previous acknowledge drain, so that the front end
            // captures at its first edge and L is six edges after the raise.
            // Outputs up to L+21 carry the taps of L+17 and earlier.
            repeat (4) @(negedge clk_reg);
            raises_before = raise_count;
            fork
                reg_write_word(ADDR_CTRL, 32'(ctrl));
                begin
                    wait (raise_count != raises_before);
                    write_edge = request_raise_core_cycle + 6;
                    @(negedge clk_core);
                    while (core_cycle <= write_edge + 21) begin
                        for (int p = 0; p < 4; p++)
                            if (output_sample(eq_sample, p) != predicted_output(frozen, core_cycle, p))
                                fail($sformatf("eq_sample phase %0d in cycle L+%0d is %0d, the paused taps give %0d",
                                               p, core_cycle - write_edge, output_sample(eq_sample, p),
                                               predicted_output(frozen, core_cycle, p)));
                        @(negedge clk_core);
                    end
                    changed = 0;
                    for (int p = 0; p < 4; p++)
                        if (output_sample(eq_sample, p) != predicted_output(frozen, core_cycle, p))
                            changed++;
                    $display("taps held through L+17, first update at L+18 moved %0d phases in cycle L+22", changed);
                    check(changed > 0, "no update at L+18 after adaptation was turned on");
                end
            join
            wait_core(200);
        end
        reg_write_word(ADDR_CTRL, 0);
    endtask

    task automatic test_store_reset();
        localparam int INDEX = 12'h26B;
        logic [255:0] stored_set;
        logic [255:0] data;
        logic [255:0] expected;
        logic [255:0] value;
        logic [31:0] command;
        logic executed;
        int raises_before;
        int rises_before;

        start_up();

        // The first reset edge is three edges after the pin falls, and the
        // access executes at L, six edges after its raise
        for (int write = 1; write >= 0; write--)
            for (int delta = -3; delta <= 3; delta++) begin
                stored_set = case_sets[6 + (delta & 3)] ^ 256'(delta + 11);
                data = case_sets[2 + (delta & 3)] ^ 256'(delta + 23);
                store_put(INDEX, stored_set);
                for (int w = 0; w < 8; w++)
                    reg_write_word(ADDR_STORE_DATA + 8'(w), data[32 * w +: 32]);
                command = (write ? 32'h0001_0000 : 32'd0) | 32'(INDEX);
                repeat (4) @(negedge clk_reg);
                raises_before = raise_count;
                rises_before = ack_rises;
                fork
                    reg_write_word(ADDR_STORE_CMD, command);
                    begin
                        wait (raise_count != raises_before);
                        while (core_cycle < request_raise_core_cycle + 3 + delta)
                            @(negedge clk_core);
                        rst_core_n = 1'b0;
                        repeat (4) @(negedge clk_core);
                        rst_core_n = 1'b1;
                    end
                join
                check(ack_rises - rises_before == 1, $sformatf("reg_ack rose %0d times", ack_rises - rises_before));
                wait_core(8);

                // Executed at L before a reset from L+1 on, else executed once after it
                executed = delta >= 1;
                $display("store %s, first reset edge at L%s%0d: %s", write ? "write" : "read", delta < 0 ? "" : "+",
                         delta, executed ? "executed before the reset" : "executed after the reset");
                reg_expect(ADDR_STORE_CMD, executed ? 32'd0 : command, "STORE_CMD after the reset");
                if (write) begin
                    expected = executed ? data : '0;
                    store_expect(INDEX, expected, "store write across a core reset");
                end else begin
                    expected = executed ? '0 : stored_set;
                    for (int w = 0; w < 8; w++) begin
                        logic [31:0] word;
                        reg_read_word(ADDR_STORE_DATA + 8'(w), word);
                        value[32 * w +: 32] = word;
                    end
                    if (value !== expected)
                        fail($sformatf("store read across a core reset: STORE_DATA %h, expected %h", value, expected));
                end
            end
    endtask

    task automatic test_reset_switch();
        localparam int INDEX = 12'h19E;
        logic [255:0] set;
        int rise_cycle;

        start_up();
        set = sanitize(case_sets[0]);
        store_put(INDEX, set);
        constant_sample = '{'{9, -5, 14, 3}, '{-7, 11, 2, 6}};
        source_mode = SOURCE_CONSTANT;

        // Raise the pin at a negative edge, so that the next edge k+1 is the first to sample it
        for (int pulse = 3; pulse >= 2; pulse--) begin
            $display("core reset with a switch pulse in cycle k+%0d", pulse);
            core_reset(6);
            rise_cycle = core_cycle;
            {hz_head, hz_zone} = 10'(INDEX);
            for (int cycle = 1; cycle <= 12; cycle++) begin
                @(negedge clk_core);
                check(core_cycle == rise_cycle + cycle, "bench lost the cycle count");
                hz_switch = cycle == pulse;
                if (cycle <= 2)
                    check(hz_ready === 1'b0, $sformatf("hz_ready high in cycle k+%0d", cycle));
                else if (cycle == 3)
                    check(hz_ready === 1'b1, "hz_ready did not rise at edge k+3");
                else if (pulse == 3)
                    check(hz_ready === (cycle >= 6), $sformatf("hz_ready %b in cycle k+%0d of a switch accepted at k+4",
                                                               hz_ready, cycle));
                else
                    check(hz_ready === 1'b1, $sformatf("hz_ready fell in cycle k+%0d after an ignored switch", cycle));

                // The set live at k+7 reaches eq_sample in cycle k+11
                for (int p = 0; p < 4; p++)
                    if (pulse == 3 && cycle >= 11)
                        check(output_sample(eq_sample, p) == predicted_output(set, core_cycle, p),
                              $sformatf("eq_sample phase %0d in cycle k+%0d is %0d, the loaded set gives %0d", p,
                                        cycle, output_sample(eq_sample, p), predicted_output(set, core_cycle, p)));
                    else
                        check(output_sample(eq_sample, p) == 0,
                              $sformatf("eq_sample phase %0d in cycle k+%0d is %0d with no set live", p, cycle,
                                        output_sample(eq_sample, p)));
                if (pulse == 3 && cycle == 11) begin
                    $display("loaded set on eq_sample in cycle k+11: %0d %0d %0d %0d", output_sample(eq_sample, 0),
                             output_sample(eq_sample, 1), output_sample(eq_sample, 2), output_sample(eq_sample, 3));
                    check(eq_sample !== '0, "the loaded set gives no output");
                end
            end
            hz_switch = 1'b0;
            if (pulse == 3)
                status_expect(1'b1, INDEX, "switch in cycle k+3");
            else
                status_expect(1'b0, 0, "switch in cycle k+2");
        end
    endtask

    // ERR_SUM saturation, a long run outside the bench's list

    // The sum counts with CTRL at count_ctrl: adaptation on, or ERR_COUNT alone with the largest
    // steps, which then must leave the full-scale set and SAT as they were.
    task automatic test_err_sum_saturation(input int count_ctrl);
        localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;
        localparam int POLL_CYCLES = 50000;
        int block_error;
        longint blocks_needed;
        int clear_cycle;
        int blocks;
        logic [31:0] value;
        logic [31:0] previous_value;
        logic [255:0] full_scale;
        logic [255:0] final_set;

        start_up();

        // Full-scale taps and samples drive every output to +511. Every branch
        // metric then clips, ties decide 0, and with both targets at +511 each
        // phase's error is 511 + 64 + 511 + 511.
        $display("largest error: taps, targets and samples at full scale, steps zero");
        for (int k = 0; k < TAPS; k++) begin
            reg_write_word(ADDR_TAP0 + 8'(k), 32'h7FF);
            reg_write_word(ADDR_TAP1 + 8'(k), 32'h7FF);
        end
        reg_write_word(ADDR_TARGET1, 32'h7FF);
        reg_write_word(ADDR_TARGET2, 32'h7FF);
        constant_sample = '{'{31, 31, 31, 31}, '{31, 31, 31, 31}};
        source_mode = SOURCE_CONSTANT;
        wait_core(40);
        check(eq_sample === {4{10'h1FF}}, $sformatf("eq_sample %h, expected +511 in every phase", eq_sample));
        check(eq_decision === 4'b0000, $sformatf("eq_decision %b, expected 0000", eq_decision));
        block_error = 4 * (511 + 64 + 511 + 511);
        blocks_needed = (64'(SATURATED) + block_error - 1) / block_error;
        $display("block error %0d, saturation after %0d blocks", block_error, blocks_needed);

        // Accumulate from zero, one block a cycle
        if (count_ctrl == ERR_COUNT) begin
            $display("err_count: ERR_COUNT alone, steps 63");
            reg_write_word(ADDR_MU_TAP, 63);
            reg_write_word(ADDR_MU_TARGET, 63);
            read_live(full_scale);
        end
        reg_write_word(ADDR_CTRL, 32'(count_ctrl));
        reg_write_word(ADDR_ERR_SUM, 0);
        clear_cycle = core_cycle;
        value = '0;
        while (value !== SATURATED) begin
            previous_value = value;
            wait_core(POLL_CYCLES);
            reg_read_word(ADDR_ERR_SUM, value);
            blocks = core_cycle - clear_cycle;
            $display("core cycle %0d: ERR_SUM 0x%08h, %0d cycles after the clear", core_cycle, value, blocks);
            if (value !== SATURATED) begin
                check(value > previous_value && value % block_error == 0,
                      $sformatf("ERR_SUM 0x%08h after 0x%08h is not a larger whole number of blocks", value, previous_value));
                check(value / block_error + 64 > blocks && value / block_error < blocks + 64,
                      $sformatf("ERR_SUM holds %0d blocks, %0d cycles after the clear", value / block_error, blocks));
            end else begin
                check(blocks >= blocks_needed, $sformatf("ERR_SUM saturated %0d cycles after the clear", blocks));
            end
            if (blocks > blocks_needed + 2 * POLL_CYCLES)
                fail($sformatf("ERR_SUM 0x%08h has not saturated %0d cycles after the clear", value, blocks));
        end

        $display("saturated, holding");
        wait_core(1000);
        reg_expect(ADDR_ERR_SUM, SATURATED, "ERR_SUM 1000 cycles after saturation");

        $display("clear after saturation, adaptation on and off");
        reg_write_word(ADDR_ERR_SUM, 32'h1234_5678);
        reg_read_word(ADDR_ERR_SUM, value);
        check(value !== SATURATED && value % block_error == 0 && value / block_error < 64,
              $sformatf("ERR_SUM 0x%08h after a clear with adaptation on", value));
        reg_write_word(ADDR_CTRL, 0);
        reg_write_word(ADDR_ERR_SUM, 0);
        wait_core(100);
        reg_expect(ADDR_ERR_SUM, 32'd0, "ERR_SUM after a clear with adaptation off");

        if (count_ctrl == ERR_COUNT) begin
            read_live(final_set);
            if (final_set !== full_scale)
                fail($sformatf("ERR_COUNT alone changed the live set to %h from %h", final_set, full_scale));
            reg_expect(ADDR_SAT, 32'd0, "SAT after a saturating run with ERR_COUNT alone");
            $display("taps, targets and SAT unchanged");
        end
    endtask

    // Run

    initial begin
        int limit_us;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("revision=%d", revision));
        random_state = xorshift(32'h9E37_79B9 ^ 32'(seed));
        channel_state = xorshift(32'h0BAD_CAFE ^ (32'(seed) << 8));
        for (int i = 0; i < 48; i++)
            channel_bits[i] = 1;
        $readmemh("tests/cases/eq_sets.hex", case_sets);
        $display("test %s seed %0d", test_name, seed);

        case (test_name)
            "workload": test_workload();
            "converge": test_converge();
            "latency": test_latency();
            "store": test_store();
            "resets": test_resets();
            "limits": test_limits();
            "random": test_random();
            "store_live": test_store_live();
            "restart": test_restart();
            "store_reset": test_store_reset();
            "reset_switch": test_reset_switch();
            "err_sum_saturation": test_err_sum_saturation(TAP_ADAPT | TARGET_ADAPT);
            "err_count_saturation": test_err_sum_saturation(ERR_COUNT);
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_core(40);
        $display("%0d core cycles, %0d register accesses", core_cycle, access_count);
        $display("BENCH PASS");
        $finish;
    end

    // Watchdog

    initial begin
        int limit_us;
        limit_us = 60;
        void'($value$plusargs("watchdog_us=%d", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
    end

endmodule
