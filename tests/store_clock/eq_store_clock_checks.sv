// Store macro clock checks

package eq_store_clock_totals;

    int macros = 0;
    int reported = 0;
    int cycles = 0;
    int clocked = 0;
    int accesses = 0;
    int reset_cycles = 0;
    int reset_clocked = 0;
    int errors = 0;

endpackage

module eq_store_clock_checks (
    input  logic macro_clock,
    input  logic chip_enable,
    input  logic core_clock,
    input  logic core_in_reset,
    input  logic test_enable
);

    localparam int SHOWN_ERRORS = 3;

    string name;
    int core_edge = 0;

    int cycles = 0;
    int clocked = 0;
    int accesses = 0;
    int reset_cycles = 0;
    int reset_clocked = 0;
    int unclocked_accesses = 0;
    int idle_clocks = 0;
    int unknown_enables = 0;

    // State of the last core edge
    logic rose = 1'b0;
    logic edge_seen = 1'b0;
    logic enable_at_edge;
    logic reset_at_edge;
    logic test_at_edge;

    // Name the macro by its place in the store
    function automatic int find(input string text, input string part);
        for (int start = 0; start + part.len() <= text.len(); start++)
            if (text.substr(start, start + part.len() - 1) == part)
                return start;
        return -1;
    endfunction

    initial begin
        int first;
        int last;
        name = $sformatf("%m");
        first = find(name, "u_store.");
        last = find(name, ".u_sram");
        if (first >= 0 && last > first)
            name = name.substr(first, last - 1);
        eq_store_clock_totals::macros++;
    end

    // Record a rise of the macro clock in the core clock's high phase
    //
    // The gate passes the core edge some deltas late, so the rise is only
    // recorded here and judged at the core clock's next falling edge. A rise
    // in the low phase is left to the gate checks.
    always @(posedge macro_clock) begin
        if (macro_clock === 1'b1 && core_clock === 1'b1)
            rose = 1'b1;
    end

    // Sample the enable and the reset at the core edge
    //
    // Both change only after the edge's nonblocking updates, so this block
    // reads the values that the edge acts on.
    always @(posedge core_clock) begin
        core_edge++;
        enable_at_edge = chip_enable;
        reset_at_edge = core_in_reset;
        test_at_edge = test_enable;
        edge_seen = 1'b1;
    end

    // Judge the last core edge
    always @(negedge core_clock) begin
        if (edge_seen && test_at_edge === 1'b0) begin
            if (reset_at_edge === 1'b1) begin
                reset_cycles++;
                if (rose)
                    reset_clocked++;
            end else if (reset_at_edge === 1'b0) begin
                cycles++;
                if (rose)
                    clocked++;
                if (enable_at_edge === 1'b1)
                    accesses++;

                if (enable_at_edge === 1'b1 && !rose) begin
                    unclocked_accesses++;
                    if (unclocked_accesses <= SHOWN_ERRORS)
                        $error("%m: access without a macro clock at core edge %0d", core_edge);
                end
                if (enable_at_edge === 1'b0 && rose) begin
                    idle_clocks++;
                    if (idle_clocks <= SHOWN_ERRORS)
                        $error("%m: idle macro clock at core edge %0d, chip enable low out of reset", core_edge);
                end
                if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1) begin
                    unknown_enables++;
                    if (unknown_enables <= SHOWN_ERRORS)
                        $error("%m: unknown chip enable %b at core edge %0d, out of reset", enable_at_edge, core_edge);
                end
            end
        end
        rose = 1'b0;
        edge_seen = 1'b0;
    end

    // Print the counts of this macro, then the totals after the last one
    final begin
        int macro_errors;
        macro_errors = unclocked_accesses + idle_clocks + unknown_enables;
        $display("store_clock: %s %0d clocked of %0d cycles, %0d accesses, %0d of %0d reset cycles clocked%s",
                 name, clocked, cycles, accesses, reset_clocked, reset_cycles,
                 macro_errors == 0 ? "" :
                 $sformatf(", %0d unclocked accesses, %0d idle clocks, %0d unknown enables",
                           unclocked_accesses, idle_clocks, unknown_enables));

        eq_store_clock_totals::cycles += cycles;
        eq_store_clock_totals::clocked += clocked;
        eq_store_clock_totals::accesses += accesses;
        eq_store_clock_totals::reset_cycles += reset_cycles;
        eq_store_clock_totals::reset_clocked += reset_clocked;
        eq_store_clock_totals::errors += macro_errors;
        eq_store_clock_totals::reported++;
        if (eq_store_clock_totals::reported == eq_store_clock_totals::macros)
            $display("store_clock: total of %0d macros %0d clocked of %0d macro cycles, %0d accesses, %0d of %0d reset cycles clocked, %0d errors",
                     eq_store_clock_totals::macros, eq_store_clock_totals::clocked, eq_store_clock_totals::cycles,
                     eq_store_clock_totals::accesses, eq_store_clock_totals::reset_clocked,
                     eq_store_clock_totals::reset_cycles, eq_store_clock_totals::errors);
    end

endmodule

// One bank a cycle
//
// A set is read or written in one macro cycle by the four macros of its bank,
// so at any core edge at most one bank's chip enables are high, and then all
// four of them.
module eq_store_bank_checks (
    input  logic [15:0] chip_enables,
    input  logic        core_clock,
    input  logic        core_in_reset,
    input  logic        test_enable
);

    localparam int SHOWN_ERRORS = 3;

    int core_edge = 0;
    int errors = 0;

    always @(posedge core_clock) begin
        logic [15:0] enables;
        int banks;
        core_edge++;
        enables = chip_enables;
        banks = 0;
        // An unknown enable is left to the macro's own check
        if (test_enable === 1'b0 && core_in_reset === 1'b0 && !$isunknown(enables)) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (enables[4*bank +: 4] !== 4'b0000)
                    banks++;
                if (enables[4*bank +: 4] !== 4'b0000 && enables[4*bank +: 4] !== 4'b1111) begin
                    errors++;
                    if (errors <= SHOWN_ERRORS)
                        $error("%m: bank %0d chip enables %b at core edge %0d, not all four alike", bank,
                               enables[4*bank +: 4], core_edge);
                end
            end
            if (banks > 1) begin
                errors++;
                if (errors <= SHOWN_ERRORS)
                    $error("%m: bank chip enables %b at core edge %0d, more than one bank", enables, core_edge);
            end
        end
    end

    final begin
        eq_store_clock_totals::errors += errors;
        if (errors != 0)
            $display("store_clock: %0d bank errors", errors);
    end

endmodule

// The model's reset synchronizer stands for the core's own, as in the gate checks.
bind fakeram_256x64 eq_store_clock_checks u_store_clock_checks (
    .macro_clock   (clk),
    .chip_enable   (ce_in),
    .core_clock    (hyades_eq.clk_core),
    .core_in_reset (!tb_hyades_eq.model.core_reset_sync),
    .test_enable   (hyades_eq.scan_mode)
);

bind eq_store eq_store_bank_checks u_store_clock_checks (
    .chip_enables  ({g_bank[3].g_slice[3].u_sram.chip_enable, g_bank[3].g_slice[2].u_sram.chip_enable,
                     g_bank[3].g_slice[1].u_sram.chip_enable, g_bank[3].g_slice[0].u_sram.chip_enable,
                     g_bank[2].g_slice[3].u_sram.chip_enable, g_bank[2].g_slice[2].u_sram.chip_enable,
                     g_bank[2].g_slice[1].u_sram.chip_enable, g_bank[2].g_slice[0].u_sram.chip_enable,
                     g_bank[1].g_slice[3].u_sram.chip_enable, g_bank[1].g_slice[2].u_sram.chip_enable,
                     g_bank[1].g_slice[1].u_sram.chip_enable, g_bank[1].g_slice[0].u_sram.chip_enable,
                     g_bank[0].g_slice[3].u_sram.chip_enable, g_bank[0].g_slice[2].u_sram.chip_enable,
                     g_bank[0].g_slice[1].u_sram.chip_enable, g_bank[0].g_slice[0].u_sram.chip_enable}),
    .core_clock    (hyades_eq.clk_core),
    .core_in_reset (!tb_hyades_eq.model.core_reset_sync),
    .test_enable   (hyades_eq.scan_mode)
);
