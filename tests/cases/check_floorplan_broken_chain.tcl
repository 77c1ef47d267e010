# Fault: one scan flop's scan input cut off its chain
# Expect: scan
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
      puts "case: SI of [$inst getName] disconnected"
      break
    }
  }
}
