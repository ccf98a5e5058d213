// Control and status registers

module eq_csr #(
    parameter int TAPS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_mode,

    // Register port
    input  logic                 request,
    input  logic                 held_write,
    input  logic [7:0]           held_address,
    input  logic [31:0]          held_data,
    output logic                 acknowledge,
    output logic [31:0]          read_data,

    // Control
    output logic                 tap_adapt,
    output logic                 target_adapt,
    output logic [1:0]           phase,
    output logic                 err_count,
    output logic [5:0]           delay0,
    output logic [5:0]           delay1,

    // Live register writes
    output logic                 write_tap,
    output logic                 write_reader,
    output logic [3:0]           write_index,
    output logic [11:0]          write_data,
    output logic                 write_g1,
    output logic                 write_g2,
    output logic                 write_mu_tap,
    output logic                 write_mu_target,
    output logic                 clear_err_sum,
    output logic                 event_write,
    output logic                 hold,

    // Live values
    input  logic [TAPS*12-1:0]   taps0,
    input  logic [TAPS*12-1:0]   taps1,
    input  logic [11:0]          g1,
    input  logic [11:0]          g2,
    input  logic [5:0]           mu_tap,
    input  logic [5:0]           mu_target,
    input  logic [31:0]          err_sum,
    input  logic                 holdoff,

    // Coefficient updates
    input  logic                 take,
    input  logic                 tap_update,
    input  logic                 target_update,

    // Store
    input  logic                 live,
    input  logic [9:0]           live_index,
    input  logic                 loading,
    output logic                 port_go,
    output logic                 port_write,
    output logic [9:0]           port_index,
    output logic [255:0]         port_data,
    input  logic [255:0]         read_set
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_OFFSET = 8'h02;
    localparam logic [7:0] ADDRESS_STATUS = 8'h03;
    localparam logic [7:0] ADDRESS_ERR_SUM = 8'h04;
    localparam logic [7:0] ADDRESS_STORE_CMD = 8'h05;
    localparam logic [7:0] ADDRESS_SAT = 8'h06;
    localparam logic [7:0] ADDRESS_MU_TAP = 8'h10;
    localparam logic [7:0] ADDRESS_MU_TARGET = 8'h11;
    localparam logic [7:0] ADDRESS_TARGET1 = 8'h12;
    localparam logic [7:0] ADDRESS_TARGET2 = 8'h13;
    // ID carries the revision from release 1.6, which added ERR_COUNT
    localparam int REVISION = 1;
    localparam logic [31:0] IDENTITY = 32'h4845_5100 + 32'(16 * REVISION) + 32'(TAPS);

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_WAIT,
        ENGINE_STORE
    } engine_state_t;

    logic               request_sync;
    engine_state_t      engine;
    logic [1:0]         settle;
    logic               start;
    logic               execute;
    logic               register_write;

    logic               access_write;
    logic [7:0]         access_address;
    logic [31:0]        access_data;
    logic               address_tap;
    logic               address_buffer;
    logic               address_store_cmd;
    logic               address_event;
    logic               live_store_write;
    logic               dropped;

    logic signed [6:0]  offset_request;
    logic [5:0]         delay0_request;
    logic [5:0]         delay1_request;
    logic [6:0]         offset;
    logic               store_write;
    logic [9:0]         store_index;
    logic [255:0]       buffer;
    logic               buffer_load;
    logic               buffer_clock;
    logic               access_clock;
    logic               control_clock;
    logic [11:0]        tap_value;
    logic [31:0]        read_value;
    logic               tap_updated;
    logic               target_updated;
    logic               tap_written;
    logic               g1_written;
    logic               g2_written;
    logic               tap_limit;
    logic               target_limit;
    logic               clear_saturation;
    logic [1:0]         saturation_set;
    logic [1:0]         saturation;

    // Synchronize the request
    eq_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    // Decode the access address
    assign address_tap = access_address[7:5] == 3'b001 && access_address[3:0] <= 4'd8;
    assign address_buffer = access_address[7:3] == 5'b00001;
    assign address_store_cmd = access_address == ADDRESS_STORE_CMD;
    assign address_event = address_tap
                        || access_address == ADDRESS_CTRL
                        || access_address == ADDRESS_OFFSET
                        || access_address == ADDRESS_TARGET1
                        || access_address == ADDRESS_TARGET2;

    // A store write to the live index loads the live set as well
    assign live_store_write = address_store_cmd && access_data[16]
                           && live && access_data[9:0] == live_index;

    // Time the access
    //
    // The acknowledge rises at the edge that executes the access, store
    // writes included, so that a core reset one edge later cannot make the
    // engine take an executed access again.
    assign start = engine == ENGINE_IDLE && request_sync && !acknowledge && !rst;
    assign execute = engine == ENGINE_WAIT && settle == 2'd0 && !loading && !rst;
    assign register_write = execute && access_write;

    // Step the access engine
    always_ff @(posedge clk) begin
        if (rst) begin
            engine <= ENGINE_IDLE;
            settle <= '0;
        end else begin
            case (engine)
                ENGINE_IDLE: begin
                    if (start) begin
                        engine <= ENGINE_WAIT;
                        settle <= 2'd2;
                    end
                end
                ENGINE_WAIT: begin
                    if (execute) begin
                        engine <= access_write && address_store_cmd ? ENGINE_STORE : ENGINE_IDLE;
                    end else if (settle != 2'd0) begin
                        settle <= settle - 2'd1;
                    end
                end
                default: begin
                    engine <= ENGINE_IDLE;
                end
            endcase
        end
    end

    // Capture the held access
    eq_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (start || rst),
        .test_enable (scan_mode),
        .gated_clock (access_clock)
    );

    always_ff @(posedge access_clock) begin
        if (rst) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_data <= '0;
        end else begin
            access_write <= held_write;
            access_address <= held_address;
            access_data <= held_data;
        end
    end

    // Hold off updates until a hold-off write lands
    always_ff @(posedge clk) begin
        if (rst) begin
            hold <= 1'b0;
        end else begin
            hold <= engine == ENGINE_WAIT && access_write && (address_event || live_store_write) && !execute;
        end
    end

    // Note a request that falls during its access
    //
    // A register-side reset drops the request while the core still runs the
    // access. The access then completes without an acknowledge, so that a
    // new request raised after the reset never takes this access's result.
    always_ff @(posedge clk) begin
        if (rst || engine == ENGINE_IDLE) begin
            dropped <= 1'b0;
        end else if (!request_sync) begin
            dropped <= 1'b1;
        end
    end

    // Hold the acknowledge and read data
    //
    // Neither register takes the core reset. Both clear only when the request
    // falls, so that an executed access completes with its own data.
    always_ff @(posedge clk) begin
        if (!request_sync) begin
            acknowledge <= 1'b0;
        end else if (execute && !dropped) begin
            acknowledge <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!request_sync) begin
            read_data <= '0;
        end else if (execute) begin
            read_data <= read_value;
        end
    end

    // Drive the live register writes
    assign write_tap = register_write && address_tap;
    assign write_reader = access_address[4];
    assign write_index = access_address[3:0];
    assign write_data = access_data[11:0];
    assign write_g1 = register_write && access_address == ADDRESS_TARGET1;
    assign write_g2 = register_write && access_address == ADDRESS_TARGET2;
    assign write_mu_tap = register_write && access_address == ADDRESS_MU_TAP;
    assign write_mu_target = register_write && access_address == ADDRESS_MU_TARGET;
    assign clear_err_sum = register_write && access_address == ADDRESS_ERR_SUM;
    assign clear_saturation = register_write && access_address == ADDRESS_SAT;
    assign event_write = register_write && address_event;

    // Drive the store operation
    assign port_go = register_write && address_store_cmd;
    assign port_write = access_data[16];
    assign port_index = access_data[9:0];
    assign port_data = buffer;

    // Clamp the offset
    assign offset_request = access_data[6:0];
    assign delay0_request = offset_request > 7'sd32 ? 6'd32
                          : offset_request > 7'sd0 ? offset_request[5:0]
                          : 6'd0;
    assign delay1_request = offset_request < -7'sd32 ? 6'd32
                          : offset_request < 7'sd0 ? 6'(-offset_request)
                          : 6'd0;

    // Write the control registers
    eq_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (register_write || rst),
        .test_enable (scan_mode),
        .gated_clock (control_clock)
    );

    always_ff @(posedge control_clock) begin
        if (rst) begin
            tap_adapt <= 1'b0;
            target_adapt <= 1'b0;
            phase <= '0;
            delay0 <= '0;
            delay1 <= '0;
            store_write <= 1'b0;
            store_index <= '0;
        end else begin
            if (access_address == ADDRESS_CTRL) begin
                tap_adapt <= access_data[0];
                target_adapt <= access_data[1];
                phase <= access_data[3:2];
            end
            if (access_address == ADDRESS_OFFSET) begin
                delay0 <= delay0_request;
                delay1 <= delay1_request;
            end
            if (address_store_cmd) begin
                store_write <= access_data[16];
                store_index <= access_data[9:0];
            end
        end
    end

    // Count errors with adaptation off
    //
    // ERR_COUNT sits on the ungated clock with its write as an enable: a
    // metal-only change takes it on a spare register, which has no gated leaf.
    always_ff @(posedge clk) begin
        if (rst) begin
            err_count <= 1'b0;
        end else if (register_write && access_address == ADDRESS_CTRL) begin
            err_count <= access_data[4];
        end
    end

    // Write the set buffer
    assign buffer_load = engine == ENGINE_STORE && !store_write;

    eq_clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_load || (register_write && address_buffer) || rst),
        .test_enable (scan_mode),
        .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
        if (rst) begin
            buffer <= '0;
        end else if (buffer_load) begin
            buffer <= read_set;
        end else begin
            for (int word = 0; word < 8; word++) begin
                if (access_address[2:0] == 3'(word)) begin
                    buffer[32*word +: 32] <= access_data;
                end
            end
        end
    end

    // Note the edges that update coefficients
    //
    // A set load or a port write at an update's edge wins on the registers
    // that it writes, so those registers are left out of the compare.
    always_ff @(posedge clk) begin
        if (rst) begin
            tap_updated <= 1'b0;
            target_updated <= 1'b0;
            tap_written <= 1'b0;
            g1_written <= 1'b0;
            g2_written <= 1'b0;
        end else begin
            tap_updated <= tap_update && !take;
            target_updated <= target_update && !take;
            tap_written <= write_tap;
            g1_written <= write_g1;
            g2_written <= write_g2;
        end
    end

    // Find coefficients at a limit of sat_12
    function automatic logic at_limit(input logic [11:0] value);
        return value == 12'h7FF || value == 12'h800;
    endfunction

    always_comb begin
        tap_limit = 1'b0;
        for (int k = 0; k < TAPS; k++) begin
            if (!(tap_written && !write_reader && write_index == 4'(k))) begin
                tap_limit = tap_limit || at_limit(taps0[12*k +: 12]);
            end
            if (!(tap_written && write_reader && write_index == 4'(k))) begin
                tap_limit = tap_limit || at_limit(taps1[12*k +: 12]);
            end
        end
    end

    assign target_limit = (at_limit(g1) && !g1_written) || (at_limit(g2) && !g2_written);

    // Saturation status
    //
    // The compare reads the coefficient registers one edge after the update,
    // so it stays off the update loop. A set at the edge of a write wins, so
    // that no saturation is lost.
    assign saturation_set = {target_updated && target_limit, tap_updated && tap_limit};

    always_ff @(posedge clk) begin
        if (rst) begin
            saturation <= '0;
        end else if (clear_saturation) begin
            saturation <= saturation_set;
        end else begin
            saturation <= saturation | saturation_set;
        end
    end

    // Read back the offset
    assign offset = {1'b0, delay0} - {1'b0, delay1};

    // Select the tap to read
    always_comb begin
        tap_value = '0;
        for (int k = 0; k < TAPS; k++) begin
            if (access_address[3:0] == 4'(k)) begin
                tap_value = access_address[4] ? taps1[12*k +: 12] : taps0[12*k +: 12];
            end
        end
    end

    // Select the read value
    always_comb begin
        read_value = '0;
        if (!access_write) begin
            casez (access_address)
                ADDRESS_ID:        read_value = IDENTITY;
                ADDRESS_CTRL:      read_value = {27'd0, err_count, phase, target_adapt, tap_adapt};
                ADDRESS_OFFSET:    read_value = {{25{offset[6]}}, offset};
                ADDRESS_STATUS:    read_value = {20'd0, holdoff, live_index, live};
                ADDRESS_ERR_SUM:   read_value = err_sum;
                ADDRESS_STORE_CMD: read_value = {15'd0, store_write, 6'd0, store_index};
                ADDRESS_SAT:       read_value = {30'd0, saturation};
                8'b0000_1???:      read_value = buffer[32*access_address[2:0] +: 32];
                ADDRESS_MU_TAP:    read_value = {26'd0, mu_tap};
                ADDRESS_MU_TARGET: read_value = {26'd0, mu_target};
                ADDRESS_TARGET1:   read_value = {{20{g1[11]}}, g1};
                ADDRESS_TARGET2:   read_value = {{20{g2[11]}}, g2};
                8'b001?_????:      read_value = {{20{tap_value[11]}}, tap_value};
                default:           read_value = '0;
            endcase
        end
    end

endmodule
