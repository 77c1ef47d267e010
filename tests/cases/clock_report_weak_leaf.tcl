# Fault: the clk_core leaf buffer with the most loads swapped for a BUFx2,
# which drives its flops' clock pins with a slow edge
# Expect: clock-pin slew
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chosen ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set chosen $inst
  }
}
$chosen swapMaster $weak
puts "case: [$chosen getName] ($most pins on its net) is now a BUFx2"
