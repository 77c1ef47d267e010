# Spare keep-outs of the 1.0 GHz trial
# Input: checkpoint 3_pins of the 1.0 floorplan stages and the 1.2 final DEF
# (SPARE_DEF). Output: the same floorplan with a placement blockage over each
# 1.2 spare cell, as checkpoint 3_pins of the trial.
source [file join [file dirname [info script]] ../../flow/common.tcl]

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports

# Read the 1.2 layout's outline, macros, pins and spare cells
set spare_def $::env(SPARE_DEF)
puts "spare_keepout: reading $spare_def"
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
      lappend spares [list $name $island $master $x $y]
    } elseif {[regexp {^\s+- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line \
        -> name master x y orient]} {
      dict set def_macros $name [list $x $y $orient]
    }
  } elseif {$section eq "PINS"} {
    append statement " " [string trim $line]
    if {[string index $statement end] eq ";"} {
      if {[regexp {^ - (\S+) .*\+ USE SIGNAL.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} \
          $statement -> name layer rx0 ry0 rx1 ry1 px py]} {
        dict set def_pins $name [list [expr {$px + ($rx0 + $rx1) / 2}] [expr {$py + ($ry0 + $ry1) / 2}] $layer]
      }
      set statement ""
    }
  }
}
close $fh
if {$def_units != [$block getDbUnitsPerMicron]} {
  error "spare_keepout: $spare_def counts $def_units units a micron, the database [$block getDbUnitsPerMicron]"
}

# Check that the floorplan is the 1.2 floorplan: outline, macros and pins
set box [$block getDieArea]
set trial_die [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {$trial_die ne $die} {
  error "spare_keepout: die $trial_die differs from the 1.2 die $die"
}
set macros_checked 0
foreach inst [design_macros] {
  set name [$inst getName]
  if {![dict exists $def_macros $name]} {
    error "spare_keepout: macro $name is not in the 1.2 layout"
  }
  lassign [dict get $def_macros $name] x y orient
  set orient [dict get {N R0 FN MY S R180 FS MX} $orient]
  lassign [$inst getLocation] tx ty
  if {$tx != $x || $ty != $y || [$inst getOrient] ne $orient} {
    error "spare_keepout: macro $name at $tx $ty [$inst getOrient], in 1.2 at $x $y $orient"
  }
  incr macros_checked
}
if {$macros_checked != [dict size $def_macros]} {
  error "spare_keepout: $macros_checked macros here, [dict size $def_macros] in the 1.2 layout"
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
    error "spare_keepout: pin $name at $tx $ty, in 1.2 at $x $y on $layer"
  }
  incr pins_checked
}
if {$pins_checked != [dict size $def_pins]} {
  error "spare_keepout: $pins_checked signal pins matched, the 1.2 layout has [dict size $def_pins]"
}
puts "spare_keepout: die, $macros_checked macros and $pins_checked pins as in the 1.2 layout"

# Fixed cells of the floorplan (taps), by row, to check the keep-outs against
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set ibox [$inst getBBox]
  dict lappend fixed [expr {[$ibox yMin] / $row_height}] [list [$ibox xMin] [$ibox xMax] [$inst getName]]
}

# Block each spare cell's own box. The islands' outer boxes are several times
# the cells' area, so blocking them would take placement area that the spares
# never use
lassign [core_box] core_lx core_ly core_ux core_uy
set island_area [dict create]
set island_cells [dict create]
set total_area 0.0
foreach spare $spares {
  lassign $spare name island master_name x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare_keepout: no master $master_name for $name"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  if {[um $x] < $core_lx || [um $x1] > $core_ux || [um $y] < $core_ly || [um $y1] > $core_uy} {
    error "spare_keepout: $name lies outside the core"
  }
  set row [expr {$y / $row_height}]
  if {[dict exists $fixed $row]} {
    foreach cell [dict get $fixed $row] {
      lassign $cell fx0 fx1 fixed_name
      if {$fx0 < $x1 && $fx1 > $x} {
        error "spare_keepout: $name overlaps $fixed_name"
      }
    }
  }
  odb::dbBlockage_create $block $x $y $x1 $y1
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  dict incr island_cells $island
  if {![dict exists $island_area $island]} {
    dict set island_area $island 0.0
  }
  dict set island_area $island [expr {[dict get $island_area $island] + $area}]
  set total_area [expr {$total_area + $area}]
}
if {[llength $spares] == 0} {
  error "spare_keepout: no spare cell in $spare_def"
}

# Report the keep-outs by island
set fh [open [file join $reports spare_keepout.txt] w]
puts $fh "# island cells area_um2"
foreach island [lsort [dict keys $island_cells]] {
  puts $fh [format "island %s %d %.3f" $island [dict get $island_cells $island] [dict get $island_area $island]]
}
puts $fh [format "islands %d" [dict size $island_cells]]
puts $fh [format "blockages %d" [llength $spares]]
puts $fh [format "blocked_area_um2 %.3f" $total_area]
close $fh
puts [format "spare_keepout: %d blockages over the cells of %d islands, %.1f um2" \
  [llength $spares] [dict size $island_cells] $total_area]

save_checkpoint $::env(OUT)
