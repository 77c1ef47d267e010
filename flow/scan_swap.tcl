# Scan swap: every flop to its scan twin, scan_en on the enables
# Input: checkpoint 3_pins. Output: checkpoint 4_scan_swap.
# ASAP7 scan flops (SDFH, SDFL) have QN only: a flop with Q gets an inverter
# behind its scan twin, and chains invert at every flop.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each plain flop, and whether its output must be inverted back
# DFFH: rising edge, DFFL: falling edge; x4 drives Q, the others QN
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return [list SDFHx${size}_ASAP7_75t_$vt 0 $vt]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1 $vt]
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    return [list SDFLx${size}_ASAP7_75t_$vt 0 $vt]
  }
  if {[regexp {^DFFLQx4_ASAP7_75t_(\w+)$} $master -> vt]} {
    return [list SDFLx4_ASAP7_75t_$vt 1 $vt]
  }
  return {}
}

# Net on a pin of an instance, or NULL
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set unscanned {}

# Swap each flop: a new scan instance takes the old one's name and nets
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    lappend unscanned "[$inst getName] $master_name"
    continue
  }
  lassign $twin twin_name invert vt
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "scan_swap: no master $twin_name"
  }
  set name [$inst getName]
  set clk [pin_net $inst CLK]
  set d [pin_net $inst D]
  set q [pin_net $inst [expr {$invert ? "Q" : "QN"}]]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} [list CLK $clk D $d SE $scan_en] {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  if {$q ne "NULL"} {
    if {$invert} {
      # Restore Q behind the twin's QN
      set qn [odb::dbNet_create $block ${name}_scan_qn]
      [$new findITerm QN] connect $qn
      set inv [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_scan_qinv]
      [$inv findITerm A] connect $qn
      [$inv findITerm Y] connect $q
    } else {
      [$new findITerm QN] connect $q
    }
  }
  dict incr swapped "$master_name -> $twin_name"
}

# Clock gates: a test input tied off by synthesis goes to scan_en
set gates_tied 0
set gates_total 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates_total
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    $se disconnect
    # Remove a tie cell and its net once they drive nothing
    set left [$net getITerms]
    if {[llength $left] == 1 && [llength [$net getBTerms]] == 0} {
      set tie [[lindex $left 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  $se connect $scan_en
  incr gates_tied
}

connect_supplies

# Report what was swapped and what has no scan twin
set report [file join $::env(REPORTS) scan_swap.txt]
set fh [open $report w]
dict for {kind count} $swapped {
  puts $fh "swapped $count $kind"
}
puts $fh "clock_gates $gates_total"
puts $fh "clock_gates_test_input_to_scan_en $gates_tied"
puts $fh "unscanned_flops [llength $unscanned]"
foreach u $unscanned {
  puts $fh "unscanned $u"
}
close $fh
puts "scan_swap: [join [dict values $swapped] +] flops swapped, [llength $unscanned] without a scan twin, $gates_tied of $gates_total clock gate test inputs moved to scan_en"

save_checkpoint $::env(OUT)
