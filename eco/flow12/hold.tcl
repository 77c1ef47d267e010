# ECO 1.2: timing of the whole layout, hold repair on spare delay cells
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] spares.tcl]
set reports $::env(REPORTS)

# Worst setup and hold slack of each scene
proc slack_table {} {
  set rows {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      lappend rows $scene $side $worst
    }
  }
  return $rows
}
proc worst_of {rows pattern side} {
  set worst ""
  foreach {scene kind slack} $rows {
    if {[string match $pattern $scene] && $kind eq $side && $slack ne "none"
        && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Hold endpoints under the target at FF, in both modes, worst slack of each
proc hold_misses {target} {
  set misses [dict create]
  foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

# Parasitics before the constraints, as sign-off reads them
read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_spef $::env(ECO_SPEF)
load_modes
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# Hold target 8 ps at FF as in the 1.1 ECO, floor 6 ps; no cell may be
# added, so a miss takes the nearest free spare delay cell, HB1 to HB4 by
# the delay it lacks (about 8, 13, 19 and 26 ps at FF on a short wire)
set hold_target 8
set hold_floor 6
set rounds 3
set delay_cells {hb1xp67 8 hb2xp67 13 hb3xp67 19 hb4xp67 1000}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set table [list before [slack_table]]
set spef $::env(ECO_SPEF)
set repaired {}
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [hold_misses $hold_target]
  puts "eco12 hold: round $round on $spef: [dict size $misses] endpoints under $hold_target ps at FF"
  if {![dict size $misses]} {
    break
  }

  # Put a spare delay cell in front of each missed endpoint
  set touched_nets [dict create]
  dict for {pin slack} $misses {
    set lack [expr {$hold_target - $slack}]
    foreach {type reach} $delay_cells {
      if {$lack <= $reach} {
        break
      }
    }
    lassign [split $pin /] inst_name pin_name
    set inst [find_inst $inst_name]
    set net [net_of $inst $pin_name]
    set delay [spare $type [list $inst]]
    connect $delay A $net
    set out [new_net eco12_hold_[llength $repaired]]
    drive $delay Y $out
    connect $inst $pin_name $out
    lappend repaired [list $pin $slack [$delay getName]]
    note "hold: $pin at $slack ps takes [$delay getName]"
  }

  # Route the nets whose pins changed, as the route stage does
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set congestion_report [file join $reports m3_hold_congestion_$round.rpt]
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -verbose
  if {[file exists $congestion_report]} {
    error "eco12 hold: global route left congestion, see $congestion_report"
  }
  set drc [file join $reports m3_hold_drc_$round.rpt]
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  if {[file exists $drc]} {
    set fh [open $drc]
    foreach line [split [read $fh] \n] {
      if {[regexp -nocase {^\s*violation type} $line]} {
        incr violations
      }
    }
    close $fh
  }
  puts "eco12 hold: round $round, [dict size $touched_nets] nets routed again, $violations detailed-route violations"
  if {$violations} {
    error "eco12 hold: $violations violations left, see $drc"
  }
  connect_supplies
  save_checkpoint $::env(OUT)

  # Time the round on the flow's extraction of the checkpoint just written
  set spef $::env(OUT)_$round.spef
  set log $::env(OUT)_${round}_spef.log
  if {[catch {exec env IN=$::env(OUT).def OUT=$spef openroad -no_init -threads 1 -exit \
                [file join [file dirname [info script]] .. .. flow extract.tcl] >& $log} message]} {
    error "eco12 hold: extraction failed ($message), see $log"
  }
  read_spef $spef
  lappend table "round $round" [slack_table]
}
if {$round == 1} {
  connect_supplies
  save_checkpoint $::env(OUT)
}

# No cell added, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco12 hold: cell $name was added, moved or resized"
  }
}

# Slack before and after, by mode and corner, and the spares taken
set fh [open [file join $reports m3_hold_slack.txt] w]
puts $fh "# worst slack in ps on the flow's extraction, hold target $hold_target ps at FF"
puts $fh [format "%-10s %-10s %-6s %10s" step scene check slack]
foreach {step rows} $table {
  foreach {scene side slack} $rows {
    puts $fh [format "%-10s %-10s %-6s %10s" $step $scene $side $slack]
  }
}
puts $fh "# hold repairs on spare delay cells: [llength $repaired] (endpoint, slack before, spare)"
foreach entry $repaired {
  puts $fh "#   [join $entry { }]"
}
close $fh
set fh [open [file join $reports m3_hold_spares.txt] w]
foreach name [lsort $used_spares] {
  puts $fh "$name [[[$block findInst $name] getMaster] getName]"
}
close $fh

# Worst paths, and the paths through the edits
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $reports m3_hold_worst_setup.txt]
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $reports m3_hold_worst_hold.txt]
report_checks -path_delay max -scenes slow -through [get_nets -quiet eco12_*] -group_path_count 10 -digits 1 \
  > [file join $reports m3_hold_edit_setup.txt]
report_checks -path_delay min -scenes {fast shift_fast} -through [get_nets -quiet eco12_*] -group_path_count 10 -digits 1 \
  > [file join $reports m3_hold_edit_hold.txt]

set final [lindex $table end]
set hold_fast [worst_of $final *fast hold]
set setup_slow [worst_of $final *slow setup]
puts "eco12 hold: worst hold at FF $hold_fast ps, worst setup at SS $setup_slow ps, [llength $repaired] spare delay cells"
if {$hold_fast < $hold_floor} {
  error "eco12 hold: hold at FF $hold_fast ps, under the floor of $hold_floor ps"
}
if {$setup_slow < 0} {
  error "eco12 hold: setup at SS $setup_slow ps"
}
