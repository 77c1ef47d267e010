# File: rtl/rre_drain.sv
# Run: unit drain
# Run: bench d1_abort 1
# No candidate is passed over, so one that holds cells keeps the drain while payload is stopped
s/assign pass = cand_ok \&\& !grant \&\& cand_nonzero \&\& pl_stopped;/assign pass = 1'b0;/
