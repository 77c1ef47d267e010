# File: rtl/rre_regs.sv
# Run: unit regs
# Run: bench d2_replay 1
# The replay flag is never set
s/end else if (!core_up_sync \&\& (ack_q || ack_last_q) \&\& req_we_q) begin/end else if (1'b0) begin/
