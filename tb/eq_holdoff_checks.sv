// Hold-off checks on the update commands

module eq_holdoff_checks (
    input  logic        clk,
    input  logic        rst,
    input  logic        update_go,
    input  logic        target_go,
    input  logic        request,
    input  logic        acknowledge,
    input  logic        held_write,
    input  logic [7:0]  held_address,
    input  logic [31:0] held_data,
    input  logic        hz_switch,
    input  logic        hz_ready,
    input  logic [3:0]  hz_head,
    input  logic [5:0]  hz_zone
);

    localparam int HOLDOFF_EDGES = 17;

    // Request as the core's synchronizer sees it
    logic request_meta = 1'b0;
    logic request_sync = 1'b0;

    always @(posedge clk) begin
        request_meta <= request;
        request_sync <= request_meta;
    end

    // A command in cycle k reaches the taps' copies at edge k+1 and updates at k+2
    int now = 0;
    logic armed = 1'b0;
    logic command_before = 1'b0;
    int last_event = -100;
    int write_last = -100;
    logic [7:0] window_address = '0;
    int window_taken = 0;

    logic busy = 1'b0;
    int taken_edge = 0;
    logic access_write = 1'b0;
    logic [7:0] access_address = '0;
    logic [31:0] access_data = '0;

    int load_cycle = 0;
    logic [9:0] load_index = '0;
    logic live = 1'b0;
    logic [9:0] live_index = '0;

    function automatic logic holdoff_write();
        if (!access_write)
            return 1'b0;
        if (access_address inside {8'h01, 8'h02, 8'h12, 8'h13, [8'h20:8'h28], [8'h30:8'h38]})
            return 1'b1;
        return access_address == 8'h05 && access_data[16] && live && access_data[9:0] == live_index;
    endfunction

    // Cycle k: check the update of edge k+1, then step to edge k+1
    always @(negedge clk) begin
        if (armed && rst === 1'b0 && command_before === 1'b1) begin
            assert (now + 1 > last_event + HOLDOFF_EDGES)
                else $error("%m: update commanded for edge %0d, %0d edges after the set load or reset at edge %0d",
                            now + 1, now + 1 - last_event, last_event);
            assert (!(busy && holdoff_write() && now + 1 >= taken_edge + 4) && now + 1 > write_last)
                else $error("%m: update commanded for edge %0d, in the hold-off of the write of 0x%02h taken at edge %0d",
                            now + 1, busy ? access_address : window_address, busy ? taken_edge : window_taken);
        end
        command_before = update_go || target_go;

        if (rst === 1'b1) begin
            armed = 1'b1;
            busy = 1'b0;
            load_cycle = 0;
            live = 1'b0;
            live_index = '0;
            write_last = -100;
            last_event = now + 1;
        end else begin
            // Access engine
            if (busy && now + 1 >= taken_edge + 3 && !(load_cycle inside {[1:3]})) begin
                if (holdoff_write()) begin
                    write_last = now + 1 + HOLDOFF_EDGES;
                    window_address = access_address;
                    window_taken = taken_edge;
                    if (now + 1 > taken_edge + 3)
                        $display("hold-off check: write of 0x%02h taken at edge %0d held back by a set load to edge %0d",
                                 access_address, taken_edge, now + 1);
                end
                busy = 1'b0;
            end else if (!busy && request_sync === 1'b1 && acknowledge === 1'b0) begin
                busy = 1'b1;
                taken_edge = now + 1;
                access_write = held_write;
                access_address = held_address;
                access_data = held_data;
            end

            // Set load, whose edge 4 is an event
            if (load_cycle == 3) begin
                live = 1'b1;
                live_index = load_index;
                last_event = now + 1;
            end
            if (hz_switch === 1'b1 && hz_ready === 1'b1) begin
                load_cycle = 1;
                load_index = {hz_head, hz_zone};
            end else begin
                load_cycle = load_cycle == 3 ? 0 : load_cycle == 0 ? 0 : load_cycle + 1;
            end
        end
        now++;
    end

endmodule

bind eq_adapt eq_holdoff_checks u_holdoff_checks (
    .clk          (clk),
    .rst          (rst),
    .update_go    (update_go),
    .target_go    (target_go),
    .request      (hyades_eq.request),
    .acknowledge  (hyades_eq.acknowledge),
    .held_write   (hyades_eq.held_write),
    .held_address (hyades_eq.held_address),
    .held_data    (hyades_eq.held_data),
    .hz_switch    (hyades_eq.hz_switch),
    .hz_ready     (hyades_eq.hz_ready),
    .hz_head      (hyades_eq.hz_head),
    .hz_zone      (hyades_eq.hz_zone)
);
