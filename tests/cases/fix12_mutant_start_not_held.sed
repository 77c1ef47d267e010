# File: rtl/rre_regs.sv
# Run: unit regs
# Run: bench d2_replay 1
# A new access may start while a replay is pending and take over its request fields
s/assign start  = reg_req \&\& !req_q \&\& !ack_q \&\& !done_sync \&\& !replay_q;/assign start  = reg_req \&\& !req_q \&\& !ack_q \&\& !done_sync;/
