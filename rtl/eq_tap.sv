// FIR tap slice

module eq_tap (
    input  logic            clk,
    input  logic            rst,

    // Coefficient sources
    input  logic            take,
    input  logic [11:0]     staged,
    input  logic            write,
    input  logic [11:0]     write_data,
    input  logic            update,
    input  logic            error_sign,
    input  logic [1:0]      update_phase,
    input  logic [3:0]      sample_signs,
    input  logic [5:0]      mu,
    output logic [11:0]     coefficient,

    // Phase products
    input  logic [3:0][5:0]  samples,
    output logic [3:0][14:0] sum_rows,
    output logic [3:0][14:0] carry_rows
);

    logic signed [12:0] raised;
    logic signed [12:0] lowered;
    logic [11:0]        raised_sat;
    logic [11:0]        lowered_sat;
    logic               lower;
    logic [11:0]        adapted;
    logic [7:0]         applied;

    // Step both ways and saturate
    assign raised  = 13'(signed'(coefficient)) + 13'(mu);
    assign lowered = 13'(signed'(coefficient)) - 13'(mu);

    assign raised_sat  = (raised > 13'sd2047) ? 12'h7FF : raised[11:0];
    assign lowered_sat = (lowered < -13'sd2048) ? 12'h800 : lowered[11:0];

    // Pick by sign product
    assign lower   = error_sign == sample_signs[update_phase];
    assign adapted = lower ? lowered_sat : raised_sat;

    // Coefficient register
    always_ff @(posedge clk) begin
        if (rst) begin
            coefficient <= '0;
        end else if (take) begin
            coefficient <= staged;
        end else if (write) begin
            coefficient <= write_data;
        end else if (update) begin
            coefficient <= adapted;
        end
    end

    // Booth rows of each product
    //
    // Each radix-4 row is made positive by inverting its top bit, which adds
    // 512 to it. The array root subtracts these offsets as one constant. The
    // negate bits of rows 0 and 1 sit in the free low bits of the next row,
    // and the array root adds the one of row 2 by counting negative samples.
    assign applied = coefficient[11:4];

    for (genvar phase = 0; phase < 4; phase++) begin : g_phase
        logic [6:0]      bits;
        logic [2:0][9:0] rows;
        logic [13:0]     row0;
        logic [13:0]     row1;
        logic [13:0]     row2;

        assign bits = {samples[phase], 1'b0};

        for (genvar digit = 0; digit < 3; digit++) begin : g_digit
            logic       one;
            logic       two;
            logic       negate;
            logic [9:0] multiple;

            assign one      = bits[2*digit+1] ^ bits[2*digit];
            assign two      = bits[2*digit+2] ? (~bits[2*digit+1] & ~bits[2*digit]) : (bits[2*digit+1] & bits[2*digit]);
            assign negate   = bits[2*digit+2];
            assign multiple = one ? {{2{applied[7]}}, applied} : two ? {applied[7], applied, 1'b0} : 10'd0;

            assign rows[digit] = (multiple ^ {10{negate}}) ^ 10'h200;
        end

        assign row0 = {4'd0, rows[0]};
        assign row1 = {2'd0, rows[1], 1'b0, bits[2]};
        assign row2 = {rows[2], 1'b0, bits[4], 2'd0};

        // Reduce to carry-save
        assign sum_rows[phase]   = {1'b0, row0 ^ row1 ^ row2};
        assign carry_rows[phase] = {(row0 & row1) | (row0 & row2) | (row1 & row2), 1'b0};
    end

endmodule
