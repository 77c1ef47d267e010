# File: rtl/rre_regs.sv
# REVISION decoded at 0x07 instead of 0x03
s/8'h03:   read_value = 32'(revision);/8'h07:   read_value = 32'(revision);/
