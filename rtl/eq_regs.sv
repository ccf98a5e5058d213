// Register port front end

module eq_regs (
    input  logic        clk,
    input  logic        rst,

    // Port
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    // Core side
    output logic        request,
    output logic        held_write,
    output logic [7:0]  held_address,
    output logic [31:0] held_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data
);

    logic acknowledge_sync;
    logic captured;
    logic capture;
    logic release_request;

    // Synchronize the acknowledge
    eq_sync u_ack_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Capture a new request
    assign capture = !rst && !captured && !request && reg_req && !acknowledge_sync;
    assign release_request = reg_ack && !reg_req;

    // Hold the access through a reset
    //
    // These registers have no reset on purpose. The core may still execute a
    // request that it saw before this domain was reset.
    always_ff @(posedge clk) begin
        if (capture) begin
            held_write <= reg_write;
            held_address <= reg_addr;
            held_data <= reg_wdata;
        end
    end

    // Run the handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            captured <= 1'b0;
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            captured <= capture;
            if (captured) begin
                request <= 1'b1;
            end else if (release_request) begin
                request <= 1'b0;
            end
            if (request && !reg_ack && acknowledge_sync) begin
                reg_ack <= 1'b1;
                reg_rdata <= read_data;
            end else if (release_request) begin
                reg_ack <= 1'b0;
            end
        end
    end

endmodule
