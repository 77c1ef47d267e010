# Synthesis of rre release 1.1

# Arguments: those of tools/synth.tcl, with SRC=folder of the patched sources and THREADS=count
set src build/eco/src
set threads 4
set words {}
foreach word $argv {
  if {[regexp {^SRC=(.+)$} $word -> src]} continue
  if {[regexp {^THREADS=(\d+)$} $word -> threads]} continue
  lappend words $word
}

# Keep the revision cell as a box. Its constants would otherwise fold into the
# read mux and leave no buffer input for a metal change to move.
read_rtl -blackbox rre_revision

# Hold the thread count at this run's share, whatever the 1.0 script asks for
rename set_thread_count set_thread_count_base
proc set_thread_count {count} {
  set_thread_count_base $::threads
}

# Run the 1.0 script on the patched sources
set argv [concat $words [list RTL=[lsort [glob $src/rtl/*.sv]]]]
source tools/synth.tcl
