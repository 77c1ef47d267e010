# File: rtl/rre_regs.sv
# Run: unit regs
# Run: bench d2_ended 1
# The replay flag is set for the last write whether or not it is still acknowledged
s/end else if (!core_up_sync \&\& (ack_q || ack_last_q) \&\& req_we_q) begin/end else if (!core_up_sync \&\& req_we_q) begin/
