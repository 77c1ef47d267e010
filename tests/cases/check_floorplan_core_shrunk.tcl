# Fault: the core's upper quarter taken off the core area, so the same
# synthesised cells stand on three quarters of it (starting utilisation 69%)
# Expect: utilisation_start
set block [ord::get_db_block]
set core [$block getCoreArea]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 4}]
$block setCoreArea $shrunk
puts "case: core top edge moved to [expr {double([$shrunk yMax]) / [$block getDbUnitsPerMicron]}] um"
