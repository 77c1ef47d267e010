# Fault: a cell-store macro turned so that its pins leave the shared channel
# Expect: macro_orientation
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    # Keep the outline where it was: only the pins change sides
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned from MY to R0"
    break
  }
}
