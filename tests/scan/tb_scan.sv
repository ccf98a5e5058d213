// Scan shift testbench

`timescale 1ns/1ps

module tb_scan;

    localparam int CHAINS = 8;
    localparam int REG_CHAIN = 7;
    localparam int MAX_LENGTH = 2048;
    localparam int EXTRA_BITS = 64;

    // Ports

    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;
    logic [23:0] smp_rd0 = '0;
    logic [23:0] smp_rd1 = '0;
    logic [3:0] hz_head = '0;
    logic [5:0] hz_zone = '0;
    logic hz_switch = 1'b0;
    logic reg_req = 1'b0;
    logic reg_write = 1'b0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic scan_en = 1'b1;
    logic scan_mode = 1'b1;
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

    // Shift clocks
    // Both run at the 100 MHz shift rate. The register clock is offset by 3 ns
    // because the two clocks are asynchronous.
    always #5 clk_core = !clk_core;
    initial begin
        #3;
        forever #5 clk_reg = !clk_reg;
    end

    int length [CHAINS];
    int checked [CHAINS];
    int errors [CHAINS];
    logic pattern [CHAINS][$];
    bit done [CHAINS];

    // Read the chain lengths
    task automatic read_chains(input string path);
        int file;
        int chain;
        int position;
        string line;
        string name;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open %s", path);
        end
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#") begin
                continue;
            end
            if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || chain < 0 || chain >= CHAINS) begin
                $fatal(1, "scan: bad line in %s: %s", path, line);
            end
            if (position != length[chain]) begin
                $fatal(1, "scan: chain %0d position %0d out of order in %s", chain, position, path);
            end
            length[chain]++;
        end
        $fclose(file);
    endtask

    // Shift one chain and compare its output
    // A bit driven at falling edge n is on scan_out at falling edge n + length.
    // The scan flops have only QN, so every flop inverts and a chain of odd
    // length returns the complement.
    task automatic shift_chain(input int chain);
        int cycles;
        logic expected;
        logic bit_in;
        cycles = 2 * length[chain] + EXTRA_BITS;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (chain == REG_CHAIN) begin
                @(negedge clk_reg);
            end else begin
                @(negedge clk_core);
            end
            if (cycle >= length[chain]) begin
                expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (errors[chain] <= 5) begin
                        $display("scan: chain %0d cycle %0d: scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            bit_in = 1'($urandom);
            pattern[chain].push_back(bit_in);
            scan_in[chain] = bit_in;
        end
        done[chain] = 1'b1;
    endtask

    // Run every chain at once
    initial begin
        string path;
        int failed;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: give the chain file with +chains=PATH");
        end
        read_chains(path);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0 || length[chain] > MAX_LENGTH) begin
                $fatal(1, "scan: chain %0d has %0d flops", chain, length[chain]);
            end
        end
        $display("scan: shifting %0d chains from %s", CHAINS, path);

        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int index = chain;
                shift_chain(index);
            join_none
        end
        wait (done.and());

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong: %s",
                     chain, length[chain], length[chain][0] ? "inverting" : "not inverting",
                     checked[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
            if (errors[chain] != 0) begin
                failed++;
            end
        end
        $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
        if (failed != 0) begin
            $error("scan: %0d chains failed", failed);
        end
        $finish;
    end

endmodule
