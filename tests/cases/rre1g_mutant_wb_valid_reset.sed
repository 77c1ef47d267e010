# File: rtl/rre_drain.sv
# Run: bench reset 9
# The write-back flag of the drain ignores the reset (sign-off mutant 101 of the 1.0 draw)
s/^      wb_valid_q  <= 1'b0;$/      wb_valid_q  <= wbc_valid_q;/
