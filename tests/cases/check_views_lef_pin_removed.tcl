# Fault: the abstract has lost the pin in_valid
# Expect: lef_pins
set fh [open $view(lef) r]
set text [read $fh]
close $fh
if {![regsub {\n  PIN in_valid\n.*?\n  END in_valid\n} $text "\n" text]} {
  error "case: no pin in_valid in $view(lef)"
}
set view(lef) [file join $scratch rre_pin_removed.lef]
set fh [open $view(lef) w]
puts -nonewline $fh $text
close $fh
puts "case: pin in_valid removed, abstract in $view(lef)"
