// Coefficient store and set load

module eq_store #(
    parameter int TAPS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_mode,

    // Switch request
    input  logic [3:0]           hz_head,
    input  logic [5:0]           hz_zone,
    input  logic                 hz_switch,
    output logic                 hz_ready,

    // Load sequencer
    output logic                 take,
    output logic                 load_idle,
    output logic                 loading,
    output logic                 live,
    output logic [9:0]           live_index,

    // Live set
    input  logic [TAPS*12-1:0]   taps0,
    input  logic [TAPS*12-1:0]   taps1,
    input  logic [11:0]          g1,
    input  logic [11:0]          g2,
    input  logic [5:0]           mu_tap,
    input  logic [5:0]           mu_target,

    // Staged set
    output logic [TAPS*12-1:0]   staged_taps0,
    output logic [TAPS*12-1:0]   staged_taps1,
    output logic [11:0]          staged_g1,
    output logic [11:0]          staged_g2,
    output logic [5:0]           staged_mu_tap,
    output logic [5:0]           staged_mu_target,

    // Port access
    input  logic                 port_go,
    input  logic                 port_write,
    input  logic [9:0]           port_index,
    input  logic [255:0]         port_data,
    output logic [255:0]         read_set
);

    typedef enum logic [1:0] {
        IDLE,
        CAP,
        READ,
        STAGE
    } load_state_t;

    load_state_t state;
    logic        accept;
    logic        take_staged;
    logic        take_port;
    logic [9:0]  new_index;
    logic        bypass;
    logic        save;

    logic        index_clock;
    logic        live_clock;
    logic        save_clock;
    logic        stage_clock;

    logic [TAPS*12-1:0] saved_taps0;
    logic [TAPS*12-1:0] saved_taps1;
    logic [11:0]        saved_g1;
    logic [11:0]        saved_g2;
    logic [5:0]         saved_mu_tap;
    logic [5:0]         saved_mu_target;
    logic [255:0]       saved_set;

    logic [TAPS*12-1:0] stage_taps0;
    logic [TAPS*12-1:0] stage_taps1;
    logic [11:0]        stage_g1;
    logic [11:0]        stage_g2;
    logic [5:0]         stage_mu_tap;
    logic [5:0]         stage_mu_target;

    logic               macro_enable;
    logic               macro_write;
    logic [9:0]         macro_index;
    logic [255:0]       macro_data;
    logic [1:0]         read_bank;
    logic [255:0]       bank_data [4];

    // Accept a switch
    assign accept = hz_switch && hz_ready && !rst;

    // Step the load sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            hz_ready <= 1'b0;
        end else begin
            hz_ready <= !accept && state != CAP;
            case (state)
                IDLE:  state <= accept ? CAP : IDLE;
                CAP:   state <= READ;
                READ:  state <= STAGE;
                STAGE: state <= accept ? CAP : IDLE;
            endcase
        end
    end

    assign take_staged = state == STAGE;
    assign load_idle = state == IDLE;
    assign loading = state != IDLE;

    // Capture the new index
    eq_clock_gate u_gate_index (
        .clk         (clk),
        .enable      (accept || rst),
        .test_enable (scan_mode),
        .gated_clock (index_clock)
    );

    always_ff @(posedge index_clock) begin
        if (rst) begin
            new_index <= '0;
        end else begin
            new_index <= {hz_head, hz_zone};
        end
    end

    // Make the staged set live
    eq_clock_gate u_gate_live (
        .clk         (clk),
        .enable      (take_staged || rst),
        .test_enable (scan_mode),
        .gated_clock (live_clock)
    );

    always_ff @(posedge live_clock) begin
        if (rst) begin
            live <= 1'b0;
            live_index <= '0;
        end else begin
            live <= 1'b1;
            live_index <= new_index;
        end
    end

    // Detect a switch to the live index
    //
    // The flag is registered in cycle 1, so that in cycle 2 the staging select
    // does not add the index compare to the macro output and bank mux.
    always_ff @(posedge clk) begin
        if (rst) begin
            bypass <= 1'b0;
        end else begin
            bypass <= live && new_index == live_index;
        end
    end

    // Copy the live set for write-back
    assign save = state == CAP && live;

    eq_clock_gate u_gate_save (
        .clk         (clk),
        .enable      (save || rst),
        .test_enable (scan_mode),
        .gated_clock (save_clock)
    );

    always_ff @(posedge save_clock) begin
        if (rst) begin
            saved_taps0 <= '0;
            saved_taps1 <= '0;
            saved_g1 <= '0;
            saved_g2 <= '0;
            saved_mu_tap <= '0;
            saved_mu_target <= '0;
        end else begin
            saved_taps0 <= taps0;
            saved_taps1 <= taps1;
            saved_g1 <= g1;
            saved_g2 <= g2;
            saved_mu_tap <= mu_tap;
            saved_mu_target <= mu_target;
        end
    end

    // Assemble the write-back set
    always_comb begin
        saved_set = '0;
        saved_set[TAPS*12-1:0] = saved_taps0;
        saved_set[119:108] = saved_g1;
        saved_set[125:120] = saved_mu_tap;
        saved_set[128 +: TAPS*12] = saved_taps1;
        saved_set[247:236] = saved_g2;
        saved_set[253:248] = saved_mu_target;
    end

    // Write the staging register
    eq_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (state == READ || rst),
        .test_enable (scan_mode),
        .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        if (rst) begin
            stage_taps0 <= '0;
            stage_taps1 <= '0;
            stage_g1 <= '0;
            stage_g2 <= '0;
            stage_mu_tap <= '0;
            stage_mu_target <= '0;
        end else if (bypass) begin
            stage_taps0 <= saved_taps0;
            stage_taps1 <= saved_taps1;
            stage_g1 <= saved_g1;
            stage_g2 <= saved_g2;
            stage_mu_tap <= saved_mu_tap;
            stage_mu_target <= saved_mu_target;
        end else begin
            stage_taps0 <= read_set[TAPS*12-1:0];
            stage_taps1 <= read_set[128 +: TAPS*12];
            stage_g1 <= read_set[119:108];
            stage_g2 <= read_set[247:236];
            stage_mu_tap <= read_set[125:120];
            stage_mu_target <= read_set[253:248];
        end
    end

    // Hand the live registers a set
    //
    // A port store write to the live index loads the set buffer into the live
    // set, so that the next write-back or same-index switch carries the
    // written set. Port accesses never run in a load's cycle 3, so the two
    // sources never meet, and the select can use the load state alone.
    assign take_port = port_go && port_write && live && port_index == live_index;
    assign take = take_staged || take_port;

    assign staged_taps0     = take_staged ? stage_taps0 : port_data[TAPS*12-1:0];
    assign staged_taps1     = take_staged ? stage_taps1 : port_data[128 +: TAPS*12];
    assign staged_g1        = take_staged ? stage_g1 : port_data[119:108];
    assign staged_g2        = take_staged ? stage_g2 : port_data[247:236];
    assign staged_mu_tap    = take_staged ? stage_mu_tap : port_data[125:120];
    assign staged_mu_target = take_staged ? stage_mu_target : port_data[253:248];

    // Select the macro operation of the next edge
    //
    // The access engine never runs a port operation in cycles 1 to 3 of a
    // load, so the load branches below never meet one.
    always_comb begin
        macro_enable = port_go;
        macro_write = port_write;
        macro_index = port_index;
        macro_data = port_data;
        if (state == CAP) begin
            macro_enable = 1'b1;
            macro_write = 1'b0;
            macro_index = new_index;
        end
        if (state == READ) begin
            macro_enable = live;
            macro_write = 1'b1;
            macro_index = live_index;
            macro_data = saved_set;
        end
        if (rst) begin
            macro_enable = 1'b0;
        end
    end

    // Place the macros
    //
    // Each macro's clock runs only in the cycles that access its bank. The
    // macros hold their read data while the clock is stopped, so the staging
    // register still takes the word of the last read. The gates are opened
    // in reset too, as every gate of the core is.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic bank_enable;

        assign bank_enable = macro_enable && macro_index[9:8] == bank;

        for (genvar slice = 0; slice < 4; slice++) begin : g_slice
            logic macro_clock;

            eq_clock_gate u_gate_macro (
                .clk         (clk),
                .enable      (bank_enable || rst),
                .test_enable (scan_mode),
                .gated_clock (macro_clock)
            );

            eq_sram u_sram (
                .clk          (macro_clock),
                .chip_enable  (bank_enable),
                .write_enable (macro_write),
                .address      (macro_index[7:0]),
                .write_data   (macro_data[64*slice +: 64]),
                .read_data    (bank_data[bank][64*slice +: 64])
            );
        end
    end

    // Remember the bank last read
    always_ff @(posedge clk) begin
        if (rst) begin
            read_bank <= '0;
        end else if (macro_enable && !macro_write) begin
            read_bank <= macro_index[9:8];
        end
    end

    // Select the read bank
    assign read_set = bank_data[read_bank];

endmodule
