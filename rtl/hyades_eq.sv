// Hyades-EQ top level

module hyades_eq #(
    parameter int TAPS = 9
) (
    input  logic [23:0] smp_rd0,
    input  logic [23:0] smp_rd1,
    output logic [39:0] eq_sample,
    output logic [3:0]  eq_decision,

    input  logic [3:0]  hz_head,
    input  logic [5:0]  hz_zone,
    input  logic        hz_switch,
    output logic        hz_ready,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic               rst_core_sync_n;
    logic               rst_reg_sync_n;
    logic               rst_core;
    logic               rst_reg;

    logic               request;
    logic               held_write;
    logic [7:0]         held_address;
    logic [31:0]        held_data;
    logic               acknowledge;
    logic [31:0]        read_data;

    logic               tap_adapt;
    logic               target_adapt;
    logic               err_count;
    logic [1:0]         phase;
    logic [5:0]         delay0;
    logic [5:0]         delay1;
    logic               write_tap;
    logic               write_reader;
    logic [3:0]         write_index;
    logic [11:0]        write_data;
    logic               write_g1;
    logic               write_g2;
    logic               write_mu_tap;
    logic               write_mu_target;
    logic               clear_err_sum;
    logic               event_write;
    logic               hold;

    logic               take;
    logic               load_idle;
    logic               loading;
    logic               live;
    logic [9:0]         live_index;
    logic [TAPS*12-1:0] staged_taps0;
    logic [TAPS*12-1:0] staged_taps1;
    logic [11:0]        staged_g1;
    logic [11:0]        staged_g2;
    logic [5:0]         staged_mu_tap;
    logic [5:0]         staged_mu_target;
    logic               port_go;
    logic               port_write;
    logic [9:0]         port_index;
    logic [255:0]       port_data;
    logic [255:0]       read_set;

    logic [23:0]        aligned0;
    logic [23:0]        aligned1;
    logic [39:0]        sum_q;
    logic [TAPS*12-1:0] taps0;
    logic [TAPS*12-1:0] taps1;
    logic [3:0]         decision;
    logic [39:0]        decided_y;
    logic [11:0]        g1;
    logic [11:0]        g2;
    logic [5:0]         mu_tap;
    logic [5:0]         mu_target;
    logic [9:0]         g1_applied;
    logic [9:0]         g2_applied;
    logic [31:0]        err_sum;
    logic               holdoff;
    logic               tap_update;
    logic               target_update;
    logic               update_go;
    logic               update_sign;
    logic [1:0]         update_phase;

    // Synchronize the resets
    eq_reset_sync u_rst_core (
        .clk       (clk_core),
        .rst_pin_n (rst_core_n),
        .rst_n     (rst_core_sync_n)
    );

    eq_reset_sync u_rst_reg (
        .clk       (clk_reg),
        .rst_pin_n (rst_reg_n),
        .rst_n     (rst_reg_sync_n)
    );

    assign rst_core = !rst_core_sync_n;
    assign rst_reg = !rst_reg_sync_n;

    // Register port front end
    eq_regs u_regs (
        .clk          (clk_reg),
        .rst          (rst_reg),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .request      (request),
        .held_write   (held_write),
        .held_address (held_address),
        .held_data    (held_data),
        .acknowledge  (acknowledge),
        .read_data    (read_data)
    );

    // Registers and access engine
    eq_csr #(
        .TAPS (TAPS)
    ) u_csr (
        .clk             (clk_core),
        .rst             (rst_core),
        .scan_mode       (scan_mode),
        .request         (request),
        .held_write      (held_write),
        .held_address    (held_address),
        .held_data       (held_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .tap_adapt       (tap_adapt),
        .target_adapt    (target_adapt),
        .err_count       (err_count),
        .phase           (phase),
        .delay0          (delay0),
        .delay1          (delay1),
        .write_tap       (write_tap),
        .write_reader    (write_reader),
        .write_index     (write_index),
        .write_data      (write_data),
        .write_g1        (write_g1),
        .write_g2        (write_g2),
        .write_mu_tap    (write_mu_tap),
        .write_mu_target (write_mu_target),
        .clear_err_sum   (clear_err_sum),
        .event_write     (event_write),
        .hold            (hold),
        .taps0           (taps0),
        .taps1           (taps1),
        .g1              (g1),
        .g2              (g2),
        .mu_tap          (mu_tap),
        .mu_target       (mu_target),
        .err_sum         (err_sum),
        .holdoff         (holdoff),
        .take            (take),
        .tap_update      (tap_update),
        .target_update   (target_update),
        .live            (live),
        .live_index      (live_index),
        .loading         (loading),
        .port_go         (port_go),
        .port_write      (port_write),
        .port_index      (port_index),
        .port_data       (port_data),
        .read_set        (read_set)
    );

    // Coefficient store
    eq_store #(
        .TAPS (TAPS)
    ) u_store (
        .clk              (clk_core),
        .rst              (rst_core),
        .scan_mode        (scan_mode),
        .hz_head          (hz_head),
        .hz_zone          (hz_zone),
        .hz_switch        (hz_switch),
        .hz_ready         (hz_ready),
        .take             (take),
        .load_idle        (load_idle),
        .loading          (loading),
        .live             (live),
        .live_index       (live_index),
        .taps0            (taps0),
        .taps1            (taps1),
        .g1               (g1),
        .g2               (g2),
        .mu_tap           (mu_tap),
        .mu_target        (mu_target),
        .staged_taps0     (staged_taps0),
        .staged_taps1     (staged_taps1),
        .staged_g1        (staged_g1),
        .staged_g2        (staged_g2),
        .staged_mu_tap    (staged_mu_tap),
        .staged_mu_target (staged_mu_target),
        .port_go          (port_go),
        .port_write       (port_write),
        .port_index       (port_index),
        .port_data        (port_data),
        .read_set         (read_set)
    );

    // Reader alignment
    eq_align u_align0 (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .smp     (smp_rd0),
        .delay   (delay0),
        .aligned (aligned0)
    );

    eq_align u_align1 (
        .clk       (clk_core),
        .rst       (rst_core),
        .scan_mode (scan_mode),
        .smp     (smp_rd1),
        .delay   (delay1),
        .aligned (aligned1)
    );

    // FIR array
    eq_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk          (clk_core),
        .rst          (rst_core),
        .scan_mode    (scan_mode),
        .aligned0     (aligned0),
        .aligned1     (aligned1),
        .sum_q        (sum_q),
        .take         (take),
        .staged_taps0 (staged_taps0),
        .staged_taps1 (staged_taps1),
        .write_tap    (write_tap),
        .write_reader (write_reader),
        .write_index  (write_index),
        .write_data   (write_data),
        .taps0        (taps0),
        .taps1        (taps1),
        .update_go    (update_go),
        .update_sign  (update_sign),
        .update_phase (update_phase),
        .load_idle    (load_idle),
        .mu_tap       (mu_tap),
        .tap_update   (tap_update)
    );

    // Tentative detector
    eq_viterbi u_viterbi (
        .clk        (clk_core),
        .rst        (rst_core),
        .sum_q      (sum_q),
        .g1_applied (g1_applied),
        .g2_applied (g2_applied),
        .decision   (decision),
        .decided_y  (decided_y)
    );

    // Error and adaptation control
    eq_adapt u_adapt (
        .clk              (clk_core),
        .rst              (rst_core),
        .scan_mode        (scan_mode),
        .decision         (decision),
        .decided_y        (decided_y),
        .tap_adapt        (tap_adapt),
        .target_adapt     (target_adapt),
        .err_count        (err_count),
        .phase            (phase),
        .load_idle        (load_idle),
        .take             (take),
        .staged_g1        (staged_g1),
        .staged_g2        (staged_g2),
        .staged_mu_tap    (staged_mu_tap),
        .staged_mu_target (staged_mu_target),
        .hold             (hold),
        .event_write      (event_write),
        .write_g1         (write_g1),
        .write_g2         (write_g2),
        .write_mu_tap     (write_mu_tap),
        .write_mu_target  (write_mu_target),
        .write_data       (write_data),
        .clear_err_sum    (clear_err_sum),
        .g1               (g1),
        .g2               (g2),
        .mu_tap           (mu_tap),
        .mu_target        (mu_target),
        .g1_applied       (g1_applied),
        .g2_applied       (g2_applied),
        .err_sum          (err_sum),
        .holdoff          (holdoff),
        .target_update    (target_update),
        .update_go        (update_go),
        .update_sign      (update_sign),
        .update_phase     (update_phase)
    );

    // Register the outputs
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            eq_sample <= '0;
            eq_decision <= '0;
        end else begin
            eq_sample <= sum_q;
            eq_decision <= decision;
        end
    end

    // Tie off scan until the chains are stitched
    assign scan_out = '0;

endmodule
