# Spare islands of the 1.0 GHz trial
source [file join [file dirname [info script]] ../../flow/common.tcl]

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports

# Read the 1.2 layout's outline, macros, pins and spare cells
set spare_def $::env(SPARE_DEF)
puts "spares: reading $spare_def"
set fh [open $spare_def r]
set section ""
set statement ""
set die {}
set def_units 0
set def_macros [dict create]
set def_pins [dict create]
set spares {}
while {[gets $fh line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
    continue
  }
  if {$line eq "END COMPONENTS"} {
    set section ""
    continue
  }
  if {$line eq "END PINS"} {
    break
  }
  if {$section eq "COMPONENTS"} {
    if {[regexp {^\s+- (spare_(\d+)_\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
        -> name island master x y orient]} {
      lappend spares [list $name $island $master $x $y $orient]
    } elseif {[regexp {^\s+- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
        -> name master x y orient]} {
      dict set def_macros $name [list $x $y $orient]
    }
  } elseif {$section eq "PINS"} {
    append statement " " [string trim $line]
    if {[string index $statement end] eq ";"} {
      # Every signal pin of the layout is one rectangle, placed N
      if {[regexp {^ - (\S+) .*\+ USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} \
          $statement -> name layer rx0 ry0 rx1 ry1 px py orient]} {
        if {$orient ne "N"} {
          error "spares: pin $name of $spare_def is placed $orient, which this reader does not turn"
        }
        dict set def_pins $name [list [expr {$px + ($rx0 + $rx1) / 2}] [expr {$py + ($ry0 + $ry1) / 2}] $layer]
      }
      set statement ""
    }
  }
}
close $fh
if {$def_units != [$block getDbUnitsPerMicron]} {
  error "spares: $spare_def counts $def_units units a micron, the database [$block getDbUnitsPerMicron]"
}
if {[llength $spares] == 0} {
  error "spares: no spare cell in $spare_def"
}

# Check that the floorplan is the 1.2 floorplan: outline, macros and pins
set box [$block getDieArea]
set trial_die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {$trial_die ne $die} {
  error "spares: die $trial_die differs from the 1.2 die $die"
}
set macros_checked 0
foreach inst [design_macros] {
  set name [$inst getName]
  if {![dict exists $def_macros $name]} {
    error "spares: macro $name is not in the 1.2 layout"
  }
  lassign [dict get $def_macros $name] x y orient
  set orient [dict get {N R0 FN MY S R180 FS MX} $orient]
  lassign [$inst getLocation] tx ty
  if {$tx != $x || $ty != $y || [$inst getOrient] ne $orient} {
    error "spares: macro $name at $tx $ty [$inst getOrient], in 1.2 at $x $y $orient"
  }
  incr macros_checked
}
if {$macros_checked != [dict size $def_macros]} {
  error "spares: $macros_checked macros here, [dict size $def_macros] in the 1.2 layout"
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $def_pins $name]} {
    continue
  }
  lassign [dict get $def_pins $name] x y layer
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set tx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set ty [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$tx != $x || $ty != $y || [[$pin_box getTechLayer] getName] ne $layer} {
    error "spares: pin $name at $tx $ty, in 1.2 at $x $y on $layer"
  }
  incr pins_checked
}
if {$pins_checked != [dict size $def_pins]} {
  error "spares: $pins_checked signal pins matched, the 1.2 layout has [dict size $def_pins]"
}
puts "spares: die, $macros_checked macros and $pins_checked pins as in the 1.2 layout"

# Read each spare's connections in the 1.2 netlist
set spare_netlist $::env(SPARE_NETLIST)
set fh [open $spare_netlist r]
set text [read $fh]
close $fh
set netlist_pins [dict create]
foreach {match name body} [regexp -all -inline {\s(spare_\d+_\w+) \(([^;]*)\);} $text] {
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set netlist_pins $name $pin [string trim $net]
  }
}
unset text
if {[dict size $netlist_pins] != [llength $spares]} {
  error "spares: [dict size $netlist_pins] spare cells in $spare_netlist, [llength $spares] in $spare_def"
}

# Fixed cells of the floorplan (taps), by row, to check each spare against
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set ibox [$inst getBBox]
  dict lappend fixed [expr {[$ibox yMin] / $row_height}] [list [$ibox xMin] [$ibox xMax] [$inst getName]]
}

# Tie rule of the 1.1 spares: NAND, AND and OAI inputs high, every other input low
set tie_high_families {NAND AND OAI}
proc tie_level {master_name} {
  foreach family $::tie_high_families {
    if {[string match ${family}* $master_name]} {
      return one
    }
  }
  return zero
}

# Clock of a spare flop, from its tree leaf in 1.2 (clknet_leaf_N_PORT)
proc flop_clock {name} {
  set net [dict get $::netlist_pins $name CLK]
  foreach port {clk_core clk_reg} {
    if {[string match *_$port $net]} {
      return $port
    }
  }
  error "spares: clock net $net of $name names no clock port"
}

# Place each spare as in 1.2, unused: inputs on the island's ties, outputs
# open. Gates and ties are dont_touch, the flop stays free for the tree,
# the chains and the scan_en tree
set scan_en [[$block findBTerm scan_en] getNet]
set island_cells [dict create]
set island_area [dict create]
set island_clock [dict create]
set total_area 0.0
set ties_as_in_12 0
set ties_rewired {}
set tie_nets {}
foreach spare $spares {
  lassign $spare name island master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $name"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  lassign [core_box] core_lx core_ly core_ux core_uy
  if {[um $x] < $core_lx || [um $x1] > $core_ux || [um $y] < $core_ly || [um $y1] > $core_uy} {
    error "spares: $name lies outside the core"
  }
  set row [expr {$y / $row_height}]
  if {[dict exists $fixed $row]} {
    foreach cell [dict get $fixed $row] {
      lassign $cell fx0 fx1 fixed_name
      if {$fx0 < $x1 && $fx1 > $x} {
        error "spares: $name overlaps $fixed_name"
      }
    }
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: the netlist already holds an instance $name"
  }

  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FN MY S R180 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set prefix spare_$island
  foreach level {one zero} {
    set net [$block findNet ${prefix}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$level]
      lappend tie_nets $net
    }
    set tie($level) $net
  }

  set cell [lindex [split $master_name _] 0]
  if {[string match TIEHI* $cell]} {
    [$inst findITerm H] connect $tie(one)
  } elseif {[string match TIELO* $cell]} {
    [$inst findITerm L] connect $tie(zero)
  } elseif {[string match SDF* $cell]} {
    # D tied low; the clock port's net until the tree builder gives it a leaf
    set clock [flop_clock $name]
    [$inst findITerm D] connect $tie(zero)
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm SE] connect $scan_en
    dict set island_clock $island $clock
  } else {
    set level [tie_level $cell]
    set same 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm connect $tie($level)
      if {![dict exists $netlist_pins $name $pin] || [dict get $netlist_pins $name $pin] ne "${prefix}_$level"} {
        set same 0
      }
    }
    if {$same} {
      incr ties_as_in_12
    } else {
      lappend ties_rewired $name
    }
  }
  if {![string match SDF* $cell]} {
    $inst setDoNotTouch 1
  }

  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr island_cells $island
  if {![dict exists $island_area $island]} {
    dict set island_area $island 0.0
  }
  dict set island_area $island [expr {[dict get $island_area $island] + $area}]
  set total_area [expr {$total_area + $area}]
}

# Hold the tie nets once every input is on them, since a dont_touch net
# takes no further pin
foreach net $tie_nets {
  $net setDoNotTouch 1
}
connect_supplies

# Report the islands
set fh [open [file join $reports spares.txt] w]
puts $fh "# island cells area_um2 flop_clock"
foreach island [lsort [dict keys $island_cells]] {
  set clock [expr {[dict exists $island_clock $island] ? [dict get $island_clock $island] : "none"}]
  puts $fh [format "island %s %d %.3f %s" $island [dict get $island_cells $island] \
    [dict get $island_area $island] $clock]
}
puts $fh [format "islands %d" [dict size $island_cells]]
puts $fh [format "spare_cells %d" [llength $spares]]
puts $fh [format "spare_area_um2 %.3f" $total_area]
puts $fh [format "gates_tied_as_in_1.2 %d" $ties_as_in_12]
puts $fh [format "gates_rewired_from_1.2 %d %s" [llength $ties_rewired] $ties_rewired]
close $fh
puts [format "spares: %d cells of %.1f um2 in %d islands placed as in 1.2; %d gates tied as in 1.2, %d used by 1.2 tied off again" \
  [llength $spares] $total_area [dict size $island_cells] $ties_as_in_12 [llength $ties_rewired]]

save_checkpoint $::env(OUT)
