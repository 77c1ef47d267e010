# Fault: a spare delay cell wired to an endpoint's net, as a later fix
# would, while its name still marks it as a spare; it must be classed, and
# a spare whose output feeds only an open net cannot be
# Expect: repair cells cannot be classed
set chosen ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
    set chosen $inst
    break
  }
}
if {$chosen eq ""} {
  error "case: the layout holds no spare delay cell"
}
set net [odb::dbNet_create $block case_spare_open_net]
foreach iterm [$chosen getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}
puts "case: output of [$chosen getName] on the new net [$net getName], which reaches no endpoint"
