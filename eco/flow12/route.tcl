# ECO 1.2: route of the edited nets, no cell moved
source [file join [file dirname [info script]] .. .. flow common.tcl]
set reports $::env(REPORTS)

read_db $::env(IN)
read_corners
set ::clock_tree_built 1
load_modes
set block [ord::get_db_block]

# Every cell's master and place, fill included, to prove that routing moved none
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets that the edit stages left without wires; a missing list stops the
# stage, since its nets would stay open
set touched [dict create]
foreach file $::env(ECO_TOUCHED) {
  if {![file exists $file]} {
    error "eco12 route: no list of touched nets $file"
  }
  set fh [open $file]
  foreach name [split [read $fh] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $fh
  puts "eco12 route: read $file"
}
set nets {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco12 route: touched net $name is not in the layout"
  }
  lappend nets $net
}
puts "eco12 route: [llength $nets] touched nets"

# Layers and capacity as the 1.0 route (flow/route.tcl), signal layers M2 to M7
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# Gcell edges over their adjusted capacity in a congestion report
proc congestion {report} {
  set edges 0
  set tracks 0
  if {[file exists $report]} {
    set fh [open $report]
    foreach line [split [read $fh] \n] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        incr tracks $over
      }
    }
    close $fh
  }
  return [list $edges $tracks]
}

# Global route. The touched nets are the only ones without wires, and the
# router routes only those, with the wires of the others taken as usage.
# This full route negotiates overflow away as the 1.0 route does; an
# incremental session (global_route -start_incremental, the pins of each
# net reconnected, -end_incremental) left 7 gcell edges over the adjusted
# capacity here, each with a track free
proc clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clear_wires $nets
set congestion_report [file join $reports m2_route_congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
lassign [congestion $congestion_report] edges tracks
puts "eco12 route: global route leaves $edges gcell edges over the adjusted capacity, by $tracks tracks"

# Detailed route; the wires of untouched nets stay. Nets that the router
# finds without pin access (DRT-1231) lose their wires too, and it runs again
proc route_detail {tag} {
  global reports
  set drc [file join $reports m2_route_drc_$tag.rpt]
  set status [catch {detailed_route -output_drc $drc \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1} message]
  return [list $status $message $drc]
}
lassign [route_detail 1] status message drc
if {$status} {
  puts "eco12 route: detailed route stopped: $message"
  set blocked {}
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $word ",.;:'\""]]
    if {$net ne "NULL" && $net ni $blocked} {
      lappend blocked $net
    }
  }
  if {![llength $blocked]} {
    error "eco12 route: detailed route failed and names no net: $message"
  }
  puts "eco12 route: [llength $blocked] more nets lose their wires"
  clear_wires $blocked
  global_route -verbose
  lassign [route_detail 2] status message drc
  if {$status} {
    error "eco12 route: detailed route failed again: $message"
  }
}

# No violation may stay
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
puts "eco12 route: $violations detailed-route violations"
if {$violations} {
  error "eco12 route: $violations violations left, see $drc"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco12 route: $moved cells added, moved or resized"
}
puts "eco12 route: [dict size $cells_before] cells, none added, moved or resized"
connect_supplies
save_checkpoint $::env(OUT)
set fh [open [file join $reports m2_route_summary.txt] w]
puts $fh "touched_nets [llength $nets]"
puts $fh "global_route_edges_over_adjusted_capacity $edges"
puts $fh "global_route_tracks_over_adjusted_capacity $tracks"
puts $fh "detailed_route_violations $violations"
close $fh

