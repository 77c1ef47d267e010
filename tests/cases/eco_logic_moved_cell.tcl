# Expect: cells of 1.0 moved
# Shift one register of 1.0 by a site, as a careless legalisation would
set inst [$block findInst {u_regs.core_rdata_q\[0\]$_DFFE_PP_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
