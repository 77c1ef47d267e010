# Spare islands and revision cell of release 1.3
source [file join [file dirname [info script]] ../flow/common.tcl]

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "flow13/spares13.txt"}]

# Read the list
puts "spares: reading $list_file"
set fh [open $list_file r]
set units ""
set die ""
set list_macros [dict create]
set list_pins [dict create]
set spares {}
set revision {}
while {[gets $fh line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    units { set units [lindex $words 1] }
    die { set die [lrange $words 1 4] }
    macro { dict set list_macros [lindex $words 1] [lrange $words 3 5] }
    pin { dict set list_pins [lindex $words 1] [lrange $words 2 4] }
    spare { lappend spares [lrange $words 1 end] }
    revision { lappend revision [lrange $words 1 end] }
  }
}
close $fh
if {$units != [$block getDbUnitsPerMicron]} {
  error "spares: $list_file counts $units units a micron, the database [$block getDbUnitsPerMicron]"
}
if {[llength $spares] == 0 || [llength $revision] != 48} {
  error "spares: $list_file holds [llength $spares] spare cells and [llength $revision] revision cells (48 expected)"
}

# Check that the floorplan is the 1.2 floorplan: outline, macros and pins
set box [$block getDieArea]
set here_die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {$here_die ne $die} {
  error "spares: die $here_die differs from the 1.2 die $die"
}
set orients {N R0 FN MY S R180 FS MX}
set macros_checked 0
foreach inst [design_macros] {
  set name [$inst getName]
  if {![dict exists $list_macros $name]} {
    error "spares: macro $name is not in the 1.2 layout"
  }
  lassign [dict get $list_macros $name] x y orient
  lassign [$inst getLocation] here_x here_y
  if {$here_x != $x || $here_y != $y || [$inst getOrient] ne [dict get $orients $orient]} {
    error "spares: macro $name at $here_x $here_y [$inst getOrient], in 1.2 at $x $y $orient"
  }
  incr macros_checked
}
if {$macros_checked != [dict size $list_macros]} {
  error "spares: $macros_checked macros here, [dict size $list_macros] in the 1.2 layout"
}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $list_pins $name]} {
    continue
  }
  lassign [dict get $list_pins $name] layer x y
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set here_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set here_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$here_x != $x || $here_y != $y || [[$pin_box getTechLayer] getName] ne $layer} {
    error "spares: pin $name at $here_x $here_y, in 1.2 at $x $y on $layer"
  }
  incr pins_checked
}
if {$pins_checked != [dict size $list_pins]} {
  error "spares: $pins_checked signal pins matched, the 1.2 layout has [dict size $list_pins]"
}
puts "spares: die, $macros_checked macros and $pins_checked pins as in the 1.2 layout"

# Fixed cells of the floorplan (taps) by row, to check each cell against
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set ibox [$inst getBBox]
  dict lappend fixed [expr {[$ibox yMin] / $row_height}] [list [$ibox xMin] [$ibox xMax] [$inst getName]]
}

# Place one cell fixed, inside the core and clear of the taps
proc place_fixed {inst x y orient} {
  global fixed row_height orients
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  lassign [core_box] core_lx core_ly core_ux core_uy
  if {[um $x] < $core_lx || [um $x1] > $core_ux || [um $y] < $core_ly || [um $y1] > $core_uy} {
    error "spares: [$inst getName] lies outside the core"
  }
  set row [expr {$y / $row_height}]
  if {[dict exists $fixed $row]} {
    foreach cell [dict get $fixed $row] {
      lassign $cell fx0 fx1 fixed_name
      if {$fx0 < $x1 && $fx1 > $x} {
        error "spares: [$inst getName] overlaps $fixed_name"
      }
    }
  }
  $inst setOrient [dict get $orients $orient]
  $inst setLocation $x $y
  # FIRM is the database's name for DEF's FIXED
  $inst setPlacementStatus FIRM
}

# Spares: inputs on the island's ties, outputs open. Gates and ties are
# dont_touch; the flop is left free for the tree builder, the chains and the
# scan_en tree
set scan_en [[$block findBTerm scan_en] getNet]
set island_cells [dict create]
set island_area [dict create]
set island_clock [dict create]
set total_area 0.0
set used_in_12 {}
set tie_nets {}
foreach spare $spares {
  lassign $spare name island master_name x y orient ties state
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: the netlist already holds an instance $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_fixed $inst $x $y $orient

  set prefix spare_$island
  foreach level {one zero} {
    set net [$block findNet ${prefix}_$level]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$level]
      lappend tie_nets $net
    }
    set tie($level) $net
  }

  set flop 0
  foreach tie_pin [split $ties ,] {
    lassign [split $tie_pin =] pin level
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spares: $master_name has no pin $pin"
    }
    switch -- $level {
      one - zero { $iterm connect $tie($level) }
      scan_en { $iterm connect $scan_en }
      clk_core - clk_reg {
        # The clock port's net until the tree builder gives the flop a leaf
        $iterm connect [[$block findBTerm $level] getNet]
        dict set island_clock $island $level
        set flop 1
      }
      default { error "spares: $name pin $pin has no tie $level" }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      error "spares: input [[$iterm getMTerm] getName] of $name is left open"
    }
  }
  if {!$flop} {
    $inst setDoNotTouch 1
  }
  if {$state eq "used"} {
    lappend used_in_12 $name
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

# Revision cell: the netlist's own cells, placed and held as in 1.2
# Rename the cells and their nets with '.' between levels, as 1.2 names them.
# Sign-off's parasitics leave a net whose name holds the '/' of the flattened
# box unannotated
set revision_insts [dict create]
foreach inst [$block getInsts] {
  set plain [string map {/ . \\ ""} [$inst getName]]
  if {[regexp {^u_regs\.u_revision\.bit\d+_(buf|tie_hi|tie_lo)$} $plain]} {
    if {[$inst getName] ne $plain} {
      $inst rename $plain
    }
    dict set revision_insts $plain $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string first / [$net getName]] >= 0} {
        $net rename [string map {/ . \\ ""} [$net getName]]
      }
    }
  }
}
if {[dict size $revision_insts] != [llength $revision]} {
  error "spares: [dict size $revision_insts] revision cells in the netlist, [llength $revision] in $list_file"
}
foreach cell $revision {
  lassign $cell name master_name x y orient
  if {![dict exists $revision_insts $name]} {
    error "spares: revision cell $name is not in the netlist"
  }
  set inst [dict get $revision_insts $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "spares: $name is a [[$inst getMaster] getName] here, a $master_name in 1.2"
  }
  place_fixed $inst $x $y $orient
  $inst setDoNotTouch 1
}
set revision_ties 0
foreach inst [dict values $revision_insts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr revision_ties
    }
  }
}
connect_supplies

# Report the islands
set fh [open [file join $reports spares.txt] w]
puts $fh "# island cells area_um2 flop_clock"
foreach island [lsort [dict keys $island_cells]] {
  puts $fh [format "island %s %d %.3f %s" $island [dict get $island_cells $island] \
    [dict get $island_area $island] [expr {[dict exists $island_clock $island] ? [dict get $island_clock $island] : "none"}]]
}
puts $fh [format "islands %d" [dict size $island_cells]]
puts $fh [format "spare_cells %d" [llength $spares]]
puts $fh [format "spare_area_um2 %.3f" $total_area]
puts $fh [format "used_in_1.2_tied_off %d %s" [llength $used_in_12] $used_in_12]
puts $fh [format "revision_cells %d" [dict size $revision_insts]]
puts $fh [format "revision_ties_in_use %d" $revision_ties]
close $fh
puts [format "spares: %d cells of %.1f um2 in %d islands fixed as in 1.2 (%d used by 1.2 tied off again); %d revision cells fixed, %d ties in use" \
  [llength $spares] $total_area [dict size $island_cells] [llength $used_in_12] [dict size $revision_insts] $revision_ties]

save_checkpoint $::env(OUT)
