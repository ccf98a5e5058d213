# Register port reset cut

# Tie the synchronizer input high, so that the register port never resets
s/\.D(rst_reg_n)/.D(1'b1)/
