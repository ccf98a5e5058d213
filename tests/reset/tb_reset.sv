// Reset testbench for unknown outputs

`timescale 1ns/1ps

module tb_reset;

    localparam int CORE_RESET_CYCLES = 50;
    localparam int REG_RESET_CYCLES = 12;
    localparam int RUN_CYCLES = 400;
    // Two edges of reset release and 13 cycles from a sample to its decision
    localparam int PIPELINE_CYCLES = 15;
    localparam logic [23:0] ID_BASE = 24'h484551;

    // Ports

    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_reg_n = 1'b0;
    logic [23:0] smp_rd0 = '0;
    logic [23:0] smp_rd1 = '0;
    logic [3:0] hz_head = '0;
    logic [5:0] hz_zone = '0;
    logic hz_switch = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [7:0] scan_in = '0;

    wire [39:0] eq_sample;
    wire [3:0] eq_decision;
    wire hz_ready;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    hyades_eq dut (
        .smp_rd0     (smp_rd0),
        .smp_rd1     (smp_rd1),
        .eq_sample   (eq_sample),
        .eq_decision (eq_decision),
        .hz_head     (hz_head),
        .hz_zone     (hz_zone),
        .hz_switch   (hz_switch),
        .hz_ready    (hz_ready),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    // The register clock starts 1.3 ns late, since the clocks are asynchronous.
    always #0.4705 clk_core = !clk_core;
    initial begin
        #1.3;
        forever #2 clk_reg = !clk_reg;
    end

    int core_edge = 0;
    int reg_edge = 0;
    int core_release_edge = -1;
    always @(posedge clk_core) core_edge <= core_edge + 1;
    always @(posedge clk_reg) reg_edge <= reg_edge + 1;

    int core_checked = 0;
    int reg_checked = 0;
    int pipeline_x = 0;
    int unknown = 0;
    bit finished = 1'b0;

    // Report an unknown output
    task automatic report_unknown(input string name, input string value, input int clock_edge);
        unknown++;
        if (unknown <= 10) begin
            $display("reset: %s is %s after edge %0d", name, value, clock_edge);
        end
    endtask

    // Check the core outputs
    // Every output is known from the first reset edge (edge 3, the pin being
    // low from the start). eq_sample and eq_decision may be unknown only in the
    // PIPELINE_CYCLES cycles after the reset pin rises.
    always @(negedge clk_core) begin
        if (core_edge >= 3 && !finished) begin
            core_checked++;
            if ($isunknown(hz_ready)) report_unknown("hz_ready", $sformatf("%b", hz_ready), core_edge);
            // Skip scan_out[7], which shows the last flop of chain 7 in function. That flop holds
            // register port data, which keeps its value through a reset by design.
            if ($isunknown(scan_out[6:0])) report_unknown("scan_out", $sformatf("%b", scan_out), core_edge);
            if (core_release_edge >= 0 && core_edge <= core_release_edge + PIPELINE_CYCLES) begin
                if ($isunknown({eq_sample, eq_decision})) pipeline_x++;
            end else begin
                if ($isunknown(eq_sample)) report_unknown("eq_sample", $sformatf("%b", eq_sample), core_edge);
                if ($isunknown(eq_decision)) report_unknown("eq_decision", $sformatf("%b", eq_decision), core_edge);
            end
        end
    end

    // Check the register port outputs from their own first reset edge
    always @(negedge clk_reg) begin
        if (reg_edge >= 3 && !finished) begin
            reg_checked++;
            if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack), reg_edge);
            if ($isunknown(reg_rdata)) report_unknown("reg_rdata", $sformatf("%b", reg_rdata), reg_edge);
        end
    end

    // Drive random samples
    always @(negedge clk_core) begin
        smp_rd0 <= 24'($urandom);
        smp_rd1 <= 24'($urandom);
    end

    // Read one register through the four-phase handshake
    task automatic read_register(input logic [7:0] address, output logic [31:0] data);
        @(negedge clk_reg);
        reg_addr = address;
        reg_write = 1'b0;
        reg_req = 1'b1;
        for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
            if (wait_cycles > 100) begin
                $error("reset: no acknowledge for address %h", address);
                return;
            end
            @(negedge clk_reg);
        end
        data = reg_rdata;
        reg_req = 1'b0;
        for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
            if (wait_cycles > 100) begin
                $error("reset: acknowledge stuck for address %h", address);
                return;
            end
            @(negedge clk_reg);
        end
    endtask

    initial begin
        logic [31:0] id;
        logic [31:0] status;

        // Hold both resets from an unknown start, then release them
        $display("reset: both resets low from the start, all flops unknown");
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(negedge clk_core);
                rst_core_n = 1'b1;
                core_release_edge = core_edge;
                $display("reset: rst_core_n released after core edge %0d", core_edge);
            end
            begin
                repeat (REG_RESET_CYCLES) @(negedge clk_reg);
                rst_reg_n = 1'b1;
                $display("reset: rst_reg_n released after register edge %0d", reg_edge);
            end
        join

        // Run on, with one read of ID and one of address 0x06
        // Address 0x06 is SAT from release 1.1 and unmapped before, so it reads zero in both.
        repeat (RUN_CYCLES / 2) @(negedge clk_core);
        read_register(8'h00, id);
        $display("reset: ID reads %h", id);
        if (id[31:8] !== ID_BASE) begin
            $error("reset: ID reads %h, expected %h in bits 31:8", id, ID_BASE);
        end
        read_register(8'h06, status);
        $display("reset: address 06 reads %h", status);
        if (status !== 32'd0) begin
            unknown++;
            $error("reset: address 06 reads %h, expected 00000000", status);
        end
        repeat (RUN_CYCLES / 2) @(negedge clk_core);
        finished = 1'b1;

        $display("reset: %0d core and %0d register cycles checked, %0d cycles with unknown data in the pipeline window",
                 core_checked, reg_checked, pipeline_x);
        if (unknown == 0) begin
            $display("reset: 1 passed, 0 failed");
        end else begin
            $display("reset: 0 passed, 1 failed");
            $error("reset: %0d unknown outputs", unknown);
        end
        $finish;
    end

endmodule
