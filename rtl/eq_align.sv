// Reader alignment delay

module eq_align (
    input  logic        clk,
    input  logic        rst,
    input  logic [23:0] smp,
    input  logic [5:0]  delay,
    output logic [23:0] aligned
);

    logic [23:0]      captured;
    logic [7:0][23:0] history;
    logic [35:0][5:0] line;
    logic [3:0][5:0]  selected;

    // Input register and history
    always_ff @(posedge clk) begin
        if (rst) begin
            captured <= '0;
            history  <= '0;
        end else begin
            captured <= smp;
            history  <= {captured, history[7:1]};
        end
    end

    // Select by delay
    //
    // Each delay picks a fixed line entry, so no index can leave the line.
    assign line = {captured, history};

    always_comb begin
        for (int phase = 0; phase < 4; phase++) begin
            selected[phase] = '0;
            for (int shift = 0; shift <= 32; shift++) begin
                if (delay == 6'(shift)) begin
                    selected[phase] = line[32 + phase - shift];
                end
            end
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
