# New registers of the SAT change
# The read data registers take SAT through a hand patch in the layout's ECO
# script, because the release's read multiplexer already reads zero at 0x06.
u_csr.tap_updated
u_csr.target_updated
u_csr.tap_written
u_csr.g1_written
u_csr.g2_written
u_csr.saturation[0]
u_csr.saturation[1]
