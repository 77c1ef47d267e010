# Paths of the 1.0 GHz trial, one mode at one corner

proc fail {message} {
  puts "rre1g_paths: FAIL: $message"
  exit 1
}

foreach name {PATHS_DEF PATHS_LEFS PATHS_LIBS PATHS_SDC PATHS_RC PATHS_MODE PATHS_CORNER PATHS_CHECK PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set out $::env(PATHS_OUT)
if {$check ni {setup hold}} {
  fail "PATHS_CHECK is $check, not setup or hold"
}
if {[info exists ::env(PATHS_THREADS)]} {
  set_thread_count $::env(PATHS_THREADS)
}
file mkdir [file dirname $out]

# Read the layout and the one corner
puts "rre1g_paths: $mode $corner: reading $::env(PATHS_DEF)"
foreach lef $::env(PATHS_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read LEF $lef: $message"
  }
}
if {[catch {read_def $::env(PATHS_DEF)} message]} {
  fail "cannot read DEF $::env(PATHS_DEF): $message"
}
foreach lib $::env(PATHS_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read Liberty $lib: $message"
  }
}

# Estimate wires as the flow does after the tree
# The checkpoint is not routed. Clock nets take M5, as in flow/repair.tcl
source $::env(PATHS_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Read the mode on the built tree, so that port budgets count from the
# registers' mean clock arrival
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PATHS_SDC)} message]} {
  fail "cannot read SDC $::env(PATHS_SDC): $message"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
if {$unit ne "ps"} {
  fail "time unit is $unit, not ps"
}

set summary [open $out.txt w]
puts $summary "# $mode at $corner, $check: $::env(PATHS_DEF) on placement estimates, clock wires as M5"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "check $check"

# Registers that the port delays count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin_name
    sta::redirect_string_begin
    report_arrival -digits 1 $::clock_arrival::chosen($key)
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      fail "no rising arrival of $clock at $pin_name"
    }
    puts $summary [format "port_reference %s %s %.1f" $clock $pin_name [expr {($early + $late) / 2.0}]]
  }
}

# Cells on a path's data path, the launching and capturing cells aside. A
# port's pin belongs to the top instance, whose name is empty
proc path_cells {path_end} {
  set skip [list ""]
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    lappend skip [get_full_name [$pin instance]]
  }
  set cells [dict create]
  foreach point [get_property $path_end points] {
    set inst [get_full_name [[get_property $point pin] instance]]
    if {$inst ni $skip} {
      dict set cells $inst 1
    }
  }
  return [dict size $cells]
}

# Threshold voltages of a path's data-path cells, as "L n R n SL n"
proc path_vts {path_end} {
  set skip [list ""]
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    lappend skip [get_full_name [$pin instance]]
  }
  set cells [dict create]
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    set name [get_full_name $inst]
    if {$name ni $skip} {
      dict set cells $name [get_property $inst ref_name]
    }
  }
  set count [dict create L 0 R 0 SL 0]
  dict for {name ref} $cells {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
      fail "cell $name of a path has master $ref, of no known threshold voltage"
    }
    dict incr count $vt
  }
  return "L [dict get $count L] R [dict get $count R] SL [dict get $count SL]"
}

# Arrival and required time of a reported path
proc report_times {text} {
  if {![regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(-?[\d.]+)\s+data required time} $text -> required]} {
    fail "a path report shows no arrival or required time"
  }
  return [list $arrival $required]
}

# Unit of a register by its name: the u_* instance under the top, with the
# index of a generate block before it replaced by *
proc unit_of_instance {name} {
  set prefix {}
  foreach part [split [string map {\\ {}} $name] .] {
    regsub {\[\d+\]$} $part {[*]} part
    lappend prefix $part
    if {[string match u_* $part]} {
      return [join $prefix .]
    }
  }
  return top
}

# Units of the registers behind a clock gate, through the tree's buffers.
# Synthesis puts the gates at the top, so a gating check is charged to the
# unit whose registers the gate clocks
proc gated_units {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    fail "no clock gate $gate_name in the layout"
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  set units {}
  for {set next 0} {$next < [llength $nets]} {incr next} {
    foreach iterm [[lindex $nets $next] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend units [unit_of_instance [$inst getName]]
      }
    }
  }
  if {[llength $units] == 0} {
    fail "clock gate $gate_name clocks no register"
  }
  return [join [lsort -unique $units] +]
}

# Every endpoint at or below a slack, worst first
proc endpoints_below {delay limit} {
  return [find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]
}

if {$check eq "setup"} {
  # Worst, total and failing endpoints
  puts "rre1g_paths: $mode $corner: timing every setup endpoint"
  # A later search frees the path objects of the one before: read each
  # search's paths before the next
  set failing [endpoints_below max 0]
  set tns 0.0
  set rows {}
  foreach path_end $failing {
    set slack [get_property $path_end slack]
    set tns [expr {$tns + $slack}]
    set end_pin [get_property $path_end endpoint]
    set row [format "path %.2f %d %s %s" $slack [path_cells $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name $end_pin]]
    set end_inst [$end_pin instance]
    if {[get_full_name $end_inst] ne "" && [string match ICG* [get_property $end_inst ref_name]]} {
      append row " gates [gated_units [get_full_name $end_inst]]"
    }
    lappend rows $row
    # The first path of a unit pair is its worst, since the paths come worst first
    set start_name [get_full_name [get_property $path_end startpoint]]
    set start_unit [expr {[string first / $start_name] < 0 ? "ports" : [unit_of_instance $start_name]}]
    set end_name [get_full_name $end_pin]
    set end_unit [expr {[string first / $end_name] < 0 ? "ports" : [unit_of_instance $end_name]}]
    if {[string match "* gates *" $row]} {
      set end_unit "[lindex $row end](gate)"
    }
    set pair "$start_unit $end_unit"
    if {![info exists pair_worst($pair)]} {
      set pair_worst($pair) [list [get_property $path_end startpoint] $end_pin $slack [path_cells $path_end] \
        [path_vts $path_end]]
      lappend pair_order $pair
    }
  }
  set worst_all [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $worst_all] == 0} {
    fail "no setup path at all"
  }
  set wns [get_property [lindex $worst_all 0] slack]
  puts $summary [format "wns_ps %.2f" $wns]
  puts $summary [format "tns_ps %.2f" $tns]
  puts $summary "failing_endpoints [llength $rows]"

  set fh [open $out.failing.rpt w]
  puts $fh "# Failing setup endpoints of $mode at $corner, worst path of each"
  puts $fh "# path slack_ps cells startpoint endpoint \[gates UNITS, for a clock gate's enable\]"
  puts $fh "endpoints [llength $rows]"
  foreach row $rows {
    puts $fh $row
  }
  puts $fh "end [llength $rows]"
  close $fh
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout} -digits 1 \
    > $out.worst.rpt

  # Worst path of each unit pair in full, with its cells' threshold voltages
  set fh [open $out.pairs.rpt w]
  puts $fh "# Worst failing setup path of each unit pair of $mode at $corner"
  if {[info exists pair_order]} {
    foreach pair $pair_order {
      lassign $pair_worst($pair) from to slack cells vts
      puts $fh [format "pair %s slack %.2f cells %d vt %s" $pair $slack $cells $vts]
      puts $summary [format "pair %s slack %.2f cells %d vt %s" $pair $slack $cells $vts]
      sta::redirect_string_begin
      report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {fanout} -digits 1
      puts $fh [sta::redirect_string_end]
    }
  }
  close $fh

  # Port paths against their budgets, as the SDC states them
  set port_groups [list \
    ingress_in  {in_valid in_data[*] in_ctx[*] in_psn[*] in_bytes[*] in_last} input \
    ingress_out {in_ready} output \
    egress_out  {eg_valid eg_vc eg_data[*] eg_ctx[*] eg_bytes[*] eg_last} output \
    credit_in   {eg_crd_pl eg_crd_cpl} input \
    register_in {reg_req reg_we reg_addr[*] reg_wdata[*]} input \
    register_out {reg_ack reg_rdata[*]} output \
    scan_in     {scan_in[*]} input \
    scan_out    {scan_out[*]} output]
  puts $summary "# port group, worst slack (ps), endpoints below 0, external delay (ps) and clock of the worst path, cells, worst path"
  set ports_rpt [open $out.ports.rpt w]
  foreach {group patterns direction} $port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay max $side $ports -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no setup path $side the $group ports"
    }
    set worst [lindex $paths 0]
    set below 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr below
      }
    }
    set start_pin [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $worst slack]
    set cells [path_cells $worst]
    set clock [get_name [get_property $worst [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
    sta::redirect_string_begin
    report_checks -path_delay max -from $start_pin -to $end_pin -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    puts $ports_rpt "# $group"
    puts $ports_rpt $text
    if {![regexp "(\\S+)\\s+\\S+\\s+(?:\[v^\]\\s+)?${direction} external delay" $text -> external]} {
      fail "the worst $group path shows no $direction external delay"
    }
    puts $summary [format "port %s %.2f %d %s %s %d %s %s" $group $slack $below $external $clock $cells $start $end]
  }
  close $ports_rpt

  # scan_in into the clk_reg reset synchroniser (design review S3)
  set synchroniser {u_reset_reg.u_sync.meta_q}
  if {![info exists ::env(PATHS_CHAINS)] || ![file readable $::env(PATHS_CHAINS)]} {
    fail "no chain list to find the chain that starts on $synchroniser"
  }
  set fh [open $::env(PATHS_CHAINS) r]
  set chain ""
  while {[gets $fh line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 1] eq "1" && [string match "$synchroniser*" [lindex $words 2]]} {
      set chain [lindex $words 0]
      set flop [lindex $words 2]
    }
  }
  close $fh
  if {$chain eq ""} {
    puts $summary "s3 none: no chain starts on $synchroniser"
  } else {
    set to_pin [get_pins [string map {\\ {}} $flop]/SI]
    set paths [find_timing_paths -path_delay max -from [get_ports "scan_in\[$chain\]"] -to $to_pin]
    if {[llength $paths] == 0} {
      fail "no path from scan_in\[$chain\] to $flop/SI"
    }
    set s3_slack [get_property [lindex $paths 0] slack]
    set s3_cells [path_cells [lindex $paths 0]]
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_ports "scan_in\[$chain\]"] -to $to_pin \
      -format full_clock_expanded -digits 1
    set text [sta::redirect_string_end]
    set fh [open $out.s3.rpt w]
    puts $fh $text
    close $fh
    lassign [report_times $text] arrival required
    puts $summary [format "s3 chain %s scan_in\[%s\] to %s/SI slack %.2f arrival %s required %s cells %d" \
      $chain $chain [string map {\\ {}} $flop] $s3_slack $arrival $required $s3_cells]
  }
} else {
  # Worst hold slack and the endpoints under 0 and under the chip's 6 ps
  puts "rre1g_paths: $mode $corner: timing every hold endpoint"
  set margin 6.0
  set near [endpoints_below min $margin]
  set below_zero 0
  foreach path_end $near {
    if {[get_property $path_end slack] < 0} {
      incr below_zero
    }
  }
  set worst_all [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if {[llength $worst_all] == 0} {
    fail "no hold path at all"
  }
  set worst [lindex $worst_all 0]
  puts $summary [format "hold_worst_ps %.2f" [get_property $worst slack]]
  puts $summary [format "hold_worst_path %s %s" [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  puts $summary "hold_below_0 $below_zero"
  puts $summary [format "hold_below_%g %d" $margin [llength $near]]
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 > $out.worst.rpt
}
close $summary

set fh [open $out.txt r]
foreach line [split [string trimright [read $fh] "\n"] "\n"] {
  puts "rre1g_paths: $line"
}
close $fh
exit 0
