// ERR_COUNT on spare cells

module hand_patch (
    input  logic old_next,
    input  logic read_execute,
    input  logic control_address,
    input  logic identity_address_n,
    input  logic write_enable,
    input  logic data_n,
    input  logic reset_n_n,
    input  logic count_n,
    input  logic old_valid,
    input  logic old_enable,
    output logic count_next,
    output logic new_next,
    output logic new_valid,
    output logic new_enable
);

    logic reset;
    logic write_control;

    // Register outputs are inverted (QN)
    assign reset = reset_n_n;

    // Write ERR_COUNT with CTRL
    //
    // The control registers' clock gate opens for a register write or a
    // reset, so out of reset its enable with CTRL addressed is a write of CTRL.
    assign write_control = write_enable && control_address;
    assign count_next = !reset && (write_control ? !data_n : !count_n);

    // Read ERR_COUNT at CTRL bit 4, and the revision at ID bit 4
    //
    // The release's read capture term holds the executed read, which also
    // excludes a reset, so the new bit is ORed into the next state under it.
    assign new_next = old_next || (read_execute && (!identity_address_n || (control_address && !count_n)));

    // Open the error stage and mark the block while ERR_COUNT is set
    assign new_enable = old_enable || !count_n;
    assign new_valid = old_valid || (!count_n && !reset);

endmodule
