#!/usr/bin/env tclsh
# Failing endpoints grouped by unit pair

# Usage: tclsh scripts/rre1g_groups.tcl FAILING.rpt SUMMARY.txt
# A unit is the u_* instance under the top, with the index of any generate
# block before it replaced by * (g_slice[*].u_slice); a port is its own unit,
# and a clock gate's enable counts for the units whose registers it clocks.
# The report must hold exactly the endpoints that the summary counts, with
# the same worst and total slack, and nothing the script cannot read.

proc fail {message} {
  puts "rre1g_groups: FAIL: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: rre1g_groups.tcl FAILING.rpt SUMMARY.txt"
}
lassign $argv report_file summary_file

proc read_lines {path} {
  if {[catch {open $path r} channel]} {
    fail "cannot read $path"
  }
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# Unit of a startpoint or endpoint: ports, a u_* instance, or the top
proc unit_of {point} {
  set point [string map {\\ {}} $point]
  set slash [string last / $point]
  if {$slash < 0} {
    return ports
  }
  set prefix {}
  foreach part [split [string range $point 0 [expr {$slash - 1}]] .] {
    regsub {\[\d+\]$} $part {[*]} part
    lappend prefix $part
    if {[string match u_* $part]} {
      return [join $prefix .]
    }
  }
  return top
}

# Summary figures of the same session
set summary [dict create]
foreach line [read_lines $summary_file] {
  if {[regexp {^(wns_ps|tns_ps|failing_endpoints|mode|corner|check) (\S+)$} $line -> key value]} {
    dict set summary $key $value
  }
}
foreach key {wns_ps tns_ps failing_endpoints mode corner check} {
  if {![dict exists $summary $key]} {
    fail "$summary_file has no $key line"
  }
}
if {[dict get $summary check] ne "setup"} {
  fail "$summary_file is a [dict get $summary check] summary, not setup"
}

# Read the failing endpoints
puts "rre1g_groups: reading $report_file"
set declared ""
set ended ""
set paths {}
set number 0
foreach line [read_lines $report_file] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$ended ne ""} {
    fail "line $number follows the end line: $line"
  }
  if {[regexp {^endpoints (\d+)$} $line -> count]} {
    if {$declared ne ""} {
      fail "line $number: a second endpoints line"
    }
    set declared $count
  } elseif {[regexp {^path (-?\d+(?:\.\d+)?) (\d+) (\S+) (\S+)(?: gates (\S+))?$} $line -> slack cells start end gated]} {
    if {$declared eq ""} {
      fail "line $number: a path before the endpoints line"
    }
    if {$slack >= 0} {
      fail "line $number: slack $slack is not failing"
    }
    lappend paths [list $slack $cells $start $end $gated]
  } elseif {[regexp {^end (\d+)$} $line -> ended]} {
  } else {
    fail "unparsed line $number: $line"
  }
}

# A cut report lacks its end line or some of its paths
if {$declared eq ""} {
  fail "cut report: no endpoints line"
}
if {$ended eq ""} {
  fail "cut report: no end line after [llength $paths] of $declared paths"
}
if {$ended != $declared || [llength $paths] != $declared} {
  fail "cut report: $declared endpoints declared, [llength $paths] paths read, end line says $ended"
}
if {$declared != [dict get $summary failing_endpoints]} {
  fail "the report holds $declared endpoints, the summary counts [dict get $summary failing_endpoints]"
}

# Worst and total slack must agree with the summary to the report's rounding
set total 0.0
set worst 0.0
foreach path $paths {
  set slack [lindex $path 0]
  set total [expr {$total + $slack}]
  set worst [expr {min($worst, $slack)}]
}
set tolerance [expr {0.005 * [llength $paths] + 0.01}]
if {[llength $paths] > 0 && abs($worst - [dict get $summary wns_ps]) > 0.01} {
  fail "worst slack $worst in the report, [dict get $summary wns_ps] in the summary"
}
if {abs($total - [dict get $summary tns_ps]) > $tolerance} {
  fail "total negative slack $total in the report, [dict get $summary tns_ps] in the summary"
}

# Group by unit pair; each group keeps its worst path
set groups [dict create]
foreach path $paths {
  lassign $path slack cells start end gated
  set end_unit [expr {$gated eq "" ? [unit_of $end] : "${gated}(gate)"}]
  set key [list [unit_of $start] $end_unit]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create count 0 total 0.0 worst $path deepest 0]
  }
  set group [dict get $groups $key]
  dict incr group count
  dict set group total [expr {[dict get $group total] + $slack}]
  if {$slack < [lindex [dict get $group worst] 0]} {
    dict set group worst $path
  }
  dict set group deepest [expr {max([dict get $group deepest], $cells)}]
  dict set groups $key $group
}

# Worst group first
set ranked {}
dict for {key group} $groups {
  lappend ranked [list $key $group [lindex [dict get $group worst] 0]]
}
set ranked [lsort -real -index 2 $ranked]

puts [format "# Failing setup endpoints of %s at %s by unit pair" [dict get $summary mode] [dict get $summary corner]]
puts [format "groups %d endpoints %d wns_ps %.2f tns_ps %.2f" [llength $ranked] [llength $paths] $worst $total]
puts "# group rank start_unit end_unit endpoints worst_ps tns_ps worst_path_cells deepest_cells worst_startpoint worst_endpoint"
set rank 0
foreach entry $ranked {
  lassign $entry key group
  incr rank
  lassign [dict get $group worst] slack cells start end gated
  puts [format "group %d %s %s %d %.2f %.2f %d %d %s %s" $rank {*}$key [dict get $group count] $slack \
    [dict get $group total] $cells [dict get $group deepest] $start $end]
}
puts "rre1g_groups: [llength $paths] failing endpoints in [llength $ranked] unit pairs"
