# Fault: the fast model is the slow one renamed, as when both corners are loaded in one session
# Expect: corners
set fh [open $view(liberty_slow) r]
set text [read $fh]
close $fh
regsub -all {rre_slow} $text {rre_fast} text
set view(liberty_fast) [file join $scratch rre_fast_from_slow.lib]
set fh [open $view(liberty_fast) w]
puts -nonewline $fh $text
close $fh
puts "case: slow model renamed as the fast one in $view(liberty_fast)"
