# Routing: global route, repair on global-route wires, detailed route
# Input: checkpoint 8_cts. Output: checkpoint 9_route and the reports
# route_congestion.rpt, route_gr_timing.txt, route_drc.rpt and route_timing.txt.
source [file join [file dirname [info script]] common.tcl]
set reports $::env(REPORTS)

# Liberty files of one corner: cells of the three flavours, then the macros,
# whose one typical view serves both corners (the constraints derate it by 10%)
proc corner_liberty_files {tag} {
  global lib_dir macro_libs
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return [concat $files $macro_libs]
}

# Corners slow (SS, binding setup) and fast (FF, binding hold)
proc read_corners {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach file [corner_liberty_files $tag] {
      read_liberty -corner $corner $file
    }
  }
}

# Both modes at both corners: func (SDC) in scenes slow and fast, shift
# (SHIFT_SDC) in scenes shift_slow and shift_fast, so that repairs see the
# shift-mode hold paths too (scan chains and register-port crossings, both
# clocks in phase at 100 MHz)
proc load_modes {} {
  global platform dont_use_cells
  read_sdc -mode func $::env(SDC)
  if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach {scene tag} {shift_slow SS shift_fast FF} {
      define_scene $scene -mode shift -liberty [corner_liberty_files $tag]
    }
    set_propagated_clock [all_clocks]
    set_mode func
  }
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Worst setup and hold slack of each corner, and the total negative slack
proc write_slack {file} {
  set fh [open $file w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $fh "${side}_worst_slack_${scene}_ps $worst"
    }
  }
  puts $fh "setup_total_negative_slack_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $fh "hold_total_negative_slack_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
  close $fh
}

read_db $::env(IN)
read_corners
# The tree is built: port budgets count from the registers' mean arrival
set ::clock_tree_built 1
load_modes

# Layers: signals on M2 to M7 (M1 holds the cells' pins and rails; M8 and M9
# carry power only: the limits, routing); the clock trunks on M5 to M7, as the
# tree was priced (flow/cts.tcl)
set_routing_layers -signal M2-M7 -clock M5-M7

# Global-route capacity kept back for the detailed router: the platform's
# 0.25 on every signal layer. The placed design's trial route used 6 to 16%
# of each layer, with its tightest spot at 116% in the control region (the
# placement stage's congestion report), so no larger cut is needed
set_global_routing_layer_adjustment M2-M7 0.25

# No V4 via within 0.1 um of a macro's pin edge. The macros' M4 supply rails
# start 0.024 um behind the ends of their M4 pins (the kit's LEFs), and where
# an M5 track runs over the pin column (macros upright on the 0.432 um grid,
# pins on the west edge) the router lands V4 vias on the pins, whose M4
# enclosure then touches the rails: a route without this keep-out left 687
# shorts and spacing faults at the upright link RAMs. Without the vias the
# pins are reached on M4 from the channel
set pin_edge_keepout 0.1
set tech [ord::get_db_tech]
foreach inst [design_macros] {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  if {$west >= $east} {
    set x1 [expr {[$box xMin] - [dbu $pin_edge_keepout]}]
    set x2 [expr {[$box xMin] + [dbu $pin_edge_keepout]}]
  } else {
    set x1 [expr {[$box xMax] - [dbu $pin_edge_keepout]}]
    set x2 [expr {[$box xMax] + [dbu $pin_edge_keepout]}]
  }
  odb::dbObstruction_create [ord::get_db_block] [$tech findLayer V4] $x1 [$box yMin] $x2 [$box yMax]
}

# Global route; without -allow_congestion, overflow stops the stage here
global_route -congestion_report_file [file join $reports route_congestion.rpt] -verbose

# Timing on global-route wires; repair only what fails, then route the
# changed nets again
estimate_parasitics -global_routing
write_slack [file join $reports route_gr_timing.txt]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {$setup_worst < 0 || $hold_worst < 0} {
  global_route -start_incremental
  if {$setup_worst < 0} {
    repair_timing -setup
  }
  # Hold: only the ends that miss; the tree stage kept 5 ps in hand
  if {$hold_worst < 0} {
    repair_timing -hold -hold_missed_only
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_slack [file join $reports route_gr_repaired_timing.txt]
}

# Detailed route on M2 to M7. Antenna repair: the ASAP7 technology LEF has no
# antenna rules, so nothing is there to repair (signoff help layout, antenna)
detailed_route -output_drc [file join $reports route_drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Checkpoint first: extraction drops the router's patches (signoff help layout)
save_checkpoint $::env(OUT)

# Timing on extracted wires, each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_slack [file join $reports route_timing.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $reports route_worst_setup.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $reports route_worst_hold.txt]
