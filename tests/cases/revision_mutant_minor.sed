# File: rtl/rre_revision.sv
# Minor field 0
s/16'h0101/16'h0100/
