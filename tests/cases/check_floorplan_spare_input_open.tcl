# Fault: a spare gate with an input left open
# Expect: spares
set block [ord::get_db_block]
set gate [$block findInst spare_00_nand2x1_0]
if {$gate eq "NULL"} {
  # Layout without spares: add one island's gate, both inputs open
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L] spare_00_nand2x1_0]
  $gate setDoNotTouch 1
  puts "case: [$gate getName] added with open inputs"
} else {
  # Neither a dont_touch cell nor a dont_touch net lets go of a pin, so
  # clear both around the change
  set pin [$gate findITerm A]
  set tie [$pin getNet]
  $gate setDoNotTouch 0
  $tie setDoNotTouch 0
  $pin disconnect
  $gate setDoNotTouch 1
  $tie setDoNotTouch 1
  puts "case: [$gate getName]/A taken off its tie"
}
