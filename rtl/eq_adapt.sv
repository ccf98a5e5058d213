// Error, targets and update control

module eq_adapt (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,

    // Decisions
    input  logic [3:0]  decision,
    input  logic [39:0] decided_y,

    // Control
    input  logic        tap_adapt,
    input  logic        target_adapt,
    input  logic        err_count,
    input  logic [1:0]  phase,
    input  logic        load_idle,
    input  logic        take,
    input  logic        hold,
    input  logic        event_write,

    // Staged set and port writes
    input  logic [11:0] staged_g1,
    input  logic [11:0] staged_g2,
    input  logic [5:0]  staged_mu_tap,
    input  logic [5:0]  staged_mu_target,
    input  logic        write_g1,
    input  logic        write_g2,
    input  logic        write_mu_tap,
    input  logic        write_mu_target,
    input  logic [11:0] write_data,
    input  logic        clear_err_sum,

    // Live values
    output logic [11:0] g1,
    output logic [11:0] g2,
    output logic [5:0]  mu_tap,
    output logic [5:0]  mu_target,
    output logic [9:0]  g1_applied,
    output logic [9:0]  g2_applied,
    output logic [31:0] err_sum,
    output logic        holdoff,
    output logic        target_update,

    // Tap update command
    output logic        update_go,
    output logic        update_sign,
    output logic [1:0]  update_phase
);

    logic [3:0]       counter;
    logic             enabled;
    logic [1:0]       previous;
    logic [5:0]       bits;
    logic [3:0][12:0] error;
    logic [3:0]       negative;
    logic [14:0]      block_sum;
    logic [12:0]      block_magnitude;
    logic             block_valid;
    logic [32:0]      sum_next;
    logic             sum_enable;
    logic             sum_clock;
    logic             error_enable;
    logic             error_clock;
    logic             target_go;
    logic             target_plus1;
    logic             target_plus2;
    logic             copy_enable;
    logic             copy_clock;
    logic             copy_go;
    logic             copy_plus1;
    logic             copy_plus2;
    logic             target_enable;
    logic             target_clock;
    logic [11:0]      stepped_g1;
    logic [11:0]      stepped_g2;

    assign g1_applied = g1[11:2];
    assign g2_applied = g2[11:2];

    // Hold-off counter
    always_ff @(posedge clk) begin
        if (rst) begin
            counter <= 4'd15;
        end else if (take || event_write) begin
            counter <= 4'd15;
        end else if (counter != 4'd0) begin
            counter <= counter - 4'd1;
        end
    end

    assign holdoff = counter != 4'd0;
    assign enabled = counter == 4'd0 && !hold && load_idle;

    // Keep the last block's late decisions
    always_ff @(posedge clk) begin
        if (rst) begin
            previous <= '0;
        end else begin
            previous <= decision[3:2];
        end
    end

    // Error of every phase
    assign bits = {decision, previous};

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            error[p] = 13'(signed'(decided_y[10*p +: 10]))
                     + (bits[p+2] ? -13'd64 : 13'd64)
                     + (13'(signed'(g1_applied)) ^ {13{bits[p+1]}}) + 13'(bits[p+1])
                     + (13'(signed'(g2_applied)) ^ {13{bits[p]}}) + 13'(bits[p]);
            negative[p] = error[p][12];
        end
    end

    // Sum the magnitudes of the block
    //
    // An error is at most 1600 in magnitude, so the block sum stays below
    // 8192 and its register drops the two top bits.
    always_comb begin
        block_sum = '0;
        for (int p = 0; p < 4; p++) begin
            block_sum = block_sum + 15'(error[p] ^ {13{negative[p]}}) + 15'(negative[p]);
        end
    end

    // Error stage
    //
    // ERR_COUNT runs the stage as adaptation does, so that ERR_SUM counts a
    // frozen set. The update, copy and SAT paths take their own conditions.
    assign error_enable = rst || tap_adapt || target_adapt || err_count;

    eq_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (error_enable),
        .test_enable (scan_mode),
        .gated_clock (error_clock)
    );

    always_ff @(posedge error_clock) begin
        if (rst) begin
            update_sign     <= 1'b0;
            update_phase    <= '0;
            target_plus1    <= 1'b0;
            target_plus2    <= 1'b0;
            block_magnitude <= '0;
        end else begin
            update_sign     <= negative[phase];
            update_phase    <= phase;
            target_plus1    <= negative[phase] ^ bits[phase+1];
            target_plus2    <= negative[phase] ^ bits[3'(phase)];
            block_magnitude <= block_sum[12:0];
        end
    end

    // Mark blocks taken while adaptation or ERR_COUNT is on
    always_ff @(posedge clk) begin
        if (rst) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= tap_adapt || target_adapt || err_count;
        end
    end

    // Accumulate the error sum
    //
    // The add has a stage of its own, a cycle after the error, because the
    // error, its magnitude and a 32-bit saturating add do not fit one cycle.
    assign sum_next = {1'b0, err_sum} + 33'(block_magnitude);
    assign sum_enable = rst || block_valid || clear_err_sum;

    eq_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_enable),
        .test_enable (scan_mode),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        if (rst || clear_err_sum) begin
            err_sum <= '0;
        end else if (sum_next[32]) begin
            err_sum <= '1;
        end else begin
            err_sum <= sum_next[31:0];
        end
    end

    // Central update decision
    always_ff @(posedge clk) begin
        if (rst) begin
            update_go <= 1'b0;
            target_go <= 1'b0;
        end else begin
            update_go <= tap_adapt && enabled;
            target_go <= target_adapt && enabled;
        end
    end

    // Copy the target command
    assign copy_enable = rst || target_go || copy_go;

    eq_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_enable),
        .test_enable (scan_mode),
        .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        if (rst) begin
            copy_go    <= 1'b0;
            copy_plus1 <= 1'b0;
            copy_plus2 <= 1'b0;
        end else begin
            copy_go    <= target_go;
            copy_plus1 <= target_plus1;
            copy_plus2 <= target_plus2;
        end
    end

    // Step the targets
    function automatic logic [11:0] step(input logic [11:0] value, input logic raise, input logic [5:0] mu);
        logic signed [12:0] moved;
        moved = raise ? 13'(signed'(value)) + 13'(mu) : 13'(signed'(value)) - 13'(mu);
        if (moved > 13'sd2047) begin
            return 12'h7FF;
        end else if (moved < -13'sd2048) begin
            return 12'h800;
        end else begin
            return moved[11:0];
        end
    endfunction

    assign stepped_g1 = step(g1, copy_plus1, mu_target);
    assign stepped_g2 = step(g2, copy_plus2, mu_target);

    // Target registers
    assign target_update = copy_go && load_idle;
    assign target_enable = rst || take || write_g1 || write_g2 || write_mu_tap || write_mu_target || target_update;

    eq_clock_gate u_target_gate (
        .clk         (clk),
        .enable      (target_enable),
        .test_enable (scan_mode),
        .gated_clock (target_clock)
    );

    always_ff @(posedge target_clock) begin
        if (rst) begin
            g1        <= '0;
            g2        <= '0;
            mu_tap    <= '0;
            mu_target <= '0;
        end else if (take) begin
            g1        <= staged_g1;
            g2        <= staged_g2;
            mu_tap    <= staged_mu_tap;
            mu_target <= staged_mu_target;
        end else begin
            if (write_g1) begin
                g1 <= write_data;
            end else if (target_update) begin
                g1 <= stepped_g1;
            end

            if (write_g2) begin
                g2 <= write_data;
            end else if (target_update) begin
                g2 <= stepped_g2;
            end

            if (write_mu_tap) begin
                mu_tap <= write_data[5:0];
            end

            if (write_mu_target) begin
                mu_target <= write_data[5:0];
            end
        end
    end

endmodule
