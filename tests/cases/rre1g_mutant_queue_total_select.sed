# File: rtl/rre_egress.sv
# Run: bench credit 5
# Total bit 20 of queue entry 12 takes every queue write but its own (sign-off control mutant 110 of the 1.2 draw)
/^      cq_total_q\[cq_wr_q\]  <= cq_in_total_q;$/a\
      cq_total_q[12][20]   <= (cq_wr_q == 4'd12) ? cq_total_q[12][20] : cq_in_total_q[20];
