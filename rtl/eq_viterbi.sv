// Sliding-block tentative detector

module eq_viterbi (
    input  logic        clk,
    input  logic        rst,
    input  logic [39:0] sum_q,
    input  logic [9:0]  g1_applied,
    input  logic [9:0]  g2_applied,
    output logic [3:0]  decision,
    output logic [39:0] decided_y
);

    // Branch metrics of one sample, hypothesis {b0, b1, b2}
    function automatic logic [7:0][5:0] branch(input logic [9:0] y, input logic [9:0] g1, input logic [9:0] g2);
        logic [11:0] sample;
        logic [11:0] tap1;
        logic [11:0] tap2;
        logic [11:0] difference;
        logic [5:0]  reverse;
        sample = 12'(signed'(y));
        tap1   = 12'(signed'(g1));
        tap2   = 12'(signed'(g2));
        for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
            difference = sample - (hypothesis[2] ? 12'd64 : -12'd64) - (hypothesis[1] ? tap1 : -tap1) - (hypothesis[0] ? tap2 : -tap2);
            reverse    = 6'((hypothesis[2] ? 12'd64 : -12'd64) + (hypothesis[1] ? tap1 : -tap1) + (hypothesis[0] ? tap2 : -tap2) - sample);
            if (difference[11:6] == 6'd0) begin
                branch[hypothesis] = difference[5:0];
            end else if (difference[11:6] == 6'h3F && difference[5:0] != 6'd0) begin
                branch[hypothesis] = reverse;
            end else begin
                branch[hypothesis] = 6'd63;
            end
        end
    endfunction

    function automatic logic [8:0] smaller(input logic [8:0] first, input logic [8:0] second);
        return (second < first) ? second : first;
    endfunction

    // Forward step into state {b0, b1}
    function automatic logic [3:0][8:0] forward_step(input logic [3:0][8:0] metric, input logic [7:0][5:0] branches);
        for (int state = 0; state < 4; state++) begin
            forward_step[state] = smaller(metric[2*state[0]] + 9'(branches[2*state]), metric[2*state[0]+1] + 9'(branches[2*state+1]));
        end
    endfunction

    // Backward step into state {b1, b2}
    function automatic logic [3:0][8:0] backward_step(input logic [3:0][8:0] metric, input logic [7:0][5:0] branches);
        for (int state = 0; state < 4; state++) begin
            backward_step[state] = smaller(metric[state[1]] + 9'(branches[state]), metric[2+state[1]] + 9'(branches[4+state]));
        end
    endfunction

    // Decide one sample from both passes
    //
    // Every state with a[n] = +1 is compared with every state with a[n] = -1
    // as one four-operand sum, to avoid an adder ahead of each comparator.
    function automatic logic decide(input logic [3:0][8:0] forward, input logic [3:0][8:0] backward);
        logic [1:0][1:0]    below;
        logic signed [10:0] difference;
        for (int one = 0; one < 2; one++) begin
            for (int zero = 0; zero < 2; zero++) begin
                difference       = signed'(11'(forward[2+one]) + 11'(backward[2+one]) - 11'(forward[zero]) - 11'(backward[zero]));
                below[one][zero] = difference < 0;
            end
        end
        return (below[0][0] && below[0][1]) || (below[1][0] && below[1][1]);
    endfunction

    // Widen early metrics for the next step
    //
    // The window starts from zero metrics and a branch is at most 63, so a
    // metric is at most 126 after two steps and 252 after four. These are
    // stored without the top bits that stay 0.
    function automatic logic [3:0][8:0] widen_two(input logic [3:0][6:0] metric);
        for (int state = 0; state < 4; state++) begin
            widen_two[state] = 9'(metric[state]);
        end
    endfunction

    function automatic logic [3:0][8:0] widen_four(input logic [3:0][7:0] metric);
        for (int state = 0; state < 4; state++) begin
            widen_four[state] = 9'(metric[state]);
        end
    endfunction

    logic [3:0][7:0][5:0] incoming;
    logic [3:0][3:0][7:0][5:0] metrics;
    logic [3:1][7:0][5:0] late_metrics;
    logic [5:0][39:0] y_line;

    logic [3:0][6:0] forward_w1;
    logic [3:0][7:0] forward_w3;
    logic [3:0][8:0] forward_c0;
    logic [3:0][8:0] forward_c1;
    logic [3:0][8:0] forward_c0_late;
    logic [3:0][8:0] forward_c1_late;
    logic [3:0][8:0] forward_c2;
    logic [3:0][8:0] forward_c3;

    logic [3:0][6:0] backward_l1;
    logic [3:0][7:0] backward_c3;
    logic [3:0][8:0] backward_c2;
    logic [3:0][8:0] backward_c1;
    logic [3:0][7:0] backward_c3_late;
    logic [3:0][8:0] backward_c0;
    logic [3:0][8:0] backward_c1_late;
    logic [3:0][8:0] backward_c2_late;
    logic [3:0][7:0] backward_c3_last;
    logic [3:0][8:0] forward_w1_next;
    logic [3:0][8:0] forward_w3_next;
    logic [3:0][8:0] backward_l1_next;
    logic [3:0][8:0] backward_c3_next;

    // Branch metrics
    always_comb begin
        for (int phase = 0; phase < 4; phase++) begin
            incoming[phase] = branch(sum_q[10*phase +: 10], g1_applied, g2_applied);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            metrics      <= '0;
            late_metrics <= '0;
            y_line       <= '0;
        end else begin
            metrics      <= {metrics[2:0], incoming};
            late_metrics <= metrics[3][3:1];
            y_line       <= {y_line[4:0], sum_q};
        end
    end

    // Add-compare-select, two steps a cycle
    assign forward_w1_next  = forward_step(forward_step('0, metrics[2][0]), metrics[2][1]);
    assign forward_w3_next  = forward_step(forward_step(widen_two(forward_w1), metrics[3][2]), metrics[3][3]);
    assign backward_l1_next = backward_step(backward_step('0, metrics[0][3]), metrics[0][2]);
    assign backward_c3_next = backward_step(backward_step(widen_two(backward_l1), metrics[1][1]), metrics[1][0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            forward_w1       <= '0;
            forward_w3       <= '0;
            forward_c0       <= '0;
            forward_c1       <= '0;
            forward_c0_late  <= '0;
            forward_c1_late  <= '0;
            forward_c2       <= '0;
            forward_c3       <= '0;
            backward_l1      <= '0;
            backward_c3      <= '0;
            backward_c2      <= '0;
            backward_c1      <= '0;
            backward_c3_late <= '0;
            backward_c0      <= '0;
            backward_c1_late <= '0;
            backward_c2_late <= '0;
            backward_c3_last <= '0;
        end else begin
            for (int state = 0; state < 4; state++) begin
                forward_w1[state]  <= forward_w1_next[state][6:0];
                forward_w3[state]  <= forward_w3_next[state][7:0];
                backward_l1[state] <= backward_l1_next[state][6:0];
                backward_c3[state] <= backward_c3_next[state][7:0];
            end

            forward_c0       <= forward_step(widen_four(forward_w3), metrics[3][0]);
            forward_c1       <= forward_step(forward_step(widen_four(forward_w3), metrics[3][0]), metrics[3][1]);
            forward_c0_late  <= forward_c0;
            forward_c1_late  <= forward_c1;
            forward_c2       <= forward_step(forward_c1, late_metrics[2]);
            forward_c3       <= forward_step(forward_step(forward_c1, late_metrics[2]), late_metrics[3]);

            backward_c2      <= backward_step(widen_four(backward_c3), metrics[3][3]);
            backward_c1      <= backward_step(backward_step(widen_four(backward_c3), metrics[3][3]), metrics[3][2]);
            backward_c3_late <= backward_c3;
            backward_c0      <= backward_step(backward_c1, late_metrics[1]);
            backward_c1_late <= backward_c1;
            backward_c2_late <= backward_c2;
            backward_c3_last <= backward_c3_late;
        end
    end

    // Merge and decide
    always_ff @(posedge clk) begin
        if (rst) begin
            decision  <= '0;
            decided_y <= '0;
        end else begin
            decision[0] <= decide(forward_c0_late, backward_c0);
            decision[1] <= decide(forward_c1_late, backward_c1_late);
            decision[2] <= decide(forward_c2, backward_c2_late);
            decision[3] <= decide(forward_c3, widen_four(backward_c3_last));
            decided_y   <= y_line[5];
        end
    end

endmodule
