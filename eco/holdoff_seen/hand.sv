// SAT read of HOLDOFF_SEEN

// The release reads zero at SAT bit 11, so read_data[11] takes HOLDOFF_SEEN
// ORed into its old next state when an executed read of SAT captures.
module hand_patch (
    input  logic       old_next,
    input  logic       request_n,
    input  logic [1:0] engine_n,
    input  logic [1:0] settle_n,
    input  logic [1:0] store_state_n,
    input  logic       reset_n_n,
    input  logic       write_n,
    input  logic [7:0] address_n,
    input  logic       seen_n,
    output logic       new_next
);

    logic execute;
    logic read_sat;

    // Register outputs are inverted (QN)
    assign execute = ~engine_n == 2'd1 && ~settle_n == 2'd0 && ~store_state_n == 2'd0 && !reset_n_n;
    assign read_sat = !request_n && execute && write_n && ~address_n == 8'h06;
    assign new_next = old_next || (read_sat && !seen_n);

endmodule
