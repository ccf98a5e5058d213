// Hand-off read-back top

module hyades_top (
    input  [23:0] smp_rd0,
    input  [23:0] smp_rd1,
    output [39:0] eq_sample,
    output [3:0]  eq_decision,
    input  [3:0]  hz_head,
    input  [5:0]  hz_zone,
    input         hz_switch,
    output        hz_ready,
    input         reg_req,
    input         reg_write,
    input  [7:0]  reg_addr,
    input  [31:0] reg_wdata,
    output        reg_ack,
    output [31:0] reg_rdata,
    input         clk_reg,
    input         rst_reg_n,
    input         clk_core,
    input         rst_core_n,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    hyades_eq u_equalizer (
        .smp_rd0(smp_rd0),
        .smp_rd1(smp_rd1),
        .eq_sample(eq_sample),
        .eq_decision(eq_decision),
        .hz_head(hz_head),
        .hz_zone(hz_zone),
        .hz_switch(hz_switch),
        .hz_ready(hz_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
