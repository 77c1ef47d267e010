# Revision cell in a netlist

# Usage: tclsh scripts/check_revision.tcl NETLIST [DEF]
# The revision cell may be a module of the netlist or flattened into it, with
# '.' or '/' between levels, as synthesis and layout write it.

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts "usage: check_revision.tcl NETLIST \[DEF\]"
  exit 2
}
set netlist_file [lindex $argv 0]
set def_file [lindex $argv 1]
set value 0x0101
if {[info exists env(REVISION_VALUE)]} {
  set value $env(REVISION_VALUE)
}
set span_um 5.0
if {[info exists env(REVISION_SPAN_UM)]} {
  set span_um $env(REVISION_SPAN_UM)
}

set fails 0
proc report {ok item text} {
  global fails
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr fails
  }
}

# Strip escapes and join levels with "."
proc plain {name} {
  string map {/ . \\ ""} [string trim $name]
}

# Output pins of the kit cells, and macro pins ending in _out
proc is_output {pin} {
  expr {[lsearch -exact {Y H L Q QN CON SN GCLK} $pin] >= 0 || [string match *_out $pin]}
}

# Cells at which a cone ends
proc is_boundary {master} {
  foreach pattern {DFF* SDF* ICG* DHL* DLL* fake* TIE*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Read the netlist: modules with their wires, assigns and instances
puts "revision check: netlist $netlist_file"
if {[catch {open $netlist_file} channel]} {
  report 0 netlist "cannot read $netlist_file"
  exit 1
}
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text
regsub -all -line {//.*$} $text "" text

# Expand a connection into bit nets of module scope
proc bits {scope expr} {
  global width
  set expr [string trim $expr]
  if {$expr eq ""} {
    return {}
  }
  if {[string index $expr 0] eq "\{"} {
    set result {}
    foreach part [split [string range $expr 1 end-1] ,] {
      lappend result {*}[bits $scope $part]
    }
    return $result
  }
  if {[regexp {^\d*'[bB]([01]+)$} $expr -> digits]} {
    set result {}
    foreach digit [split $digits ""] {
      lappend result "const$digit"
    }
    return $result
  }
  if {[regexp {^\d*'[hHdD]} $expr]} {
    return [list "const?"]
  }
  if {[string index $expr 0] eq "\\"} {
    return [list "$scope[plain $expr]"]
  }
  if {[regexp {^(\S+?)\s*\[(\d+):(\d+)\]$} $expr -> name msb lsb]} {
    set result {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
      lappend result "$scope[plain $name]\[$i\]"
    }
    return $result
  }
  set name [plain $expr]
  if {[info exists width($scope$name)]} {
    lassign $width($scope$name) msb lsb
    return [bits $scope "$name\[$msb:$lsb\]"]
  }
  return [list "$scope$name"]
}

# Split each module into statements
set modules {}
set starts [regexp -all -indices -inline {\mmodule\s+} $text]
lappend starts [list [string length $text] 0]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
  set chunk [string range $text [lindex $starts $i 0] [expr {[lindex $starts $i+1 0] - 1}]]
  regsub {\mendmodule\M.*$} $chunk "" chunk
  if {[regexp {^module\s+([A-Za-z_][\w$]*|\\\S+)} $chunk -> name]} {
    set statements($name) [lrange [split $chunk ";"] 1 end]
    lappend modules $name
  }
}
unset text
if {[lsearch -exact $modules rre] < 0} {
  report 0 netlist "no module rre in $netlist_file"
  exit 1
}

# Net of the top that a net of a loaded submodule stands for
proc resolve {net} {
  global alias
  if {[info exists alias($net)]} {
    return $alias($net)
  }
  return $net
}

# Load one module's cells under a prefix, descending into the file's own modules
array set master {}
array set pins {}
array set driver {}
proc load {module prefix} {
  global statements width master pins driver modules alias

  # Widths of ports and wires
  foreach statement $statements($module) {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire)\s*\[(\d+):(\d+)\]\s*(.*)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ,] {
        set width($prefix[plain $name]) [list $msb $lsb]
      }
    }
  }

  foreach statement $statements($module) {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire|reg)\M} $statement]} {
      continue
    }

    # An assign counts as a buffer
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      foreach to [bits $prefix $left] from [bits $prefix $right] {
        set to [resolve $to]
        set instance "assign:$to"
        set master($instance) assign
        set pins($instance) [list A [resolve $from]]
        set driver($to) [list $instance Y]
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
      continue
    }
    set instance $prefix[plain $name]
    set connected [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections]

    # Bind a submodule's ports to this module's nets, then load it
    if {[lsearch -exact $modules $cell] >= 0} {
      foreach statement $statements($cell) {
        if {[regexp {^\s*(input|output|inout)\s*\[(\d+):(\d+)\]\s*(.*)$} $statement -> kind msb lsb names]} {
          foreach port [split $names ,] {
            set width($instance.[plain $port]) [list $msb $lsb]
          }
        }
      }
      foreach {all pin expr} $connected {
        foreach inner [bits "$instance." $pin] outer [bits $prefix $expr] {
          if {$inner ne "" && $outer ne ""} {
            set alias($inner) [resolve $outer]
          }
        }
      }
      load $cell "$instance."
      continue
    }

    set master($instance) $cell
    set pins($instance) {}
    foreach {all pin expr} $connected {
      set nets [lmap net [bits $prefix $expr] {resolve $net}]
      set i [llength $nets]
      foreach net $nets {
        incr i -1
        set name [expr {[llength $nets] == 1 ? $pin : "$pin\[$i\]"}]
        lappend pins($instance) $name $net
        if {[is_output $pin]} {
          set driver($net) [list $instance $name]
        }
      }
    }
  }
}
load rre ""
puts "revision check: [array size master] cells"

# Pin net of an instance
proc net_of {instance pin} {
  global pins
  foreach {name net} $pins($instance) {
    if {$name eq $pin} {
      return $net
    }
  }
  return ""
}

# Cells of the revision cell and the read data flops, by bit
foreach instance [array names master] {
  if {[regexp {^u_regs\.u_revision\.bit(\d+)_(buf|tie_hi|tie_lo)$} $instance -> bit part]} {
    set revision($bit,$part) $instance
  }
  if {[regexp {^u_regs\.core_rdata_q\[(\d+)\](\D.*)?$} $instance -> bit]} {
    set flop($bit) $instance
  }
}

# Walk the D cone of a flop back to registers, ties and ports; return the cells reached
proc cone {instance} {
  global master pins driver
  set seen {}
  set reached {}
  set queue [list [net_of $instance D]]
  array set visited {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [info exists visited($net)] || ![info exists driver($net)]} {
      continue
    }
    set visited($net) 1
    set source [lindex $driver($net) 0]
    lappend reached $source
    if {[is_boundary $master($source)] || [regexp {\.bit\d+_buf$} $source]} {
      continue
    }
    foreach {pin input} $pins($source) {
      if {![is_output [regsub {\[\d+\]$} $pin ""]]} {
        lappend queue $input
      }
    }
  }
  return $reached
}

# Check each bit of the revision
for {set bit 0} {$bit < 16} {incr bit} {
  set one [expr {($value >> $bit) & 1}]
  set own [expr {$one ? "tie_hi" : "tie_lo"}]
  set spare [expr {$one ? "tie_lo" : "tie_hi"}]
  set own_master [expr {$one ? "TIEHI*" : "TIELO*"}]
  set spare_master [expr {$one ? "TIELO*" : "TIEHI*"}]

  # Read path from the kept buffer
  set item "bit $bit read"
  if {![info exists revision($bit,buf)]} {
    report 0 $item "no buffer u_regs.u_revision.bit${bit}_buf"
  } elseif {![string match BUF* $master($revision($bit,buf))]} {
    report 0 $item "$revision($bit,buf) is a $master($revision($bit,buf)), not a buffer"
  } elseif {![info exists flop($bit)]} {
    report 0 $item "no flop u_regs.core_rdata_q\[$bit\]"
  } elseif {[lsearch -exact [cone $flop($bit)] $revision($bit,buf)] < 0} {
    report 0 $item "$revision($bit,buf) does not reach $flop($bit)/D"
  } else {
    report 1 $item "$revision($bit,buf) reaches $flop($bit)/D"
  }

  # Buffer input on the tie of the bit's value
  set item "bit $bit tie"
  if {![info exists revision($bit,buf)]} {
    report 0 $item "no buffer"
  } else {
    set input [net_of $revision($bit,buf) A]
    set source ""
    if {[info exists driver($input)]} {
      set source [lindex $driver($input) 0]
    }
    if {$source eq ""} {
      report 0 $item "input of $revision($bit,buf) has no driver"
    } elseif {![string match $own_master $master($source)]} {
      report 0 $item "input of $revision($bit,buf) is on $source ($master($source)), value $one needs [string range $own_master 0 end-1]"
    } else {
      report 1 $item "$revision($bit,buf) on $source ($master($source))"
    }
  }

  # Opposite tie beside it
  set item "bit $bit spare tie"
  if {![info exists revision($bit,$spare)]} {
    report 0 $item "no cell u_regs.u_revision.bit${bit}_$spare"
  } elseif {![string match $spare_master $master($revision($bit,$spare))]} {
    report 0 $item "$revision($bit,$spare) is a $master($revision($bit,$spare))"
  } else {
    report 1 $item "$revision($bit,$spare) ($master($revision($bit,$spare)))"
  }
}

# Places from the DEF
if {$def_file ne ""} {
  puts "revision check: DEF $def_file"
  if {[catch {open $def_file} channel]} {
    report 0 def "cannot read $def_file"
    exit 1
  }
  set units 1000.0
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> number]} {
      set units [expr {double($number)}]
    } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
      set in_components 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)} $line -> name]} {
      set name [plain $name]
      if {[regexp {^u_regs\.u_revision\.bit(\d+)_(buf|tie_hi|tie_lo)$} $name -> bit part]} {
        set component "$bit,$part"
        set pending $component
      } else {
        set pending ""
      }
    }
    if {$in_components && [info exists pending] && $pending ne "" \
          && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x y]} {
      set place($pending) [list [expr {$x / $units}] [expr {$y / $units}]]
      set pending ""
    }
  }
  close $channel

  for {set bit 0} {$bit < 16} {incr bit} {
    set item "bit $bit place"
    set missing {}
    foreach part {buf tie_hi tie_lo} {
      if {![info exists place($bit,$part)]} {
        lappend missing bit${bit}_$part
      }
    }
    if {[llength $missing] > 0} {
      report 0 $item "not placed in the DEF: [join $missing {, }]"
      continue
    }
    set span 0.0
    foreach a {buf tie_hi tie_lo} {
      foreach b {buf tie_hi tie_lo} {
        lassign $place($bit,$a) xa ya
        lassign $place($bit,$b) xb yb
        set span [expr {max($span, abs($xa - $xb) + abs($ya - $yb))}]
      }
    }
    lassign $place($bit,buf) x y
    report [expr {$span <= $span_um}] $item [format "buffer at (%.3f, %.3f) um, ties within %.3f um, limit %.1f um" $x $y $span $span_um]
  }
}

if {$fails > 0} {
  puts "revision check: FAIL, $fails items"
  exit 1
}
puts "revision check: PASS"
exit 0
