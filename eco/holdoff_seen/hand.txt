# Ports of hand.sv and what they bind to in the release
# Kinds: qn, a register's output; d, the net on a register's data input (its old next state);
# port, an input of the block; to_d, the register whose data input the port takes.
# port              kind  object
old_next            d     u_csr.read_data[11]
request_n           qn    u_csr.u_request_sync.q
engine_n[1:0]       qn    u_csr.engine[1:0]
settle_n[1:0]       qn    u_csr.settle[1:0]
store_state_n[1:0]  qn    u_store.state[1:0]
reset_n_n           qn    u_rst_core.rst_n
write_n             qn    u_csr.access_write
address_n[7:0]      qn    u_csr.access_address[7:0]
seen_n              qn    u_csr.holdoff_seen
new_next            to_d  u_csr.read_data[11]
