# File: rtl/rre_regs.sv
# Run: unit regs_held
# Run: bench d6_held 1
# reg_ack is cleared while clk_reg sees clk_core down, as in 1.2
/^    if (reg_rst) begin$/{
  N
  s/if (reg_rst) begin\n      ack_q <= 1'b0;/if (reg_rst || !core_up_sync) begin\n      ack_q <= 1'b0;/
}
