# File: rtl/rre_regs.sv
# Run: unit regs_sweep
# Run: bench d2_replay 1
# The replay flag is set only while reg_ack is up, not on the edge after it falls
s/end else if (!core_up_sync \&\& (ack_q || ack_last_q) \&\& req_we_q) begin/end else if (!core_up_sync \&\& ack_q \&\& req_we_q) begin/
