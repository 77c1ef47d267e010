# Utilisation of a layout: cells, taps and macros over the core
# Reads CHECK_DB (an .odb). Prints one line a figure, each beginning
# "utilisation"; fails on a layout with no core or no cells.
if {![info exists ::env(CHECK_DB)] || [catch {read_db $::env(CHECK_DB)} message]} {
  puts "utilisation: cannot read the layout (CHECK_DB)"
  exit 1
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set die_area [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
if {$core_area <= 0} {
  puts "utilisation: the layout has no core"
  exit 1
}

# Sum areas by kind: macros, taps (welltap class), fill, other cells
set area [dict create macro 0.0 tap 0.0 cell 0.0]
set count [dict create macro 0 tap 0 cell 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set a [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *WELLTAP* $type] || [string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[$master isFiller] || [string match *SPACER* $type]} {
    continue
  } else {
    set kind cell
  }
  dict set area $kind [expr {[dict get $area $kind] + $a}]
  dict incr count $kind
}
if {[dict get $count cell] == 0} {
  puts "utilisation: the layout has no cells"
  exit 1
}
set used [expr {[dict get $area macro] + [dict get $area tap] + [dict get $area cell]}]
puts [format "utilisation_die_um %.3f x %.3f" [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
puts [format "utilisation_die_area_um2 %.1f" $die_area]
puts [format "utilisation_core_um %.3f x %.3f" [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]
puts [format "utilisation_core_area_um2 %.1f" $core_area]
puts [format "utilisation_cells %d" [dict get $count cell]]
puts [format "utilisation_cell_area_um2 %.1f" [dict get $area cell]]
puts [format "utilisation_taps %d" [dict get $count tap]]
puts [format "utilisation_tap_area_um2 %.1f" [dict get $area tap]]
puts [format "utilisation_macros %d" [dict get $count macro]]
puts [format "utilisation_macro_area_um2 %.1f" [dict get $area macro]]
puts [format "utilisation_pct %.2f" [expr {100.0 * $used / $core_area}]]
exit 0
