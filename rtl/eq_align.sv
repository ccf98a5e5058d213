// Reader alignment delay

module eq_align (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,
    input  logic [23:0] smp,
    input  logic [5:0]  delay,
    output logic [23:0] aligned
);

    logic [23:0]      captured;
    logic [7:0][23:0] history;
    logic [2:0]       pointer;
    logic [5:0]       first;
    logic [2:0]       low_row;
    logic [23:0]      low;
    logic [23:0]      high;
    logic [7:0][5:0]  pair;
    logic [3:0][5:0]  selected;

    // Input register
    always_ff @(posedge clk) begin
        if (rst) begin
            captured <= '0;
        end else begin
            captured <= smp;
        end
    end

    // Write one history row a cycle
    //
    // The rows form a ring. Row pointer + k holds the row that a shift
    // register would hold at place k, so each row is clocked once in eight
    // cycles and the output is the shift register's, cycle for cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            pointer <= '0;
        end else begin
            pointer <= pointer + 3'd1;
        end
    end

    for (genvar row = 0; row < 8; row++) begin : g_row
        logic row_clock;

        eq_clock_gate u_gate_row (
            .clk         (clk),
            .enable      (pointer == 3'(row) || rst),
            .test_enable (scan_mode),
            .gated_clock (row_clock)
        );

        always_ff @(posedge row_clock) begin
            if (rst) begin
                history[row] <= '0;
            end else begin
                history[row] <= captured;
            end
        end
    end

    // Select by delay
    //
    // The four samples of a delay span two places of the line, the newest
    // being the input register itself.
    assign first = 6'd32 - delay;
    assign low_row = pointer + first[4:2];
    assign low = first[5] ? captured : history[low_row];
    assign high = first[4:2] == 3'd7 ? captured : history[3'(low_row + 3'd1)];
    assign pair = {high, low};

    always_comb begin
        for (int phase = 0; phase < 4; phase++) begin
            selected[phase] = delay > 6'd32 ? '0 : pair[3'(first[1:0]) + 3'(phase)];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            aligned <= '0;
        end else begin
            aligned <= selected;
        end
    end

endmodule
