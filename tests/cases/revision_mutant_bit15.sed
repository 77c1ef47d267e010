# File: rtl/rre_revision.sv
# Bit 15 of the major field set
s/16'h0101/16'h8101/
