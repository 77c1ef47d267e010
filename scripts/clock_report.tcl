# Clock insertion delay, skew and port-register spread

# Runs in openroad after the clock tree. Inputs from the environment:
#   CLOCK_DEF        the layout (DEF)
#   CLOCK_LEFS       technology LEF first, then cell and macro LEFs
#   CLOCK_LIBS_SLOW  Liberty of the slow corner
#   CLOCK_LIBS_FAST  Liberty of the fast corner
#   CLOCK_SDC        constraints of the mode
#   CLOCK_RC         optional: layer and wire RC for placement parasitics
#   CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST  optional: extracted parasitics
#   CLOCK_MUTATE     optional: a script that spoils the layout first (tests/cases)
# Prints lines beginning "clock_report"; exits 1 on a failure.

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CLOCK_DEF CLOCK_LEFS CLOCK_LIBS_SLOW CLOCK_LIBS_FAST CLOCK_SDC} {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}

# Ports whose registers must lie near the mean arrival
set port_patterns [env_or CLOCK_PORTS {in_* eg_* reg_*}]

# Sign-off's window for registers on port paths: 5% of the period on ASAP7
# (signoff help timing, clocks; design review R9: 57 ps at 1142.8 ps)
set window_pct [env_or CLOCK_WINDOW_PCT 5.0]

# A net of a built tree drives few loads; an unbuilt clock net drives every
# register of its clock (the tree builder's clusters hold far fewer than 64)
set max_loads [env_or CLOCK_MAX_LOADS 64]

# Clock gate cells of the kit, which the tree walk passes through
set gate_patterns [env_or CLOCK_GATE_CELLS {ICG*}]

# Slew at register clock pins: sign-off's limit on ASAP7 is 60 ps at the
# typical corner (signoff help timing, clocks); held here at the slow and
# fast corners, which is stricter at the slow one
set pin_slew_limit [env_or CLOCK_PIN_SLEW 60.0]

# Read the layout and both corners
foreach lef $::env(CLOCK_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read LEF $lef: $message"
  }
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
  fail "cannot read DEF $::env(CLOCK_DEF): $message"
}
if {[env_or CLOCK_MUTATE ""] ne ""} {
  puts "clock_report: spoiling the layout with $::env(CLOCK_MUTATE)"
  source $::env(CLOCK_MUTATE)
}
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set libs [env_or CLOCK_LIBS_[string toupper $corner] ""]
  foreach lib $libs {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      fail "cannot read Liberty $lib: $message"
    }
  }
}
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "cannot read SDC $::env(CLOCK_SDC): $message"
}

# Time the tree as built
set_propagated_clock [all_clocks]

# Take extracted parasitics, or estimate them from placement
set spef_slow [env_or CLOCK_SPEF_SLOW ""]
if {$spef_slow ne ""} {
  read_spef -corner slow $spef_slow
  read_spef -corner fast [env_or CLOCK_SPEF_FAST $spef_slow]
  puts "clock_report: parasitics from SPEF"
} else {
  set rc [env_or CLOCK_RC ""]
  if {$rc ne ""} {
    source $rc
  }
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from placement"
}

set block [ord::get_db_block]
set time_unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
if {[llength [all_clocks]] == 0} {
  fail "the SDC defines no clock"
}

# Late arrival of the rising clock edge at a pin in one corner
proc rise_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late]} {
      if {[string is double -strict $late]} {
        return $late
      }
    }
  }
  return ""
}

# Worst late slew, rising or falling, at a pin in one corner
proc late_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]
      || ![string is double -strict $rise_late] || ![string is double -strict $fall_late]} {
    return ""
  }
  return [expr {max($rise_late, $fall_late)}]
}

# Walk a clock's network from its source through buffers, inverters and
# clock gates: count them, the other loads, and the largest load on a net
proc walk_tree {clock sinks} {
  global block gate_patterns
  set buffers 0
  set gates 0
  set others 0
  set largest 0
  set largest_net ""
  set seen [dict create]
  set nets {}
  foreach source [get_property [get_clocks $clock] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[dict exists $sinks "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        continue
      }

      # Follow a buffer, inverter or clock gate to its output
      set master [[$inst getMaster] getName]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      set gate 0
      foreach pattern $gate_patterns {
        if {[string match $pattern $master]} {
          set gate 1
        }
      }
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        incr buffers
      } elseif {$gate} {
        incr gates
      } else {
        incr others
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
    if {$loads > $largest} {
      set largest $loads
      set largest_net [$net getName]
    }
  }
  return [list $buffers $gates $others $largest $largest_net]
}

# Collect the registers on port paths
set inputs {}
set outputs {}
foreach pattern $port_patterns {
  foreach port [get_ports -quiet $pattern] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
}
set pins {}
if {[llength $inputs] > 0} {
  set pins [get_fanout -from $inputs -endpoints_only]
}
if {[llength $outputs] > 0} {
  lappend pins {*}[get_fanin -to $outputs -startpoints_only]
}
set port_registers [dict create]
foreach pin $pins {
  if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} {
    continue
  }
  dict set port_registers [get_full_name $cell] 1
}
puts "clock_report: [dict size $port_registers] registers on paths of ports $port_patterns"

set failures 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set period [get_property [get_clocks $clock] period]
  set window [expr {$period * $window_pct / 100.0}]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "clock_report: FAIL: clock $clock reaches no register"
    incr failures
    continue
  }
  set sinks [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }

  # Check that the tree is built
  lassign [walk_tree $clock $sinks] buffers gates others largest largest_net
  puts [format "clock_report: clock %s period %.1f %s, %d register clock pins, %d buffers and inverters, %d clock gates, %d other loads, largest net %s with %d loads" \
          $clock $period $time_unit [llength $pins] $buffers $gates $others $largest_net $largest]
  if {$buffers == 0 || $largest > $max_loads} {
    puts "clock_report: FAIL: clock $clock has no built tree ($buffers buffers and inverters, a net with $largest loads, limit $max_loads)"
    incr failures
    continue
  }

  foreach corner $corners {
    # Measure insertion delay at every register clock pin
    set all_latencies {}
    set port_latencies {}
    set unknown 0
    foreach pin $pins {
      set latency [rise_arrival $pin $clock $corner]
      if {$latency eq ""} {
        incr unknown
        continue
      }
      lappend all_latencies $latency
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_latencies [list $latency [get_full_name $pin]]
      }
    }
    if {$unknown > 0 || [llength $all_latencies] == 0} {
      puts "clock_report: FAIL: $clock $corner: no arrival at $unknown register clock pins"
      incr failures
      continue
    }
    # Hold the slew at every register clock pin to the limit
    set worst_slew -1.0
    set worst_slew_pin ""
    foreach pin $pins {
      set slew [late_slew $pin $corner]
      if {$slew eq ""} {
        puts "clock_report: FAIL: $clock $corner: no slew at [get_full_name $pin]"
        incr failures
        set worst_slew ""
        break
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
    }
    if {$worst_slew ne ""} {
      puts [format "clock_report: clock_pin_slew %s %s max %.1f %s at %s, limit %.1f %s" \
              $clock $corner $worst_slew $time_unit $worst_slew_pin $pin_slew_limit $time_unit]
      if {$worst_slew > $pin_slew_limit} {
        puts [format "clock_report: FAIL: %s %s clock-pin slew %.1f %s over the limit %.1f %s at %s" \
                $clock $corner $worst_slew $time_unit $pin_slew_limit $time_unit $worst_slew_pin]
        incr failures
      }
    }

    set sorted [lsort -real $all_latencies]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$all_latencies] / double([llength $all_latencies])}]
    puts [format "clock_report: insertion %s %s min %.1f mean %.1f max %.1f %s, skew %.1f %s over %d pins" \
            $clock $corner $low $mean $high $time_unit [expr {$high - $low}] $time_unit [llength $all_latencies]]

    # Hold the spread of the port registers to the window
    if {[llength $port_latencies] == 0} {
      puts "clock_report: port_registers $clock $corner none"
      continue
    }
    set sorted [lsort -real -index 0 $port_latencies]
    lassign [lindex $sorted 0] port_low low_pin
    lassign [lindex $sorted end] port_high high_pin
    set port_mean 0.0
    foreach entry $port_latencies {
      set port_mean [expr {$port_mean + [lindex $entry 0]}]
    }
    set port_mean [expr {$port_mean / [llength $port_latencies]}]
    set spread [expr {$port_high - $port_low}]
    set from_mean [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
    puts [format "clock_report: port_registers %s %s %d registers, min %.1f mean %.1f max %.1f %s, spread %.1f %s, most from mean %.1f %s, window %.1f %s" \
            $clock $corner [llength $port_latencies] $port_low $port_mean $port_high $time_unit \
            $spread $time_unit $from_mean $time_unit $window $time_unit]
    if {$spread > $window} {
      puts [format "clock_report: FAIL: %s %s port-register spread %.1f %s over the window %.1f %s (earliest %s, latest %s)" \
              $clock $corner $spread $time_unit $window $time_unit $low_pin $high_pin]
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "clock_report: FAIL: $failures failures"
  exit 1
}
puts "clock_report: PASS"
exit 0
