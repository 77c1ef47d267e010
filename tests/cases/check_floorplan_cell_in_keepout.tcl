# Fault: a cell placed inside a macro's keep-out
# Expect: keepout
set block [ord::get_db_block]
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match SDF* [[$inst getMaster] getName]]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMax] + 540}] [expr {[$box yMin] + 2700}]
    puts "case: [$inst getName] moved 0.54 um beside [$macro getName]"
    break
  }
}
