# File: rtl/rre_in.sv
# Run: bench d3_ready 1
# in_ready is held in reset by the late reset stage alone
s/if (rst || ready_rst) begin/if (rst) begin/
