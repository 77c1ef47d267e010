# ECO: hold on the whole layout
source [file join [file dirname [info script]] .. .. flow common.tcl]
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

# Hold endpoints under the target at FF, in both modes
proc hold_misses {target} {
  set count 0
  foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $target \
                    -group_path_count 100000 -endpoint_path_count 1] {
      incr count
    }
  }
  return $count
}

# Parasitics before the constraints, as sign-off reads them (flow/eco.tcl)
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

# Hold target 8 ps at FF, as the 1.0 ECO round: the flow's extraction reads
# within 1 ps of sign-off's, the new wires add up to 1 ps, and the block
# keeps 6 ps on sign-off's parasitics for a chip that times it flat
set hold_target 8
set hold_floor 6
set rounds 3

# Setup: the loads of the new cones slow some 1.0 paths from the registers
# that they read. Below 105 ps at SS, the new cells are sized and buffered,
# 1.0 cells held, aiming at the 1.0 sign-off slack of 109.7 ps
set setup_floor 105
set setup_target 110

set table [list before [slack_table]]
set resized {}
set added 0
set spef $::env(ECO_SPEF)
for {set round 1} {$round <= $rounds} {incr round} {
  set misses [hold_misses $hold_target]
  set setup_slow [worst_of [lindex $table end] *slow setup]
  puts "eco hold: round $round on $spef: $misses endpoints under $hold_target ps at FF, setup at SS $setup_slow ps"
  if {$misses == 0 && $setup_slow >= $setup_floor} {
    break
  }

  # Record each cell's master and place, and each net's pins
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }

  # Setup on the new cells alone
  if {$setup_slow < $setup_floor} {
    set held {}
    foreach inst [$block getInsts] {
      if {![string match eco_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_remap -skip_cell_moves -skip_buffer_removal
    foreach inst $held {
      $inst setDoNotTouch 0
    }
  }

  # Hold: buffers only, delay cells freed, no cell moved
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_cell_moves
  set_dont_use $dont_use_cells

  # Legalise the new buffers with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Resized cells are listed; a moved cell stops the stage, but for the
  # cells that the logic stage copied in, which setup repair may move
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      set kind [expr {[string match eco_* $name] ? "copied" : "1.0"}]
      lappend resized [list $name $kind $master [[$inst getMaster] getName] "round $round"]
    } elseif {($location ne [$inst getLocation] || $orient ne [$inst getOrient]) && ![string match eco_* $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco hold: [llength $moved] cells moved, such as [lrange $moved 0 4]"
  }

  # Nets whose pins changed lose their wires and are routed again
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  # Global route of the nets without wires, as in the route stage
  set congestion_report [file join $reports e4_hold_congestion_$round.rpt]
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -verbose
  if {[file exists $congestion_report]} {
    error "eco hold: global route left congestion, see $congestion_report"
  }
  set drc [file join $reports e4_hold_drc_$round.rpt]
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  set fh [open $drc]
  foreach line [split [read $fh] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr violations
    }
  }
  close $fh
  puts "eco hold: round $round, $touched nets routed again, no gcell edge over the adjusted capacity, $violations detailed-route violations"
  if {$violations} {
    error "eco hold: $violations violations left, see $drc"
  }
  connect_supplies
  save_checkpoint $::env(OUT)

  # Time the round on the flow's extraction of the checkpoint just written
  set spef $::env(OUT)_$round.spef
  set log $::env(OUT)_${round}_spef.log
  if {[catch {exec env IN=$::env(OUT).def OUT=$spef openroad -no_init -threads 1 -exit \
                [file join [file dirname [info script]] .. .. flow extract.tcl] >& $log} message]} {
    error "eco hold: extraction failed ($message), see $log"
  }
  read_spef $spef
  lappend table "round $round" [slack_table]
}
if {$round == 1} {
  connect_supplies
  save_checkpoint $::env(OUT)
}

# Slack before and after, by mode and corner
set fh [open [file join $reports e4_hold_slack.txt] w]
puts $fh "# worst slack in ps on the flow's extraction, hold target $hold_target ps at FF"
puts $fh [format "%-10s %-10s %-6s %10s" step scene check slack]
foreach {step rows} $table {
  foreach {scene side slack} $rows {
    puts $fh [format "%-10s %-10s %-6s %10s" $step $scene $side $slack]
  }
}
puts $fh "# buffers added (hold and setup): $added"
puts $fh "# resized cells: [llength $resized] (name, origin, old and new master, round)"
foreach entry $resized {
  puts $fh "#   [join $entry { }]"
}
close $fh

# Worst paths after the round
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $reports e4_hold_worst_setup.txt]
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file join $reports e4_hold_worst_hold.txt]

# The stage fails below the hold floor at FF or with setup missed at SS
set final [lindex $table end]
set hold_fast [worst_of $final *fast hold]
set setup_slow [worst_of $final *slow setup]
puts "eco hold: worst hold at FF $hold_fast ps, worst setup at SS $setup_slow ps, $added buffers, [llength $resized] cells resized"
if {$hold_fast < $hold_floor} {
  error "eco hold: hold at FF $hold_fast ps, under the floor of $hold_floor ps after [expr {$round - 1}] rounds"
}
if {$setup_slow < 0} {
  error "eco hold: setup at SS $setup_slow ps"
}
