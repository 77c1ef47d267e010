# File: rtl/rre_link.sv
# Run: bench reset 9
# Run: bench chain 3
# The forwarding flag of the link read leaves reset set (sign-off mutant 6 of the 1.2 draw)
/^      fwd_hit_q <= 1'b0;$/s/1'b0/1'b1/
