# Slack of the final layout, one mode at each corner loaded, on extracted wires

# Runs in openroad, one session a mode. Inputs from the environment:
#   REPORT_DEF        the final layout (DEF)
#   REPORT_LEFS       technology LEF first, then cell and macro LEFs
#   REPORT_LIBS_SLOW  Liberty of the slow corner
#   REPORT_LIBS_FAST  Liberty of the fast corner
#   REPORT_MODE       the mode's name, for the printed lines
#   REPORT_SDC        constraints of the mode
#   REPORT_SPEF_SLOW, REPORT_SPEF_FAST  extracted parasitics of each corner
#   REPORT_CORNERS    optional: the corners to load, "slow fast" by default;
#                     one a session times the ports as sign-off does, since
#                     the register that port delays count from is chosen over
#                     the corners loaded
# Prints lines beginning "final_report"; exits 1 when an input is missing or
# unreadable, or when a loaded net of the layout has no parasitics.

proc fail {message} {
  puts "final_report: FAIL: $message"
  exit 1
}

foreach name {REPORT_DEF REPORT_LEFS REPORT_LIBS_SLOW REPORT_LIBS_FAST REPORT_MODE REPORT_SDC
              REPORT_SPEF_SLOW REPORT_SPEF_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(REPORT_MODE)

# Read the layout and the corners
foreach lef $::env(REPORT_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read LEF $lef: $message"
  }
}
if {[catch {read_def $::env(REPORT_DEF)} message]} {
  fail "cannot read DEF $::env(REPORT_DEF): $message"
}
set corners {slow fast}
if {[info exists ::env(REPORT_CORNERS)] && $::env(REPORT_CORNERS) ne ""} {
  set corners $::env(REPORT_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(REPORT_LIBS_[string toupper $corner]) {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "cannot read Liberty $lib: $message"
    }
  }
}

# Extracted parasitics, each corner its own file, before the constraints:
# the register that port delays count from is chosen on the wires read
foreach corner $corners {
  set spef $::env(REPORT_SPEF_[string toupper $corner])
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail "cannot read SPEF $spef: $message"
  }
}
# The tree is built: port budgets count from the registers' mean arrival
set ::clock_tree_built 1
if {[catch {read_sdc $::env(REPORT_SDC)} message]} {
  fail "cannot read SDC $::env(REPORT_SDC): $message"
}
set_propagated_clock [all_clocks]
# Registers whose arrival the port delays count from (at_mean_arrival)
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "final_report: $mode port delays count from [lindex [split $key ,] 1]"
  }
}

# Every driver of a loaded net must carry parasitics; a driver whose net has
# no load (an unused carry output, say) needs none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation printed no count"
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pattern [string map {[ {\[} ] {\]}} $name]
  set pin [get_pins -quiet $pattern]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    # An input port drives the net of its own name
    set net [get_nets -quiet $pattern]
  }
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics, at drivers [lrange $unannotated 0 9]"
}

# Worst slack and total negative slack, setup and hold, each corner
set time_unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach corner $corners {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "final_report: $mode $corner $side no paths"
      continue
    }
    # A later search frees these path objects: read them first
    set worst [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set total 0.0
    foreach end $failing {
      set total [expr {$total + [get_property $end slack]}]
    }
    puts [format "final_report: %s %s %s worst %.1f %s, total negative %.1f %s over %d endpoints, worst endpoint %s" \
      $mode $corner $side $worst $time_unit $total $time_unit [llength $failing] $endpoint]
  }
}
exit 0
