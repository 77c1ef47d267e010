# File: rtl/rre_regs.sv
# Revision in bits [31:16] of the read value
s/read_value = 32'(revision);/read_value = {revision, 16'h0000};/
