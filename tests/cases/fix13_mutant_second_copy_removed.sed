# File: rtl/rre_regs.sv
# Run: bench d5_kept 1
# The replay flag is set from reg_ack and one delayed copy only, as in 1.2
s/(ack_q || ack_last_q || ack_earlier_q) \&\& req_we_q/(ack_q || ack_last_q) \&\& req_we_q/
