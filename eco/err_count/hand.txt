# Ports of hand.sv and what they bind to in the release
# Kinds: qn, a register's output; d, the net on a register's data input (its old next state);
# pin, the net on an instance's pin; port, an input of the block; to_d, the register whose data input
# the port takes; to_pin, the instance pin that the port takes.
# The pins are nets of release 1.5's netlist, whose names its masks fix:
#   u_csr._1306_/B2                 read data bit 4's capture term: request, executed access, read
#   _4043_/Y                        CTRL addressed
#   u_csr._1150_/Y                  ID not addressed
#   u_csr.u_gate_control.u_icg/ENA  the control registers' clock gate enable: register write or core reset
# port                kind    object
old_next              d       u_csr.read_data[4]
read_execute          pin     u_csr._1306_/B2
control_address       pin     _4043_/Y
identity_address_n    pin     u_csr._1150_/Y
write_enable          pin     u_csr.u_gate_control.u_icg/ENA
data_n                qn      u_csr.access_data[4]
reset_n_n             qn      u_rst_core.rst_n
count_n               qn      u_csr.err_count
old_valid             d       u_adapt.block_valid
old_enable            pin     u_adapt.u_error_gate.u_icg/ENA
count_next            to_d    u_csr.err_count
new_next              to_d    u_csr.read_data[4]
new_valid             to_d    u_adapt.block_valid
new_enable            to_pin  u_adapt.u_error_gate.u_icg/ENA
