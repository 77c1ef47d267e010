# File: rtl/rre_regs.sv
# Run: unit regs_quick
# Run: bench d5_quick 1
# The next access starts as soon as reg_ack is low after a write, as in 1.2
/^  assign start  = reg_req && !req_q && !ack_q && !done_sync && !replay_q &&$/{
  N
  s/ \&\&\n *!(req_we_q \&\& (ack_last_q || ack_earlier_q));/;/
}
