# Fault: one spare delay cell's output put on a new net that reaches
# nothing. A spare with a connected output is classed like any repair cell,
# so this one cannot be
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
