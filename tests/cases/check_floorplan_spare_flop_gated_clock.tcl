# Fault: a spare flop clocked behind a clock gate
# Expect: spares
set block [ord::get_db_block]
set gated NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      break
    }
  }
}
set flop [$block findInst spare_00_flop]
if {$flop eq "NULL"} {
  # Layout without spares: add a spare flop on the gated net
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] spare_00_flop]
  puts "case: [$flop getName] added"
} else {
  [$flop findITerm CLK] disconnect
}
[$flop findITerm CLK] connect $gated
puts "case: [$flop getName]/CLK on [$gated getName], behind a clock gate"
