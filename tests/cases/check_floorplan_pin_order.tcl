# Fault: in_data[0] moved from the west end of slice 0 to the east end of the north edge
# Expect: pins
set block [ord::get_db_block]
set bterm [$block findBTerm {in_data[0]}]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set w [$box dx]
    set h [$box dy]
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$die xMax] - 5000}]
odb::dbBox_create $bpin $layer [expr {$x - $w / 2}] [expr {[$die yMax] - $h}] [expr {$x + $w / 2}] [$die yMax]
$bpin setPlacementStatus FIRM
puts "case: in_data\[0\] moved to x [expr {$x / 1000.0}] um on the north edge"
