# File: rtl/rre_drain.sv
# Run: unit drain
# Run: bench d1_abort 1
# The pointer stays put when a candidate is passed over
s/if (grant || pass) begin/if (grant) begin/
