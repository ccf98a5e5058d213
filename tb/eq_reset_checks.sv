// Reset value checks

module eq_align_reset_checks (
    input  logic             clk,
    input  logic             rst,
    input  logic [23:0]      captured,
    input  logic [7:0][23:0] history,
    input  logic [23:0]      aligned
);

    logic reset_edge = 1'b0;

    always @(posedge clk)
        reset_edge <= rst;

    // Input registers and alignment history
    always @(negedge clk) begin
        if (reset_edge === 1'b1) begin
            assert (captured === '0) else $error("%m: input register %h after a reset edge", captured);
            assert (history === '0) else $error("%m: alignment history %h after a reset edge", history);
            assert (aligned === '0) else $error("%m: aligned samples %h after a reset edge", aligned);
        end
    end

endmodule

module eq_viterbi_reset_checks (
    input  logic                       clk,
    input  logic                       rst,
    input  logic [3:0][3:0][7:0][5:0]  metrics,
    input  logic [3:1][7:0][5:0]       late_metrics,
    input  logic [5:0][39:0]           y_line,
    input  logic [3:0]                 decision,
    input  logic [39:0]                decided_y
);

    logic reset_edge = 1'b0;

    always @(posedge clk)
        reset_edge <= rst;

    // Branch metrics, sample line and decisions
    always @(negedge clk) begin
        if (reset_edge === 1'b1) begin
            assert (metrics === '0) else $error("%m: branch metrics %h after a reset edge", metrics);
            assert (late_metrics === '0) else $error("%m: late branch metrics %h after a reset edge", late_metrics);
            for (int stage = 0; stage < 6; stage++)
                assert (y_line[stage] === '0)
                    else $error("%m: sample line stage %0d is %h after a reset edge", stage, y_line[stage]);
            assert (decision === '0) else $error("%m: decisions %b after a reset edge", decision);
            assert (decided_y === '0) else $error("%m: decided samples %h after a reset edge", decided_y);
        end
    end

endmodule

module eq_adapt_reset_checks (
    input  logic        clk,
    input  logic        rst,
    input  logic [1:0]  previous,
    input  logic        update_sign,
    input  logic [1:0]  update_phase,
    input  logic        target_plus1,
    input  logic        target_plus2,
    input  logic [12:0] block_magnitude,
    input  logic        block_valid,
    input  logic [31:0] err_sum,
    input  logic        update_go,
    input  logic        target_go,
    input  logic        copy_go,
    input  logic        copy_plus1,
    input  logic        copy_plus2,
    input  logic [11:0] g1,
    input  logic [11:0] g2,
    input  logic [5:0]  mu_tap,
    input  logic [5:0]  mu_target,
    input  logic        holdoff
);

    logic reset_edge = 1'b0;

    always @(posedge clk)
        reset_edge <= rst;

    always @(negedge clk) begin
        if (reset_edge === 1'b1) begin
            // Error stage, gated
            assert (update_sign === 1'b0 && update_phase === '0 && target_plus1 === 1'b0 && target_plus2 === 1'b0)
                else $error("%m: error signs %b %b %b %b after a reset edge", update_sign, update_phase, target_plus1, target_plus2);
            assert (block_magnitude === '0)
                else $error("%m: block error magnitude %0d after a reset edge", block_magnitude);
            assert (previous === '0) else $error("%m: previous decisions %b after a reset edge", previous);

            // Error sum
            assert (block_valid === 1'b0) else $error("%m: block marked for the error sum after a reset edge");
            assert (err_sum === '0) else $error("%m: ERR_SUM %h after a reset edge", err_sum);

            // Update commands
            assert (update_go === 1'b0 && target_go === 1'b0)
                else $error("%m: update command %b %b after a reset edge", update_go, target_go);
            assert (copy_go === 1'b0 && copy_plus1 === 1'b0 && copy_plus2 === 1'b0)
                else $error("%m: target command copy %b %b %b after a reset edge", copy_go, copy_plus1, copy_plus2);

            // Live targets and steps
            assert (g1 === '0 && g2 === '0 && mu_tap === '0 && mu_target === '0)
                else $error("%m: targets %h %h and steps %h %h after a reset edge", g1, g2, mu_tap, mu_target);
            assert (holdoff === 1'b1) else $error("%m: HOLDOFF low after a reset edge");
        end
    end

endmodule

bind eq_align eq_align_reset_checks u_reset_checks (
    .clk      (clk),
    .rst      (rst),
    .captured (captured),
    .history  (history),
    .aligned  (aligned)
);

bind eq_viterbi eq_viterbi_reset_checks u_reset_checks (
    .clk          (clk),
    .rst          (rst),
    .metrics      (metrics),
    .late_metrics (late_metrics),
    .y_line       (y_line),
    .decision     (decision),
    .decided_y    (decided_y)
);

bind eq_adapt eq_adapt_reset_checks u_reset_checks (
    .clk             (clk),
    .rst             (rst),
    .previous        (previous),
    .update_sign     (update_sign),
    .update_phase    (update_phase),
    .target_plus1    (target_plus1),
    .target_plus2    (target_plus2),
    .block_magnitude (block_magnitude),
    .block_valid     (block_valid),
    .err_sum         (err_sum),
    .update_go       (update_go),
    .target_go       (target_go),
    .copy_go         (copy_go),
    .copy_plus1      (copy_plus1),
    .copy_plus2      (copy_plus2),
    .g1              (g1),
    .g2              (g2),
    .mu_tap          (mu_tap),
    .mu_target       (mu_target),
    .holdoff         (holdoff)
);
