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
    input  logic [5:0]           mu_tap,
    output logic                 tap_update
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
    localparam int NEGATIVE_BITS = $clog2(2 * TAPS + 1);

    // Reduce carry-save rows by one level
    //
    // With live set, each sum is an OR instead of an XOR, so the result has
    // a 1 at every bit that can ever be 1 rather than a value.
    function automatic logic [LEAVES-1:0][18:0] reduce(input logic [LEAVES-1:0][18:0] rows, input int count,
                                                 input int width, input bit live);
        logic [18:0] a;
        logic [18:0] b;
        logic [18:0] c;
        logic [18:0] mask;
        int          adders;
        reduce = '0;
        mask   = 19'((1 << width) - 1);
        adders = count / 3;
        for (int adder = 0; adder < adders; adder++) begin
            a = rows[3*adder];
            b = rows[3*adder+1];
            c = rows[3*adder+2];
            reduce[2*adder]   = (live ? (a | b | c) : (a ^ b ^ c)) & mask;
            reduce[2*adder+1] = (((a & b) | (a & c) | (b & c)) << 1) & mask;
        end
        for (int rest = 0; rest < count % 3; rest++) begin
            reduce[2*adders+rest] = rows[3*adders+rest];
        end
    endfunction

    // Count the live bits below a position
    function automatic int ones_below(input logic [LEAVES*19-1:0] live, input int position);
        ones_below = 0;
        for (int index = 0; index < position; index++) begin
            ones_below += int'(live[index]);
        end
    endfunction

    // Keep the live bits of a constant, lowest first
    function automatic logic [LEAVES*19-1:0] gather(input logic [LEAVES*19-1:0] value, input logic [LEAVES*19-1:0] live);
        gather = '0;
        for (int position = 0; position < LEAVES * 19; position++) begin
            if (live[position]) begin
                gather[ones_below(live, position)] = value[position];
            end
        end
    endfunction

    // Booth row offsets of every product
    localparam int OFFSET = 2 * TAPS * 21 * 512;

    localparam logic [18:0] CORRECTION = 19'(8 - OFFSET);

    // Booth rows of a slice as eq_tap lays them out
    localparam logic [18:0] ROW0_LIVE = 19'h003FF;
    localparam logic [18:0] ROW1_LIVE = 19'h00FFD;
    localparam logic [18:0] ROW2_LIVE = 19'h03FF4;
    localparam logic [18:0] ROW0_ZERO = 19'h00200;
    localparam logic [18:0] ROW1_ZERO = 19'h00800;
    localparam logic [18:0] ROW2_ZERO = 19'h02000;

    // Run the first half on every slice alike
    function automatic logic [MIDDLE_ROWS-1:0][MIDDLE_WIDTH-1:0] first_half(input bit live);
        logic [LEAVES-1:0][18:0] slice;
        logic [LEAVES-1:0][18:0] rows;
        int                      count;
        slice    = '0;
        slice[0] = live ? ROW0_LIVE : ROW0_ZERO;
        slice[1] = live ? ROW1_LIVE : ROW1_ZERO;
        slice[2] = live ? ROW2_LIVE : ROW2_ZERO;
        slice    = reduce(slice, 3, 15, live);
        for (int leaf = 0; leaf < LEAVES; leaf++) begin
            rows[leaf] = slice[leaf % 2];
        end
        count = LEAVES;
        for (int level = 0; level < FIRST_LEVELS; level++) begin
            rows  = reduce(rows, count, 16 + level, live);
            count = count / 3 * 2 + count % 3;
        end
        for (int row = 0; row < MIDDLE_ROWS; row++) begin
            first_half[row] = rows[row][MIDDLE_WIDTH-1:0];
        end
    endfunction

    // Run the second half on the live bits of the middle rows
    function automatic logic [1:0][18:0] second_half_live();
        logic [LEAVES-1:0][18:0] rows;
        logic [MIDDLE_ROWS-1:0][MIDDLE_WIDTH-1:0] middle_live;
        int                      count;
        rows        = '0;
        middle_live = first_half(1'b1);
        rows[0]     = 19'(((1 << NEGATIVE_BITS) - 1) << 4);
        for (int row = 0; row < MIDDLE_ROWS; row++) begin
            rows[row+1] = 19'(middle_live[row]);
        end
        count = SECOND_LEAVES;
        for (int level = 0; level < SECOND_LEVELS; level++) begin
            rows  = reduce(rows, count, 19, 1'b1);
            count = count / 3 * 2 + count % 3;
        end
        return rows[1:0];
    endfunction

    // Registered bits of the trees
    //
    // Only bits that can be 1 are registered. The middle rows reset to what
    // zero samples give, which sums to the offsets and fits the live bits.
    localparam logic [MIDDLE_ROWS*MIDDLE_WIDTH-1:0] MIDDLE_LIVE  = first_half(1'b1);
    localparam logic [MIDDLE_ROWS*MIDDLE_WIDTH-1:0] MIDDLE_ZERO  = first_half(1'b0);
    localparam logic [37:0]                         PARTIAL_ZERO = 38'(OFFSET);
    localparam logic [37:0]                         PARTIAL_LIVE = second_half_live() | PARTIAL_ZERO;

    localparam int MIDDLE_BITS  = $countones(MIDDLE_LIVE);
    localparam int PARTIAL_BITS = $countones(PARTIAL_LIVE);

    localparam logic [MIDDLE_BITS-1:0]  MIDDLE_RESET  = MIDDLE_BITS'(gather(MIDDLE_ZERO, MIDDLE_LIVE));
    localparam logic [PARTIAL_BITS-1:0] PARTIAL_RESET = PARTIAL_BITS'(gather(PARTIAL_ZERO, PARTIAL_LIVE));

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

        // Report the update edges of the first group
        if (reader == 0) begin : g_update
            assign tap_update = copy_go[0] && load_idle;
        end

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
        logic [4:0]                               negatives;
        logic [MIDDLE_ROWS*MIDDLE_WIDTH-1:0]      middle_in;
        logic [MIDDLE_BITS-1:0]                   middle_next;
        logic [MIDDLE_BITS-1:0]                   middle;
        logic [MIDDLE_ROWS*MIDDLE_WIDTH-1:0]      middle_rows;
        logic [NEGATIVE_BITS-1:0]                 middle_negatives;
        logic [SECOND_LEAVES-1:0][18:0]           second_leaves;
        logic [37:0]                              partial_in;
        logic [PARTIAL_BITS-1:0]                  partial_next;
        logic [PARTIAL_BITS-1:0]                  partial;
        logic [37:0]                              partial_rows;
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

        // Register the live bits of the middle rows
        assign middle_in = g_first[FIRST_LEVELS-1].rows_out;

        for (genvar position = 0; position < MIDDLE_ROWS * MIDDLE_WIDTH; position++) begin : g_middle_bit
            if (MIDDLE_LIVE[position]) begin : g_live
                localparam int INDEX = ones_below(MIDDLE_LIVE, position);

                assign middle_next[INDEX]   = middle_in[position];
                assign middle_rows[position] = middle[INDEX];
            end else begin : g_dead
                assign middle_rows[position] = 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                middle           <= MIDDLE_RESET;
                middle_negatives <= '0;
            end else begin
                middle           <= middle_next;
                middle_negatives <= NEGATIVE_BITS'(negatives);
            end
        end

        // Reduce the second half
        assign second_leaves[0] = 19'({middle_negatives, 4'd0});

        for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : g_middle
            assign second_leaves[row+1] = 19'(middle_rows[MIDDLE_WIDTH*row +: MIDDLE_WIDTH]);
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

        // Register the live bits of the two rows
        assign partial_in = g_second[SECOND_LEVELS-1].rows_out;

        for (genvar position = 0; position < 38; position++) begin : g_partial_bit
            if (PARTIAL_LIVE[position]) begin : g_live
                localparam int INDEX = ones_below(PARTIAL_LIVE, position);

                assign partial_next[INDEX]       = partial_in[position];
                assign partial_rows[position] = partial[INDEX];
            end else begin : g_dead
                assign partial_rows[position] = 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                partial <= PARTIAL_RESET;
            end else begin
                partial <= partial_next;
            end
        end

        // Add, round and saturate
        assign scaled = 15'((partial_rows[18:0] + partial_rows[37:19] + CORRECTION) >> 4);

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
