# Hold round on the extracted ECO round
source [file join [file dirname [info script]] ../flow/common.tcl]
set reports $::env(REPORTS)

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
load_modes
read_spef $::env(HOLD_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Margin and cells
# The ECO round's repair reads hold at the macros' data pins about 2 ps higher
# at FF than the timer that sign-off runs, on the same extraction, and leaves
# them under its margin. The lists (HOLD_LISTS, one a mode) come from that
# timer, one mode at FF a session. Each endpoint under the margin gets one
# delay cell in front of its pin; one whose setup slack could not carry the
# cell is left and reported.
set hold_margin 8.0
set setup_reserve 100.0
set delay_master HB1xp67_ASAP7_75t_R
set slow_scenes [lsearch -all -inline [lmap scene [sta::scenes] {$scene name}] *slow]

# Read the endpoints under the margin
set short [dict create]
foreach list_file $::env(HOLD_LISTS) {
  set fh [open $list_file r]
  set header [gets $fh]
  if {![string match "correlate_list\t*\thold" $header]} {
    error "hold: $list_file is no hold list ($header)"
  }
  set ended 0
  while {[gets $fh line] >= 0} {
    lassign [split $line \t] check slack pin
    if {$check eq "end"} {
      set ended 1
      break
    }
    if {$slack < $hold_margin && (![dict exists $short $pin] || $slack < [dict get $short $pin])} {
      dict set short $pin $slack
    }
  }
  close $fh
  if {!$ended} {
    error "hold: $list_file has no end line"
  }
}

# Insert a delay cell before each pin whose setup can carry it
global_route -start_incremental
set fh [open [file join $reports hold_round.txt] w]
puts $fh "# pin hold_slack_fast_ps setup_slack_slow_ps action"
set inserted {}
set touched [dict create]
set index 0
dict for {pin slack} $short {
  set setup 1e9
  foreach scene $slow_scenes {
    foreach path [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
  }
  if {$setup < $setup_reserve} {
    puts $fh [format "%s %.3f %.1f left" $pin $slack $setup]
    continue
  }
  if {[get_pins -quiet $pin] eq ""} {
    error "hold: no pin $pin in the layout"
  }
  set net [get_nets -of_objects [get_pins $pin]]
  dict set touched [get_full_name $net] 1
  set cell [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $pin] \
    -buffer_name hold_round_$index -net_name hold_round_net_$index]
  lappend inserted [$block findInst [get_full_name $cell]]
  dict set touched [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]] 1
  puts $fh [format "%s %.3f %.1f delay_cell %s" $pin $slack $setup [get_full_name $cell]]
  incr index
}
close $fh
puts "hold: [dict size $short] endpoints under $hold_margin ps at FF, [llength $inserted] delay cells inserted"

# Legalise the new cells alone, then route their nets again
foreach inst [$block getInsts] {
  if {$inst ni $inserted && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports hold_round_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
connect_supplies

save_checkpoint $::env(OUT)
