# Hold-repair breakdown

proc fail {reason} {
  puts "hold_breakdown: FAIL: $reason"
  exit 1
}

proc need_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing file $path"
  }
}

# Line to the log and to the report
proc say {line} {
  puts $line
  puts $::report $line
}

# Kit views and one layout, at FF
proc read_layout {def} {
  foreach lef $::env(HOLD_LEFS) {
    need_file $lef
    if {[catch {read_lef $lef} message]} {
      fail "cannot read LEF $lef: $message"
    }
  }
  need_file $def
  if {[catch {read_def $def} message]} {
    fail "cannot read DEF $def: $message"
  }
  foreach lib $::env(HOLD_LIBS) {
    need_file $lib
    if {[catch {read_liberty $lib} message]} {
      fail "cannot read Liberty $lib: $message"
    }
  }
}

# Aligned table, first column to the left
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  foreach row [list $header {*}$rows] {
    set line [format "%-*s" [lindex $widths 0] [lindex $row 0]]
    foreach cell [lrange $row 1 end] width [lrange $widths 1 end] {
      append line [format "  %*s" $width $cell]
    }
    say [string trimright $line]
  }
}

# Class of a port by its name, and of a cell pin by its kind
proc port_class {name} {
  switch -glob -- $name {
    in_* {return ingress}
    eg_crd_* - reg_* {return ports}
    scan_* {return scan}
  }
  return ""
}

proc pin_class {inst term} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {$term eq "SI" || ($term eq "D" && [string match DLL* [$master getName]])} {
    return scan
  }
  return ""
}

set classes {ingress ports scan macro crossing other}
set class_names {
  ingress "ingress ports"
  ports "credit and register ports"
  scan "scan hops"
  macro "macro inputs"
  crossing "crossings"
  other "other"
}

need_env {HOLD_STEP HOLD_OUT HOLD_LEFS HOLD_LIBS}
set step $::env(HOLD_STEP)
set out $::env(HOLD_OUT)
file mkdir $out

if {$step eq "misses"} {
  need_env {HOLD_MODE HOLD_DEF HOLD_SDC HOLD_RC}
  set mode $::env(HOLD_MODE)
  set def $::env(HOLD_DEF)
  need_file $::env(HOLD_SDC)
  need_file $::env(HOLD_RC)
  set report [open [file join $out misses_$mode.txt] w]

  # Load the checkpoint before repair at FF
  puts "hold_breakdown: $mode: reading $def at FF"
  read_layout $def
  set block [ord::get_db_block]

  # Estimate wires as the repair stage does
  # The checkpoint is not routed. Clock nets take M5, as in flow/repair.tcl,
  # so that the misses are the ones that the repair stage saw.
  source $::env(HOLD_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement

  # Read the mode on the built tree
  # Port budgets count from the registers' mean clock arrival, which the
  # constraints take from the propagated tree only with ::clock_tree_built set.
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(HOLD_SDC)} message]} {
    fail "$mode: cannot read $::env(HOLD_SDC): $message"
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
  if {$unit ne "ps"} {
    fail "$mode: time unit is $unit, not ps"
  }
  puts "hold_breakdown: $mode: parasitics are placement estimates from [file tail $::env(HOLD_RC)] on the unrouted checkpoint"

  # Time every hold endpoint
  puts "hold_breakdown: $mode: timing every hold endpoint"
  set paths [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "$mode: no hold paths"
  }

  # Class each endpoint by its worst path
  set endpoints [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    set end_pin [get_property $path endpoint]
    set start_pin [get_property $path startpoint]
    if {![string is double -strict $slack]} {
      fail "$mode: slack '$slack' at [get_full_name $end_pin] is not a number"
    }
    set start [get_full_name $start_pin]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]

    # Endpoint by its layout name, as the cell step reads it
    if {[$end_pin is_top_level_port]} {
      set key [get_full_name $end_pin]
    } else {
      set iterm [sta::sta_to_db_pin $end_pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        fail "$mode: endpoint [get_full_name $end_pin] has no layout pin"
      }
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[dict exists $endpoints $key] && [lindex [dict get $endpoints $key] 0] <= $slack} {
      continue
    }

    # Class by the start port, then by the endpoint, then by the clocks
    set class [expr {[$start_pin is_top_level_port] ? [port_class $start] : ""}]
    if {$class eq ""} {
      if {[$end_pin is_top_level_port]} {
        set class [port_class $key]
      } else {
        set class [pin_class [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {$class eq ""} {
      set class [expr {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock ? "crossing" : "other"}]
    }
    dict set endpoints $key [list $slack $class $start]
  }
  puts "hold_breakdown: $mode: [dict size $endpoints] endpoints"

  # Write the endpoint table; a stopped session leaves none
  set table_file [file join $out endpoints_$mode.txt]
  set fh [open $table_file.part w]
  puts $fh "# endpoint slack_ps class startpoint"
  dict for {key entry} $endpoints {
    puts $fh [list $key {*}$entry]
  }
  puts $fh "end $mode [dict size $endpoints]"
  close $fh

  # Sum the misses by class
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
    set total($class) 0.0
  }
  dict for {key entry} $endpoints {
    lassign $entry slack class
    if {$slack >= 0} {
      continue
    }
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
    }
    set total($class) [expr {$total($class) + $slack}]
  }
  set rows {}
  set sum_count 0
  set sum_total 0.0
  set lowest ""
  foreach class $classes {
    lappend rows [list [dict get $class_names $class] $count($class) \
      [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] [format %.1f $total($class)]]
    incr sum_count $count($class)
    set sum_total [expr {$sum_total + $total($class)}]
    if {$worst($class) ne "" && ($lowest eq "" || $worst($class) < $lowest)} {
      set lowest $worst($class)
    }
  }
  lappend rows [list total $sum_count [expr {$lowest eq "" ? "-" : [format %.1f $lowest]}] [format %.1f $sum_total]]
  say "Hold misses of $mode at FF before repair ($def)"
  say "Parasitics: placement estimates from [file tail $::env(HOLD_RC)] on the unrouted checkpoint, clock nets on M5"
  table {class "endpoints missing" "worst miss ps" "total miss ps"} $rows

  # Compare with the timer's own worst slack
  set timer_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set table_worst [tcl::mathfunc::min {*}[lmap entry [dict values $endpoints] {lindex $entry 0}]]
  say [format "Timer worst hold slack %.1f ps, table %.1f ps" $timer_worst $table_worst]
  if {abs($timer_worst - $table_worst) > 0.05} {
    fail "$mode: the table's worst slack [format %.2f $table_worst] ps differs from the timer's [format %.2f $timer_worst] ps"
  }
  close $report
  file rename -force $table_file.part $table_file
  puts "hold_breakdown: $mode: done, table $table_file"
  exit 0
}

if {$step ne "cells"} {
  fail "HOLD_STEP is '$step', not misses or cells"
}

need_env {HOLD_BEFORE HOLD_AFTER HOLD_TABLES}
set before_def $::env(HOLD_BEFORE)
set after_def $::env(HOLD_AFTER)
set tables $::env(HOLD_TABLES)

# Load the final layout; a case spoils it or the inputs here
puts "hold_breakdown: reading $after_def"
read_layout $after_def
set block [ord::get_db_block]
if {[info exists ::env(HOLD_MUTATE)] && $::env(HOLD_MUTATE) ne ""} {
  puts "hold_breakdown: spoiling the inputs with $::env(HOLD_MUTATE)"
  source $::env(HOLD_MUTATE)
}

# Read the components of the checkpoint before repair
need_file $before_def
puts "hold_breakdown: reading the components of $before_def"
set before [dict create]
set design ""
set die ""
set declared ""
set number 0
set fh [open $before_def]
while {[gets $fh line] >= 0} {
  incr number
  if {$declared eq ""} {
    regexp {^DESIGN\s+(\S+)\s*;} $line -> design
    regexp {^DIEAREA\s+(.*\S)\s*;} $line -> die
    regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s.*;\s*$} $line -> name master]} {
    close $fh
    fail "cannot parse $before_def line $number: $line"
  }
  dict set before $name $master
}
close $fh
if {$declared eq "" || [dict size $before] != $declared} {
  fail "cannot parse $before_def: [dict size $before] components read, [expr {$declared eq "" ? "no COMPONENTS line" : "$declared declared"}]"
}

# The final layout must follow from the checkpoint before repair
set box [$block getDieArea]
set after_die "( [$box xMin] [$box yMin] ) ( [$box xMax] [$box yMax] )"
if {[$block getName] ne $design || $after_die ne $die} {
  fail "$after_def does not follow from $before_def: design [$block getName], die $after_die against $design, $die"
}
set lost {}
set early_hold 0
dict for {name master} $before {
  if {[regexp {^hold\d+$} $name]} {
    incr early_hold
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set lef_master [[ord::get_db] findMaster $master]
    if {$lef_master eq "NULL" || [$lef_master isSequential] || [$lef_master isBlock]} {
      lappend lost $name
    }
  }
}
if {[llength $lost] > 0} {
  fail "$after_def does not follow from $before_def: [llength $lost] registers and macros are gone, first [lrange $lost 0 2]"
}
if {$early_hold > 0} {
  fail "$before_def is not before hold repair: it holds $early_hold hold buffers"
}

# Read the endpoint tables; each endpoint keeps its worst mode
set endpoints [dict create]
foreach file $tables {
  need_file $file
  set fh [open $file]
  set rows 0
  set ended 0
  set number 0
  while {[gets $fh line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    if {$ended || [catch {llength $line} size]} {
      fail "cannot parse $file line $number: $line"
    }
    if {[regexp {^end (\S+) (\d+)$} $line -> mode declared_rows]} {
      if {$declared_rows != $rows} {
        fail "cannot parse $file: $rows endpoints, the end line says $declared_rows"
      }
      set ended 1
      continue
    }
    if {$size != 4} {
      fail "cannot parse $file line $number: $line"
    }
    lassign $line key slack class start
    if {![string is double -strict $slack] || $class ni $classes} {
      fail "cannot parse $file line $number: $line"
    }
    if {![dict exists $endpoints $key] || $slack < [lindex [dict get $endpoints $key] 0]} {
      dict set endpoints $key [list $slack $class]
    }
    incr rows
  }
  close $fh
  if {!$ended} {
    fail "cannot parse $file: it has no end line"
  }
  puts "hold_breakdown: $file: $rows endpoints of $mode"
}

# Find the repair cells
# Hold repair inserts buffers named holdN and is the only step that may use
# the HB delay cells; the repair stage resizes input-port buffers to them.
set repair_cells {}
set inserted 0
set resized 0
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set delay_cell [string match HB* $master]

  # Leave out spare delay cells while their outputs are open. A spare that a
  # later fix has wired up is classed like any other repair cell.
  if {$delay_cell && [string match spare_* $name]} {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      incr spares
      continue
    }
  }
  if {[dict exists $before $name]} {
    if {$delay_cell && ![string match HB* [dict get $before $name]]} {
      lappend repair_cells $inst
      incr resized
    }
  } elseif {$delay_cell || [regexp {^hold\d+$} $name]} {
    lappend repair_cells $inst
    incr inserted
  }
}
puts "hold_breakdown: [llength $repair_cells] repair cells: $inserted inserted, $resized resized to HB delay cells; $spares spare delay cells left out"
if {[llength $repair_cells] == 0} {
  fail "$after_def holds no repair cells"
}

# Class each repair cell by the endpoints its fanout reaches
# The trace runs forward through logic cells and stops at register, latch
# and macro pins and at output ports. The cell takes the class of the reached
# endpoint that missed most before repair.
set trace_limit 5000
set unclassed {}
set by_pin 0
set cell_rows [dict create]
set detail [open [file join $out hold_cells.txt] w]
puts $detail "# cell master class endpoint slack_ps endpoints_reached"
foreach inst $repair_cells {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set reached [dict create]
  for {set next 0} {$next < [llength $nets] && $next < $trace_limit} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        dict set reached [$bterm getName] 1
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set key "[$load_inst getName]/[[$load getMTerm] getName]"
      set load_master [$load_inst getMaster]
      if {[dict exists $endpoints $key] || [$load_master isSequential] || [$load_master isBlock]} {
        dict set reached $key 1
        continue
      }
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set name [$inst getName]
  if {[llength $nets] >= $trace_limit} {
    lappend unclassed "$name (trace passed $trace_limit nets)"
    continue
  }
  set best ""
  foreach key [dict keys $reached] {
    if {[dict exists $endpoints $key]} {
      lassign [dict get $endpoints $key] slack class
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $class $key]
      }
    }
  }

  # Class untimed scan, macro and port ends by the pin alone
  # Scan-in paths to clk_reg flops have no hold check in func, where the two
  # clocks are false paths, and the shift session does not list them, yet
  # the later repair rounds pad them.
  if {$best eq ""} {
    foreach key [dict keys $reached] {
      set slash [string last / $key]
      if {$slash < 0} {
        set class [port_class $key]
      } else {
        set inst_name [string range $key 0 [expr {$slash - 1}]]
        set class [pin_class [$block findInst $inst_name] [string range $key [expr {$slash + 1}] end]]
      }
      if {$class ne ""} {
        set best [list untimed $class $key]
        incr by_pin
        break
      }
    }
  }
  if {$best eq ""} {
    lappend unclassed "$name (reaches [dict size $reached] endpoints, none timed, first [lindex [dict keys $reached] 0])"
    continue
  }
  lassign $best slack class key
  set master [$inst getMaster]
  dict lappend cell_rows $class [list [$master getName] [$master getWidth] [$master getHeight]]
  puts $detail [list $name [$master getName] $class $key $slack [dict size $reached]]
}
close $detail
if {[llength $unclassed] > 0} {
  fail "[llength $unclassed] repair cells cannot be classed, first [join [lrange $unclassed 0 2] {; }]"
}

# Tabulate misses and repair cells by class
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach class $classes {
  set count($class) 0
  set worst($class) ""
  set total($class) 0.0
}
dict for {key entry} $endpoints {
  lassign $entry slack class
  if {$slack < 0} {
    incr count($class)
    if {$worst($class) eq "" || $slack < $worst($class)} {
      set worst($class) $slack
    }
    set total($class) [expr {$total($class) + $slack}]
  }
}
set rows {}
set sum_count 0
set sum_total 0.0
set lowest ""
set sum_cells 0
set sum_area 0.0
set all_types [dict create]
foreach class $classes {
  set cells [expr {[dict exists $cell_rows $class] ? [dict get $cell_rows $class] : {}}]
  set types [dict create]
  set area 0.0
  foreach cell $cells {
    lassign $cell master width height
    regsub {_ASAP7_75t} $master {} type
    dict incr types $type
    dict incr all_types $type
    set area [expr {$area + $width * $height / $micron / $micron}]
  }
  set type_list [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $types] {set _ "$type:$number"}] " "]
  lappend rows [list [dict get $class_names $class] $count($class) \
    [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}] [format %.1f $total($class)] \
    [llength $cells] [format %.2f $area] [expr {$type_list eq "" ? "-" : $type_list}]]
  incr sum_count $count($class)
  set sum_total [expr {$sum_total + $total($class)}]
  if {$worst($class) ne "" && ($lowest eq "" || $worst($class) < $lowest)} {
    set lowest $worst($class)
  }
  incr sum_cells [llength $cells]
  set sum_area [expr {$sum_area + $area}]
}
set type_list [join [lmap {type number} [lsort -stride 2 -index 1 -integer -decreasing $all_types] {set _ "$type:$number"}] " "]
lappend rows [list total $sum_count [expr {$lowest eq "" ? "-" : [format %.1f $lowest]}] [format %.1f $sum_total] \
  $sum_cells [format %.2f $sum_area] $type_list]

set report [open [file join $out hold_breakdown.txt] w]
say "Hold repair of $after_def by endpoint class"
say "Misses: FF before repair, worst of func and shift per endpoint, on $before_def with placement estimates (setRC.tcl)"
table {class "endpoints missing" "worst miss ps" "total miss ps" "repair cells" "area um2" "cell types"} $rows
say "Repair cells that reach only untimed endpoints, classed by the pin: $by_pin"
close $report
if {$sum_cells != [llength $repair_cells]} {
  fail "the classes count $sum_cells repair cells, the layout holds [llength $repair_cells]"
}
puts "hold_breakdown: report [file join $out hold_breakdown.txt], cells [file join $out hold_cells.txt]"
puts "hold_breakdown: PASS"
exit 0
