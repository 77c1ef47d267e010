# File: rtl/rre_revision.sv
# Run: unit regs
# Run: bench regs 8
# The revision cell reads 1.2
s/16'h0103/16'h0102/
