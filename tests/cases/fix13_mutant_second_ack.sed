# File: rtl/rre_regs.sv
# Run: unit regs
# Run: bench d5_kept 1
# The replayed write raises reg_ack once more when it is carried out
/^    end else if (finish \&\& !replay_q) begin$/{
  N
  s/finish \&\& !replay_q) begin\n      ack_q <= 1'b1;/finish) begin\n      ack_q <= 1'b1;/
}
