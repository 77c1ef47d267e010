# File: rtl/rre_regs.sv
# Run: unit regs
# Run: bench d2_replay 1
# A replayed write is acknowledged a second time
s/if (reg_rst || !core_up_sync || replay_q) begin/if (reg_rst || !core_up_sync) begin/
