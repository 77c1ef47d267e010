# File: rtl/rre_drain.sv
# Run: unit drain
# Run: bench d1_limits 1
# A candidate short of payload credit is passed over at every limit, not only at 0
s/assign pass = cand_ok \&\& !grant \&\& cand_nonzero \&\& pl_stopped;/assign pass = cand_ok \&\& !grant \&\& cand_nonzero;/
