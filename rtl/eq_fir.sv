// Four-phase FIR array

module eq_fir #(
    parameter int TAPS = 8
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_mode,

    // Samples and output
    input  logic [23:0]          aligned0,
    input  logic [23:0]          aligned1,
    output logic [39:0]          sum_q,

    // Coefficient sources
    input  logic                 take,
    input  logic [TAPS*12-1:0]   staged_taps0,
    input  logic [TAPS*12-1:0]   staged_taps1,
    input  logic                 write_tap,
    input  logic                 write_reader,
    input  logic [3:0]           write_index,
    input  logic [11:0]          write_data,
    output logic [TAPS*12-1:0]   taps0,
    output logic [TAPS*12-1:0]   taps1,

    // Update command
    input  logic                 update_go,
    input  logic                 update_sign,
    input  logic [1:0]           update_phase,
    input  logic                 load_idle,
    input  logic [5:0]           mu_tap
);

    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = count / 3 * 2 + count % 3;
        end
        return count;
    endfunction

    function automatic int levels_to_two(input int rows);
        int levels;
        levels = 0;
        for (int count = rows; count > 2; count = count / 3 * 2 + count % 3) begin
            levels++;
        end
        return levels;
    endfunction

    // Group and tree sizes
    localparam int HALF          = (TAPS + 1) / 2;
    localparam int LEAVES        = 4 * TAPS;
    localparam int FIRST_LEVELS  = 3;
    localparam int MIDDLE_ROWS   = rows_after(LEAVES, FIRST_LEVELS);
    localparam int MIDDLE_WIDTH  = 15 + FIRST_LEVELS;
    localparam int SECOND_LEAVES = MIDDLE_ROWS + 1;
    localparam int SECOND_LEVELS = levels_to_two(SECOND_LEAVES);

    // Booth row offsets of every product
    localparam int OFFSET = 2 * TAPS * 21 * 512;

    localparam logic [18:0] CORRECTION = 19'(8 - OFFSET);

    // Reset the carry-save registers to the sum of zero products, so that
    // the output reads zero after a reset and not the offsets.
    localparam logic [MIDDLE_ROWS-1:0][MIDDLE_WIDTH-1:0] MIDDLE_ZERO  = (MIDDLE_ROWS*MIDDLE_WIDTH)'(OFFSET);
    localparam logic [1:0][18:0]                         PARTIAL_ZERO = 38'(OFFSET);

    logic [1:0][3:0][5:0]      aligned;
    logic [1:0][TAPS-2:0][5:0] history;
    logic [1:0][TAPS+2:0][5:0] window;
    logic [1:0][TAPS-1:0][11:0] staged;
    logic [1:0][TAPS-1:0][11:0] live;

    logic [11:0][7:0]          sign_line;
    logic [1:0][TAPS-2:0]      sign_history;
    logic [1:0][TAPS+2:0]      sign_window;

    logic [3:0][LEAVES-1:0][14:0] leaves;

    assign aligned = {aligned1, aligned0};
    assign staged  = {staged_taps1, staged_taps0};
    assign taps0   = live[0];
    assign taps1   = live[1];

    // Sample windows
    for (genvar reader = 0; reader < 2; reader++) begin : g_window
        assign window[reader]      = {aligned[reader], history[reader]};
        assign sign_window[reader] = {sign_line[11][4*reader +: 4], sign_history[reader]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            history <= '0;
        end else begin
            for (int reader = 0; reader < 2; reader++) begin
                history[reader] <= window[reader][TAPS+2:4];
            end
        end
    end

    // Delay sample signs to the update
    //
    // The last stage holds the signs of the samples that the update in the
    // next cycle belongs to, twelve cycles after the products used them.
    always_ff @(posedge clk) begin
        if (rst) begin
            sign_line    <= '0;
            sign_history <= '0;
        end else begin
            for (int reader = 0; reader < 2; reader++) begin
                for (int phase = 0; phase < 4; phase++) begin
                    sign_line[0][4*reader+phase] <= aligned[reader][phase][5];
                end
                sign_history[reader] <= sign_window[reader][TAPS+2:4];
            end
            sign_line[11:1] <= sign_line[10:0];
        end
    end

    // Tap slices
    for (genvar reader = 0; reader < 2; reader++) begin : g_reader
        logic [1:0]      tap_clock;
        logic [1:0]      copy_go;
        logic [1:0]      copy_sign;
        logic [1:0][1:0] copy_phase;
        logic            write_row;

        assign write_row = write_tap && (write_reader == 1'(reader));

        for (genvar group = 0; group < 2; group++) begin : g_group
            logic copy_enable;
            logic copy_clock;
            logic tap_enable;
            logic write_group;

            // Copy the update command
            assign copy_enable = rst || update_go || copy_go[group];

            eq_clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (copy_enable),
                .test_enable (scan_mode),
                .gated_clock (copy_clock)
            );

            always_ff @(posedge copy_clock) begin
                if (rst) begin
                    copy_go[group]    <= 1'b0;
                    copy_sign[group]  <= 1'b0;
                    copy_phase[group] <= '0;
                end else begin
                    copy_go[group]    <= update_go;
                    copy_sign[group]  <= update_sign;
                    copy_phase[group] <= update_phase;
                end
            end

            // Gate the group's taps
            if (group == 0) begin : g_west
                assign write_group = write_row && (write_index < 4'(HALF));
            end else begin : g_east
                assign write_group = write_row && (write_index >= 4'(HALF)) && (write_index < 4'(TAPS));
            end

            assign tap_enable  = rst || take || write_group || (copy_go[group] && load_idle);

            eq_clock_gate u_tap_gate (
                .clk         (clk),
                .enable      (tap_enable),
                .test_enable (scan_mode),
                .gated_clock (tap_clock[group])
            );
        end

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            localparam int GROUP = tap / HALF;

            logic [3:0][14:0] sum_rows;
            logic [3:0][14:0] carry_rows;

            eq_tap u_tap (
                .clk          (tap_clock[GROUP]),
                .rst          (rst),
                .take         (take),
                .staged       (staged[reader][tap]),
                .write        (write_row && (write_index == 4'(tap))),
                .write_data   (write_data),
                .update       (copy_go[GROUP] && load_idle),
                .error_sign   (copy_sign[GROUP]),
                .update_phase (copy_phase[GROUP]),
                .sample_signs (sign_window[reader][TAPS+2-tap : TAPS-1-tap]),
                .mu           (mu_tap),
                .coefficient  (live[reader][tap]),
                .samples      (window[reader][TAPS+2-tap : TAPS-1-tap]),
                .sum_rows     (sum_rows),
                .carry_rows   (carry_rows)
            );

            for (genvar phase = 0; phase < 4; phase++) begin : g_leaf
                assign leaves[phase][2*(reader*TAPS+tap)]   = sum_rows[phase];
                assign leaves[phase][2*(reader*TAPS+tap)+1] = carry_rows[phase];
            end
        end
    end

    // Phase trees
    for (genvar phase = 0; phase < 4; phase++) begin : g_tree
        logic [4:0]                             negatives;
        logic [MIDDLE_ROWS-1:0][MIDDLE_WIDTH-1:0] middle;
        logic [4:0]                             middle_negatives;
        logic [SECOND_LEAVES-1:0][18:0]         second_leaves;
        logic [1:0][18:0]                       partial;
        logic signed [14:0]                     scaled;
        logic [9:0]                             sample;

        // Reduce the first half
        for (genvar level = 0; level < FIRST_LEVELS; level++) begin : g_first
            localparam int INPUTS     = rows_after(LEAVES, level);
            localparam int OUTPUTS    = rows_after(LEAVES, level + 1);
            localparam int IN_WIDTH   = 15 + level;
            localparam int OUT_WIDTH  = 16 + level;
            localparam int ADDERS     = INPUTS / 3;

            logic [INPUTS-1:0][IN_WIDTH-1:0]   rows_in;
            logic [OUTPUTS-1:0][OUT_WIDTH-1:0] rows_out;

            if (level == 0) begin : g_base
                assign rows_in = leaves[phase];
            end else begin : g_next
                assign rows_in = g_first[level-1].rows_out;
            end

            for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
                logic [IN_WIDTH-1:0] a;
                logic [IN_WIDTH-1:0] b;
                logic [IN_WIDTH-1:0] c;

                assign a = rows_in[3*adder];
                assign b = rows_in[3*adder+1];
                assign c = rows_in[3*adder+2];

                assign rows_out[2*adder]   = {1'b0, a ^ b ^ c};
                assign rows_out[2*adder+1] = {(a & b) | (a & c) | (b & c), 1'b0};
            end

            for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
                assign rows_out[2*ADDERS+rest] = {1'b0, rows_in[3*ADDERS+rest]};
            end
        end

        // Count negative samples
        //
        // Each negative sample leaves its top Booth row one short, because
        // that row's negate bit has no free place in the slice.
        always_comb begin
            negatives = '0;
            for (int reader = 0; reader < 2; reader++) begin
                for (int tap = 0; tap < TAPS; tap++) begin
                    negatives = negatives + 5'(window[reader][TAPS-1+phase-tap][5]);
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                middle           <= MIDDLE_ZERO;
                middle_negatives <= '0;
            end else begin
                middle           <= g_first[FIRST_LEVELS-1].rows_out;
                middle_negatives <= negatives;
            end
        end

        // Reduce the second half
        assign second_leaves[0] = {10'd0, middle_negatives, 4'd0};

        for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_middle
            assign second_leaves[row+1] = 19'(middle[row]);
        end

        for (genvar level = 0; level < SECOND_LEVELS; level++) begin : g_second
            localparam int INPUTS  = rows_after(SECOND_LEAVES, level);
            localparam int OUTPUTS = rows_after(SECOND_LEAVES, level + 1);
            localparam int ADDERS  = INPUTS / 3;

            logic [INPUTS-1:0][18:0]  rows_in;
            logic [OUTPUTS-1:0][18:0] rows_out;

            if (level == 0) begin : g_base
                assign rows_in = second_leaves;
            end else begin : g_next
                assign rows_in = g_second[level-1].rows_out;
            end

            for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
                logic [18:0] a;
                logic [18:0] b;
                logic [18:0] c;

                assign a = rows_in[3*adder];
                assign b = rows_in[3*adder+1];
                assign c = rows_in[3*adder+2];

                assign rows_out[2*adder]   = a ^ b ^ c;
                assign rows_out[2*adder+1] = {(a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0]), 1'b0};
            end

            for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : g_pass
                assign rows_out[2*ADDERS+rest] = rows_in[3*ADDERS+rest];
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                partial <= PARTIAL_ZERO;
            end else begin
                partial <= g_second[SECOND_LEVELS-1].rows_out;
            end
        end

        // Add, round and saturate
        assign scaled = 15'((partial[0] + partial[1] + CORRECTION) >> 4);

        always_ff @(posedge clk) begin
            if (rst) begin
                sample <= '0;
            end else if (scaled > 15'sd511) begin
                sample <= 10'h1FF;
            end else if (scaled < -15'sd512) begin
                sample <= 10'h200;
            end else begin
                sample <= scaled[9:0];
            end
        end

        assign sum_q[10*phase +: 10] = sample;
    end

endmodule
