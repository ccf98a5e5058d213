# Registers of the HOLDOFF_SEEN change
u_csr.holdoff_seen
