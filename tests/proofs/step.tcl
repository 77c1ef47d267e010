# Inductive step of a mutant against the original

# Usage: tclsh step.tcl GOLD.json GATE.json PORTS.txt RELATION.tcl OUT.sv
#
# GOLD and GATE are the design flattened with every flop turned into a pair of
# ports (X.q in, X.d out, X.c its clock) and every memory macro cut out. The
# step module puts both side by side on one shared state, except the flop bits
# that RELATION.tcl names in its list free, which the gate copy takes from
# inputs of their own. Its output ok is 1 when, in every state that satisfies
# the relation, both copies give the same ports, the same macro pins and the
# same next state of every other flop, and the next state satisfies the
# relation again. tick_core and tick_reg choose which clocks rise on the step.
# Its output base_ok is 1 when, from every state in which both copies are
# equal, the step gives the same ports, macro pins and kept flops, and either
# leaves the copies equal or reaches a state that satisfies the relation. With
# both, the copies' ports stay equal from any common start state. Read with
# BASE defined, the module ties the free flops to the shared state, which is
# the base's premise, so that the copies' equal logic can be merged first.

package require json

lassign $argv gold_json gate_json ports_txt relation_tcl out_sv

proc read_module {path} {
  puts "step: reading $path"
  set file [open $path]
  set text [read $file]
  close $file
  set design [json::json2dict $text]
  set modules [dict get $design modules]
  if {[dict size $modules] != 1} {
    puts "step: ERROR: $path holds [dict size $modules] modules, not one"
    exit 1
  }
  return [dict get $modules [lindex [dict keys $modules] 0]]
}

proc escaped {name} {
  return "\\$name "
}

set gold [read_module $gold_json]
set gate [read_module $gate_json]

# Check that both copies have the same ports
set gold_ports [dict get $gold ports]
set gate_ports [dict get $gate ports]
foreach name [dict keys $gold_ports] {
  if {![dict exists $gate_ports $name] ||
      [llength [dict get $gold_ports $name bits]] != [llength [dict get $gate_ports $name bits]]} {
    puts "step: ERROR: port $name differs between the copies"
    exit 1
  }
}
if {[dict size $gold_ports] != [dict size $gate_ports]} {
  puts "step: ERROR: the copies have different port counts"
  exit 1
}

# Count every use of a bit by a cell or by another wire
set uses [dict create]
dict for {cell info} [dict get $gold cells] {
  dict for {pin bits} [dict get $info connections] {
    foreach bit $bits {
      dict incr uses $bit
    }
  }
}
dict for {net info} [dict get $gold netnames] {
  foreach bit [dict get $info bits] {
    dict incr uses $bit
  }
}

# Find the clocks and the design's own ports
set primary {}
set file [open $ports_txt]
foreach line [split [read $file] \n] {
  if {[regexp {^[^/]+/(.+)$} $line -> name]} {
    lappend primary $name
  }
}
close $file
set clock_bit(core) [lindex [dict get $gold_ports clk_core bits] 0]
set clock_bit(reg) [lindex [dict get $gold_ports clk_reg bits] 0]

# Sort the flop ports: a live port has at least one q bit that something reads
set flops {}
set live {}
dict for {name info} $gold_ports {
  if {[regexp {^(.+)\.q$} $name -> base] && [dict exists $gold_ports $base.d] && [dict exists $gold_ports $base.c]} {
    lappend flops $base
  }
}
set d_owner [dict create]
foreach base $flops {
  set clock [lindex [dict get $gold_ports $base.c bits] 0]
  if {$clock eq $clock_bit(core)} {
    set domain($base) core
  } elseif {$clock eq $clock_bit(reg)} {
    set domain($base) reg
  } else {
    puts "step: ERROR: flop $base is clocked by neither clk_core nor clk_reg"
    exit 1
  }
  set used {}
  set any 0
  foreach bit [dict get $gold_ports $base.q bits] {
    set reads [expr {[dict exists $uses $bit] ? [dict get $uses $bit] : 0}]
    lappend used [expr {$reads > 1}]
    if {$reads > 1} {
      set any 1
    }
  }
  set used_bits($base) $used
  if {$any} {
    lappend live $base
    set index 0
    foreach bit [dict get $gold_ports $base.d bits] is_used $used {
      if {$is_used} {
        dict lappend d_owner $bit [list $base $index]
      }
      incr index
    }
  }
}
puts "step: [llength $flops] flop ports, [llength $live] read"

# Resolve a flop name to the live state bits that hold it, lowest bit first
proc state_bits {name} {
  global gold_ports d_owner
  if {![dict exists $gold_ports $name.d]} {
    puts "step: ERROR: no flop named $name"
    exit 1
  }
  set result {}
  foreach bit [dict get $gold_ports $name.d bits] {
    if {![dict exists $d_owner $bit] || [llength [dict get $d_owner $bit]] != 1} {
      puts "step: ERROR: flop $name has a bit that no single read flop holds"
      exit 1
    }
    lappend result [lindex [dict get $d_owner $bit] 0]
  }
  return $result
}

# Name the wires of the step module
set port_id [dict create]
set id 0
foreach base $live {
  dict set port_id $base $id
  incr id
}

# Give a flop's value as an expression: g and m are the gold and gate state
# before the step, gn and mn after it
proc ref {which name} {
  global port_id
  set parts {}
  foreach pair [state_bits $name] {
    lassign $pair base index
    lappend parts "${which}_[dict get $port_id $base]\[$index\]"
  }
  return "{[join [lreverse $parts] ", "]}"
}

# Read the relation: its list free and its proc relation {g m}, which returns
# pairs of a clause's label and its expression; a label show_* only names a
# value for the solver's report
set free {}
source $relation_tcl
# Mark every bit whose next state is a free flop's, in every port that holds it
set free_d [dict create]
foreach name $free {
  foreach pair [state_bits $name] {
    lassign $pair base index
    dict set free_d [lindex [dict get $gold_ports $base.d bits] $index] 1
  }
}
foreach base $live {
  set free_mask($base) {}
  foreach bit [dict get $gold_ports $base.d bits] {
    lappend free_mask($base) [dict exists $free_d $bit]
  }
}

# Write the step module
set out [open $out_sv w]
puts $out "// Inductive step, written by tests/proofs/step.tcl"
puts $out ""
puts $out "module proof_step ("
set ports {"  input  logic tick_core" "  input  logic tick_reg"}
set inputs {}
set macro_inputs {}
set macro_outputs {}
dict for {name info} $gold_ports {
  set width [llength [dict get $info bits]]
  set direction [dict get $info direction]
  if {[lsearch -exact $primary $name] >= 0} {
    if {$direction eq "input"} {
      lappend inputs $name
      lappend ports "  input  logic \[[expr {$width - 1}]:0\] [escaped pin_$name]"
    }
  } elseif {[regexp {\.u_macro\.[a-z_]+$} $name]} {
    if {$direction eq "input"} {
      lappend macro_outputs $name
      lappend ports "  input  logic \[[expr {$width - 1}]:0\] [escaped pin_$name]"
    } else {
      lappend macro_inputs $name
    }
  }
}
foreach base $live {
  set k [dict get $port_id $base]
  set width [llength $used_bits($base)]
  lappend ports "  input  logic \[[expr {$width - 1}]:0\] g_$k"
  if {[lsearch $free_mask($base) 1] >= 0} {
    lappend ports "  input  logic \[[expr {$width - 1}]:0\] free_$k"
  }
}
# A port that nothing reads still gets a value of its own in each copy, so that a
# wrong guess of what is read can only weaken the step, never assume a value
foreach base $flops {
  if {![dict exists $port_id $base]} {
    set width [llength [dict get $gold_ports $base.q bits]]
    set k [incr id]
    set unread($base) $k
    lappend ports "  input  logic \[[expr {$width - 1}]:0\] unread_g_$k"
    lappend ports "  input  logic \[[expr {$width - 1}]:0\] unread_m_$k"
  }
}
lappend ports "  output logic ok"
lappend ports "  output logic base_ok"
puts $out [join $ports ",\n"]
puts $out ");"
puts $out ""

# Declare the copies' outputs and next states
foreach base $live {
  set k [dict get $port_id $base]
  set width [llength $used_bits($base)]
  set mask [join [lreverse $free_mask($base)] ""]
  puts $out "  // $k: $base"
  puts $out "  logic \[[expr {$width - 1}]:0\] m_$k, gd_$k, md_$k, gn_$k, mn_$k;"
  if {[lsearch $free_mask($base) 1] >= 0} {
    # With BASE defined both copies start equal, so that their shared logic merges
    puts $out "`ifdef BASE"
    puts $out "  assign m_$k = g_$k;"
    puts $out "`else"
    puts $out "  assign m_$k = (g_$k & ~${width}'b$mask) | (free_$k & ${width}'b$mask);"
    puts $out "`endif"
  } else {
    puts $out "  assign m_$k = g_$k;"
  }
  puts $out "  assign gn_$k = tick_$domain($base) ? gd_$k : g_$k;"
  puts $out "  assign mn_$k = tick_$domain($base) ? md_$k : m_$k;"
}
set outputs {}
dict for {name info} $gold_ports {
  if {[lsearch -exact $primary $name] >= 0 && [dict get $info direction] eq "output"} {
    lappend outputs $name
  }
}
foreach copy {gold gate} {
  foreach name [concat $outputs $macro_inputs] {
    set width [llength [dict get $gold_ports $name bits]]
    puts $out "  logic \[[expr {$width - 1}]:0\] [escaped ${copy}_$name];"
  }
}
puts $out ""

# Place both copies
foreach copy {gold gate} prefix {g m} dprefix {gd md} {
  set pins {}
  foreach name $inputs {
    lappend pins "    .[escaped $name]([escaped pin_$name])"
  }
  foreach name $macro_outputs {
    lappend pins "    .[escaped $name]([escaped pin_$name])"
  }
  foreach name [concat $outputs $macro_inputs] {
    lappend pins "    .[escaped $name]([escaped ${copy}_$name])"
  }
  foreach base $flops {
    if {[dict exists $port_id $base]} {
      set k [dict get $port_id $base]
      lappend pins "    .[escaped $base.q](${prefix}_$k)"
      lappend pins "    .[escaped $base.d](${dprefix}_$k)"
    } else {
      lappend pins "    .[escaped $base.q](unread_${prefix}_$unread($base))"
    }
  }
  puts $out "  ${copy}_rre u_$copy ("
  puts $out [join $pins ",\n"]
  puts $out "  );"
  puts $out ""
}

# Compare the ports, the macro pins on a clk_core edge, and the kept flops
set checks {}
foreach name $outputs {
  lappend checks "([escaped gold_$name] == [escaped gate_$name])"
}
foreach name $macro_inputs {
  regexp {^(.+)\.([a-z_]+)$} $name -> macro pin
  switch $pin {
    we_in - addr_in { set when "$macro.ce_in" }
    wd_in { set when "$macro.ce_in & $macro.we_in" }
    raddr_in { set when "$macro.ren_in" }
    waddr_in - wmask_in { set when "$macro.wen_in" }
    wdata_in { set when "$macro.wen_in" }
    default { set when "" }
  }
  if {$pin eq "wdata_in"} {
    set gold_value "([escaped gold_$name] & [escaped gold_$macro.wmask_in])"
    set gate_value "([escaped gate_$name] & [escaped gate_$macro.wmask_in])"
  } else {
    set gold_value [escaped gold_$name]
    set gate_value [escaped gate_$name]
  }
  if {$when ne ""} {
    set gold_when [join [lmap part [split $when &] {escaped gold_[string trim $part]}] " & "]
    set gate_when [join [lmap part [split $when &] {escaped gate_[string trim $part]}] " & "]
    set gold_value "(($gold_when) ? $gold_value : '0)"
    set gate_value "(($gate_when) ? $gate_value : '0)"
  }
  lappend checks "(!tick_core || $gold_value == $gate_value)"
}
foreach base $live {
  set k [dict get $port_id $base]
  set width [llength $used_bits($base)]
  set keep {}
  foreach is_free $free_mask($base) {
    lappend keep [expr {!$is_free}]
  }
  lappend checks "(((gn_$k ^ mn_$k) & ${width}'b[join [lreverse $keep] ""]) == '0)"
}
puts $out "  logic same;"
puts $out "  assign same = [join $checks " &&\n    "];"
puts $out ""
# Name each clause of the relation, before and after the step
set clause_names {}
foreach state {before after} copies {{g m} {gn mn}} {
  set clauses [relation {*}$copies]
  set names {}
  foreach {label expression} $clauses {
    puts $out "  logic ${state}_$label;"
    puts $out "  assign ${state}_$label = $expression;"
    if {![string match show_* $label]} {
      lappend names ${state}_$label
    }
    lappend clause_names ${state}_$label
  }
  puts $out "  logic $state;"
  puts $out "  assign $state = [join $names " && "];"
}
set file [open [file rootname $out_sv].clauses w]
puts $file [join $clause_names ,]
close $file
# Flag a state in which the copies differ in a free flop, for the witness
set differs {}
foreach base $live {
  if {[lsearch $free_mask($base) 1] >= 0} {
    set k [dict get $port_id $base]
    lappend differs "(g_$k != m_$k)"
  }
}
if {$differs eq ""} {
  set differs {"1'b0"}
}
puts $out "  logic differ;"
puts $out "  assign differ = [join $differs " || "];"
puts $out "  assign ok = !before || (same && after);"
# Both copies equal before the step, and after it, in the free flop bits
set equal_before {}
set equal_after {}
foreach base $live {
  if {[lsearch $free_mask($base) 1] >= 0} {
    set k [dict get $port_id $base]
    set width [llength $used_bits($base)]
    set mask [join [lreverse $free_mask($base)] ""]
    lappend equal_before "(((g_$k ^ m_$k) & ${width}'b$mask) == '0)"
    lappend equal_after "(((gn_$k ^ mn_$k) & ${width}'b$mask) == '0)"
  }
}
if {$equal_before eq ""} {
  set equal_before {"1'b1"}
  set equal_after {"1'b1"}
}
puts $out "  logic equal_before, equal_after;"
puts $out "  assign equal_before = [join $equal_before " &&\n    "];"
puts $out "  assign equal_after = [join $equal_after " &&\n    "];"
puts $out "  assign base_ok = !equal_before || (same && (equal_after || after));"
puts $out ""
puts $out "endmodule"
close $out
puts "step: wrote $out_sv: [llength $live] flop ports, [llength $free] free flops, [llength $checks] checks"
