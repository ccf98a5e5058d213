// Clock gate checks

module eq_gate_checks (
    input  logic enable,
    input  logic test_enable,
    input  logic gated_clock,
    input  logic core_clock,
    input  logic core_in_reset,
    input  logic adapting
);

    // The bind reaches every gate, so the error stage's gate is found by its
    // instance path.
    string path;
    logic error_stage = 1'b0;

    function automatic logic path_has(input string text, input string part);
        for (int start = 0; start + part.len() <= text.len(); start++)
            if (text.substr(start, start + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        path = $sformatf("%m");
        error_stage = path_has(path, "u_adapt.u_error_gate");
    end

    // Every gate passes the rising edge of the core clock
    always @(posedge gated_clock) begin
        if (gated_clock === 1'b1)
            assert (core_clock === 1'b1) else $error("%m: gated clock rose while the core clock was low");
    end

    always @(negedge core_clock) begin
        if (test_enable === 1'b0) begin
            // Open in reset, so that gated registers take their reset
            if (core_in_reset === 1'b1)
                assert (enable === 1'b1) else $error("%m: gate closed in a core reset cycle");

            // Error stage clocked exactly while adaptation or ERR_COUNT is on
            if (error_stage && core_in_reset === 1'b0)
                assert (enable === adapting)
                    else $error("%m: error stage gate enable %b with %s", enable,
                                adapting ? "adaptation or ERR_COUNT on" : "adaptation and ERR_COUNT off");
        end
    end

endmodule

// The model's CTRL and reset synchronizer stand for the core's own.
bind eq_clock_gate eq_gate_checks u_gate_checks (
    .enable        (enable),
    .test_enable   (test_enable),
    .gated_clock   (gated_clock),
    .core_clock    (hyades_eq.clk_core),
    .core_in_reset (!tb_hyades_eq.model.core_reset_sync),
    .adapting      (tb_hyades_eq.model.ctrl[1:0] != 2'b00 || tb_hyades_eq.model.ctrl[4])
);
