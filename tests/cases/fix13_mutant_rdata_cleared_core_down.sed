# File: rtl/rre_regs.sv
# Run: bench d6_held 1
# The read data is cleared while clk_reg sees clk_core down, as in 1.2
/^    if (reg_rst) begin$/{
  N
  s/if (reg_rst) begin\n      reg_rdata_q <= '0;/if (reg_rst || !core_up_sync) begin\n      reg_rdata_q <= '0;/
}
