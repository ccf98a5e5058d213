// Reset synchronizer

module eq_reset_sync (
    input  logic clk,
    input  logic rst_pin_n,
    output logic rst_n
);

    logic first_stage;

    // Assert and release on the clock
    //
    // Both flops sample the pin on the clock and have no asynchronous clear,
    // so a reset takes its first edge three edges after the pin falls.
    always_ff @(posedge clk) begin
        first_stage <= rst_pin_n;
        rst_n <= first_stage;
    end

endmodule
