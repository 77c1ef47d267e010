# Floorplan and scan check of a placed layout
# Holds a layout (CHECK_DB, an .odb) and the flow's settings stored in it to the
# floorplan and scan targets of the architecture plan (Floorplan; Clock, power,
# test, Vt). Prints PASS or FAIL a line for each item and exits 1 on any FAIL.
# An item that cannot be judged fails.
#   CHECK_DB      layout to check
#   NETLIST       synthesised netlist, for the starting utilisation
#   PIN_DIR       folder of the pin-order files
#   CHECK_LEGAL   1: the placement must also be legal (after detailed placement)
#   CHECK_MUTATE  optional script that spoils the layout first (tests/cases)

# Targets (the architecture plan, Floorplan; Clock, power, test, Vt)
set target_util_pct 52.0
set util_tolerance_pct 0.5
set target_aspect 4.0
set aspect_tolerance 0.1
set keepout_um 2.0
set chain_count 32
set chain_balance 1.05
set top_signal_layer M7
set enable_fanout_max 32
set min_rf_straps 2
# Tap distance of the kit for sign-off (ASAP7)
set tap_distance_um 30.0
# Share of a register file's height that a strap must cross
set strap_cover 0.75

set failures 0
proc pass {item detail} {
  puts "PASS $item: $detail"
}
proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}
# Run one item; an error inside it is a failure
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $name "could not be judged: $message"
  }
}

foreach var {CHECK_DB NETLIST PIN_DIR} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "FAIL setup: $var is not set"
    puts "check_floorplan: FAIL"
    exit 1
  }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL setup: cannot read $::env(CHECK_DB): $message"
  puts "check_floorplan: FAIL"
  exit 1
}
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {v} {
  global unit
  return [expr {double($v) / $unit}]
}
if {[info exists ::env(CHECK_MUTATE)] && $::env(CHECK_MUTATE) ne ""} {
  puts "check_floorplan: spoiling the layout with $::env(CHECK_MUTATE)"
  source $::env(CHECK_MUTATE)
}

set legal_asked [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) eq "1"}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Outline: 4:1, long edges north and south
item outline {
  set ratio [expr {$die_w / $die_h}]
  if {abs($ratio - $target_aspect) <= $aspect_tolerance} {
    pass outline [format "die %.3f x %.3f um, %.3f:1" $die_w $die_h $ratio]
  } else {
    fail outline [format "die %.3f x %.3f um, %.3f:1, not %.1f:1" $die_w $die_h $ratio $target_aspect]
  }
}

# Starting utilisation: synthesised cells and macros over the core
item utilisation_start {
  set fh [open $::env(NETLIST) r]
  set area 0.0
  set counted 0
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(} $line -> cell name]} {
      set master [$db findMaster $cell]
      if {$master ne "NULL"} {
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr counted
      }
    }
  }
  close $fh
  if {$counted == 0} {
    error "no cell of the library found in $::env(NETLIST)"
  }
  set pct [expr {100.0 * $area / $core_area}]
  if {abs($pct - $target_util_pct) <= $util_tolerance_pct} {
    pass utilisation_start [format "%.2f%% (%d instances, %.1f um2 over %.1f um2)" $pct $counted $area $core_area]
  } else {
    fail utilisation_start [format "%.2f%%, target %.1f%% (%d instances, %.1f um2 over %.1f um2)" $pct $target_util_pct $counted $area $core_area]
  }
}

# Keep-outs: no cell and no row within 2 um of a macro
item keepout {
  set boxes {}
  foreach m $macros {
    set b [$m getBBox]
    set k [expr {round($keepout_um * $unit)}]
    lappend boxes [list [$m getName] [expr {[$b xMin] - $k}] [expr {[$b yMin] - $k}] [expr {[$b xMax] + $k}] [expr {[$b yMax] + $k}]]
  }
  set bad {}
  # Cells count once legal; a global placement only spreads them
  set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) eq "1"}]
  foreach c $cells {
    if {!$legal || ![$c isPlaced]} {
      continue
    }
    set b [$c getBBox]
    foreach box $boxes {
      lassign $box name lx ly ux uy
      if {[$b xMax] > $lx && [$b xMin] < $ux && [$b yMax] > $ly && [$b yMin] < $uy} {
        lappend bad "[$c getName] by $name"
        break
      }
    }
  }
  foreach row [$block getRows] {
    set b [$row getBBox]
    foreach box $boxes {
      lassign $box name lx ly ux uy
      if {[$b xMax] > $lx && [$b xMin] < $ux && [$b yMax] > $ly && [$b yMin] < $uy} {
        lappend bad "row [$row getName] by $name"
        break
      }
    }
  }
  if {[llength $bad] == 0} {
    pass keepout "no [expr {$legal ? {cell or row} : {row}}] within $keepout_um um of [llength $macros] macros"
  } else {
    fail keepout "[llength $bad] cells or rows inside keep-outs, first [lrange $bad 0 4]"
  }
}

# Macro roles from their masters and names
set cell_macros [dict create]
set link_macros [dict create]
set free_macros [dict create]
foreach m $macros {
  set master [[$m getMaster] getName]
  set name [$m getName]
  if {$master eq "fakeram_256x128" && [regexp {slice\D*?(\d+)} $name -> s] && [regexp {bank\D*?(\d+)} $name -> b]} {
    dict set cell_macros $s,$b $m
  } elseif {$master eq "fakeregfile_128x64" && [regexp {bank\D*?(\d+)} $name -> b]} {
    dict set link_macros $b $m
  } elseif {$master eq "fakeregfile_64x64" && [regexp {(?:bank|free)\D*?(\d+)} $name -> b]} {
    dict set free_macros $b $m
  }
}

# Side of a macro's pins: they lie on the left edge of the LEF (R0: west; MY: east)
proc pin_side {m} {
  switch [$m getOrient] {
    R0 { return west }
    MY { return east }
    default { return none }
  }
}

# Macros: 24, upright, cell store in facing pairs, slices west to east
item macro_orientation {
  set bad {}
  if {[llength $macros] != 24 || [dict size $cell_macros] != 16 || [dict size $link_macros] != 4 || [dict size $free_macros] != 4} {
    lappend bad "[llength $macros] macros: [dict size $cell_macros] cell store, [dict size $link_macros] link, [dict size $free_macros] free list"
  }
  foreach m $macros {
    if {[pin_side $m] eq "none"} {
      lappend bad "[$m getName] is [$m getOrient], not upright (R0 or MY)"
    }
  }
  # Each slice: west to east a pair facing a channel, then a second pair
  set slice_x {}
  for {set s 0} {$s < 4} {incr s} {
    set row {}
    for {set b 0} {$b < 4} {incr b} {
      if {[dict exists $cell_macros $s,$b]} {
        set m [dict get $cell_macros $s,$b]
        lappend row [list $m [um [[$m getBBox] xMin]]]
      }
    }
    set row [lsort -real -index 1 $row]
    if {[llength $row] != 4} {
      continue
    }
    set sides {}
    foreach entry $row {
      lappend sides [pin_side [lindex $entry 0]]
    }
    if {$sides ne {east west east west}} {
      lappend bad "slice $s pin sides west to east $sides, not facing pairs"
    }
    lappend slice_x [list $s [lindex $row 0 1] [um [[[lindex $row end 0] getBBox] xMax]]]]
  }
  # Slices in order, control between slices 1 and 2
  set order {}
  foreach entry [lsort -real -index 1 $slice_x] {
    lappend order [lindex $entry 0]
  }
  if {$order ne {0 1 2 3}} {
    lappend bad "slices west to east $order"
  }
  set rf_lx 1e9
  set rf_ux -1e9
  foreach m [concat [dict values $link_macros] [dict values $free_macros]] {
    set rf_lx [expr {min($rf_lx, [um [[$m getBBox] xMin]])}]
    set rf_ux [expr {max($rf_ux, [um [[$m getBBox] xMax]])}]
  }
  if {[llength $slice_x] == 4} {
    set s1_ux [lindex [lsort -real -index 1 $slice_x] 1 2]
    set s2_lx [lindex [lsort -real -index 1 $slice_x] 2 1]
    if {$rf_lx < $s1_ux || $rf_ux > $s2_lx} {
      lappend bad "register files span $rf_lx..$rf_ux um, outside the control region $s1_ux..$s2_lx um"
    }
  }
  # Link RAMs: two columns facing one channel; free lists outside them
  set links {}
  foreach m [dict values $link_macros] {
    lappend links [list $m [um [[$m getBBox] xMin]]]
  }
  set links [lsort -real -index 1 $links]
  if {[llength $links] == 4} {
    set sides {}
    foreach entry $links {
      lappend sides [pin_side [lindex $entry 0]]
    }
    if {$sides ne {east east west west}} {
      lappend bad "link RAM pin sides west to east $sides, not one shared channel"
    }
    set link_lx [lindex $links 0 1]
    set link_ux [um [[[lindex $links end 0] getBBox] xMax]]
    foreach m [dict values $free_macros] {
      set fx [um [[$m getBBox] xMin]]
      if {$fx > $link_lx && $fx < $link_ux} {
        lappend bad "free list [$m getName] inside the link block"
      }
      if {$fx < $link_lx - 20.0 || $fx > $link_ux + 20.0} {
        lappend bad "free list [$m getName] not beside the link RAMs"
      }
    }
  }
  if {[llength $bad] == 0} {
    pass macro_orientation "24 macros upright; cell store in facing pairs, slices S0 S1 control S2 S3; link RAMs round one channel, free lists beside"
  } else {
    fail macro_orientation [join $bad "; "]
  }
}

# Macros on the placement grid, their pins on the M4 tracks, fixed
item macro_grid {
  set bad {}
  set site_w [[lindex [$block getRows] 0] getSite]
  set sw [$site_w getWidth]
  set sh [$site_w getHeight]
  set m4 [[$db getTech] findLayer M4]
  set tracks [dict create]
  foreach y [[$block findTrackGrid $m4] getGridY] {
    dict set tracks $y 1
  }
  foreach m $macros {
    set b [$m getBBox]
    if {([$b xMin] - [$core xMin]) % $sw != 0 || ([$b yMin] - [$core yMin]) % $sh != 0} {
      lappend bad "[$m getName] off the site grid"
    }
    if {[$m getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend bad "[$m getName] is [$m getPlacementStatus]"
    }
    # Pin centres in placed coordinates: upright macros keep the LEF's y
    set flipped [expr {[$m getOrient] in {MX R180}}]
    set off 0
    foreach mterm [[$m getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M4"} {
            continue
          }
          set cy [expr {([$box yMin] + [$box yMax]) / 2}]
          set y [expr {$flipped ? [$b yMax] - $cy : [$b yMin] + $cy}]
          if {![dict exists $tracks $y]} {
            incr off
          }
        }
      }
    }
    if {$off > 0} {
      lappend bad "[$m getName]: $off pins off the M4 tracks"
    }
  }
  if {[llength $bad] == 0} {
    pass macro_grid "[llength $macros] macros on the site grid, fixed, pins on M4 tracks"
  } else {
    fail macro_grid "[llength $bad] faults, first [lrange $bad 0 4]"
  }
}

# Pins: each port on the edge of its pin-order file, in that order, data bits
# over their slice, the other ingress and egress pins over the control region
proc read_order {path} {
  set fh [open $path r]
  set names {}
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend names $line
    }
  }
  close $fh
  return $names
}
proc pin_centre {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
item pins {
  set bad {}
  set edge_file {north north_ingress.txt south south_egress.txt west west.txt east east.txt}
  set listed 0
  dict for {edge file} $edge_file {
    set previous -1e9
    foreach name [read_order [file join $::env(PIN_DIR) $file]] {
      incr listed
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend bad "$name: no such port"
        continue
      }
      set c [pin_centre $bterm]
      if {$c eq ""} {
        lappend bad "$name: not placed"
        continue
      }
      lassign $c x y layer
      set tol 0.5
      switch $edge {
        north { set ok [expr {$y > $die_h - $tol}]; set along $x }
        south { set ok [expr {$y < $tol}]; set along $x }
        west { set ok [expr {$x < $tol}]; set along $y }
        east { set ok [expr {$x > $die_w - $tol}]; set along $y }
      }
      if {!$ok} {
        lappend bad "$name not on the $edge edge"
      }
      # Sides of the plan: ingress north, egress south, register port,
      # clocks, reset and scan inputs west, scan outputs east
      set side [expr {[string match in_* $name] ? "north" :
        [string match eg_* $name] ? "south" :
        [string match scan_out* $name] ? "east" : "west"}]
      if {$side ne $edge} {
        lappend bad "$name listed for the $edge edge; the plan puts it $side"
      }
      if {$along < $previous} {
        lappend bad "$name out of order on the $edge edge"
      }
      set previous $along
      # Data bits over their slice's macros
      if {[regexp {^(in_data|eg_data)\[(\d+)\]$} $name -> bus bit]} {
        set s [expr {$bit / 128}]
        set lx 1e9
        set ux -1e9
        for {set b 0} {$b < 4} {incr b} {
          if {[dict exists $cell_macros $s,$b]} {
            set mb [[dict get $cell_macros $s,$b] getBBox]
            set lx [expr {min($lx, [um [$mb xMin]])}]
            set ux [expr {max($ux, [um [$mb xMax]])}]
          }
        }
        if {$x < $lx - 3.0 || $x > $ux + 3.0} {
          lappend bad "$name at x $x um, outside slice $s"
        }
      } elseif {$edge in {north south}} {
        set s1 [[dict get $cell_macros 1,3] getBBox]
        set s2 [[dict get $cell_macros 2,0] getBBox]
        if {$x < [um [$s1 xMax]] || $x > [um [$s2 xMin]]} {
          lappend bad "$name at x $x um, outside the control region"
        }
      }
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$ports != $listed} {
    lappend bad "$ports signal ports, $listed in the pin-order files"
  }
  if {[llength $bad] == 0} {
    pass pins "$listed ports on their edges as the plan puts them, in file order, data bits over their slices"
  } else {
    fail pins "[llength $bad] faults, first [lrange $bad 0 4]"
  }
}

# Layers: signals up to M7, M8 and M9 only for power, supply pins on M9
item layers {
  set bad {}
  set tech [$db getTech]
  set top [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set max_level [$block getMaxRoutingLayer]
  set min_level [$block getMinRoutingLayer]
  if {$max_level <= 0 || $max_level > $top} {
    lappend bad "signal routing up to level $max_level, above $top_signal_layer"
  }
  if {$min_level < 1} {
    lappend bad "no lowest signal layer set"
  }
  foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$sig in {POWER GROUND}} {
          if {[[$box getTechLayer] getName] ne "M9"} {
            lappend bad "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        } elseif {$level > $top} {
          lappend bad "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          lappend bad "net [$net getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $bad] == 0} {
    pass layers "signals on levels $min_level..$max_level (up to $top_signal_layer), M8 and M9 power only, supply pins on M9"
  } else {
    fail layers "[llength $bad] faults, first [lrange $bad 0 4]"
  }
}

# Power: two VDD and two VSS M5 straps at least over each register file
item register_file_straps {
  set bad {}
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [$net getSigType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach m [concat [dict values $link_macros] [dict values $free_macros]] {
    set b [$m getBBox]
    set n [dict create POWER 0 GROUND 0]
    foreach s $straps {
      lassign $s type lx ly ux uy
      set covered [expr {min($uy, [$b yMax]) - max($ly, [$b yMin])}]
      if {$lx >= [$b xMin] && $ux <= [$b xMax] && $covered >= $strap_cover * [$b dy]} {
        dict incr n $type
      }
    }
    if {[dict get $n POWER] < $min_rf_straps || [dict get $n GROUND] < $min_rf_straps} {
      lappend bad "[$m getName]: [dict get $n POWER] VDD and [dict get $n GROUND] VSS M5 straps"
    }
  }
  if {[dict size $link_macros] + [dict size $free_macros] != 8} {
    lappend bad "[expr {[dict size $link_macros] + [dict size $free_macros]}] register files, not 8"
  }
  if {[llength $bad] == 0} {
    pass register_file_straps "at least $min_rf_straps VDD and $min_rf_straps VSS M5 straps over each of 8 register files"
  } else {
    fail register_file_straps [join $bad "; "]
  }
}

# Scan: tracing through buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# Port reached backwards from a pin through repeaters and clock gates
proc source_port {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set d [driver_of $net]
    if {$d eq "NULL"} {
      return none
    }
    set cell [$d getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return "cell:[$cell getName]"
    }
  }
  return none
}
# Scan targets reached forwards from a net through repeaters: SI pins, lockup
# latch D pins, scan output ports
proc scan_targets {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Scan: every flop a scan flop, 32 chains from scan_in[i] to scan_out[i],
# balanced, lockup latches at clock changes, no end on a synchroniser's first
# stage, enables on scan_en through a buffer tree
item scan {
  set bad {}
  set scan_flops {}
  set plain 0
  foreach c $cells {
    set master [[$c getMaster] getName]
    if {[string match SDF* $master]} {
      lappend scan_flops $c
    } elseif {[string match DFF* $master]} {
      incr plain
    }
  }
  if {$plain > 0} {
    lappend bad "$plain flops without scan"
  }
  set domain [dict create]
  foreach f $scan_flops {
    dict set domain $f [source_port [[$f findITerm CLK] getNet]]
  }
  set lengths {}
  set in_chain 0
  set lockups 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    if {$port eq "NULL"} {
      lappend bad "no port scan_in\[$i\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last_flop ""
    set latch_since_last 0
    set ended ""
    set visited [dict create]
    while {$ended eq ""} {
      set targets [scan_targets $net]
      set next {}
      set out {}
      foreach t $targets {
        if {[lindex $t 0] eq "port"} {
          lappend out [lindex $t 1]
        } else {
          lappend next $t
        }
      }
      if {[llength $next] == 0 && [llength $out] == 1} {
        set ended [[lindex $out 0] getName]
        break
      }
      if {[llength $next] != 1 || [llength $out] != 0} {
        set ended "broken after $length flops ([llength $next] scan inputs, [llength $out] ports)"
        break
      }
      lassign [lindex $next 0] kind inst
      if {[dict exists $visited $inst]} {
        set ended "loop"
        break
      }
      dict set visited $inst 1
      if {$kind eq "latch"} {
        set latch_since_last 1
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {$last_flop ne "" && [dict get $domain $inst] ne [dict get $domain $last_flop] && !$latch_since_last} {
        lappend bad "chain $i: clock changes at [$inst getName] with no lockup latch"
      }
      set latch_since_last 0
      incr length
      set last_flop $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$i\]"} {
      lappend bad "chain $i: ends at $ended"
    }
    lappend lengths $length
    incr in_chain $length
    # Last flop: not the first stage of a synchroniser
    if {$last_flop ne ""} {
      set src [source_port [[$last_flop findITerm D] getNet]]
      if {$src eq "rst_n"} {
        lappend bad "chain $i ends on [$last_flop getName], fed by rst_n"
      } elseif {[string match cell:* $src]} {
        set feeder [$block findInst [string range $src 5 end]]
        if {[dict exists $domain $feeder] && [dict get $domain $feeder] ne [dict get $domain $last_flop]} {
          lappend bad "chain $i ends on [$last_flop getName], the first stage of a synchroniser"
        }
      }
    }
  }
  if {$in_chain != [llength $scan_flops]} {
    lappend bad "$in_chain flops in chains, [llength $scan_flops] scan flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest <= 0 || $longest > $chain_balance * $shortest} {
    lappend bad "chain lengths $shortest..$longest, beyond 5%"
  }
  # Enables: every scan flop and clock gate on scan_en, the port through buffers
  set enable_net [[$block findBTerm scan_en] getNet]
  set port_loads [llength [$enable_net getITerms]]
  if {$port_loads > $enable_fanout_max} {
    lappend bad "scan_en drives $port_loads pins unbuffered"
  }
  set off 0
  foreach c $cells {
    set master [[$c getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
      if {[source_port [[$c findITerm SE] getNet]] ne "scan_en"} {
        incr off
      }
    }
  }
  if {$off > 0} {
    lappend bad "$off scan or test enables not on scan_en"
  }
  if {[llength $bad] == 0} {
    pass scan "[llength $lengths] chains of $shortest..$longest flops, $lockups lockup latches, [llength $scan_flops] scan flops, scan_en drives $port_loads buffers"
  } else {
    fail scan "[llength $bad] faults, first [lrange $bad 0 4]"
  }
}

# Clock gate on the way from a clock pin's net back to its port
proc clock_gated {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set d [driver_of $net]
    if {$d eq "NULL"} {
      return 0
    }
    set cell [$d getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    if {![is_repeater $cell]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Spare cells (release 1.1): islands named spare_NN_*, each with its two ties,
# the four HB delay cells and one scan flop. Gates and ties are dont_touch,
# with every input on a tie of their island and no load on their outputs. The
# flop has D tied and its clock from an ungated leaf of the tree; a clk_reg
# flop lies beside the register port's clk_reg flops. No spare lies in the
# link-RAM channel. A layout without spares passes.
set spare_delay_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set spare_spread_um 12.0
set clk_reg_reach_um 30.0

# Spares that a metal-only ECO has put to use (release 1.2), one name a line
# in the files that SPARES_USED lists. They keep their island and place, and
# a used flop its clock, but their inputs, outputs and dont_touch are the
# ECO's. A listed name that is no spare fails the item.
set spares_used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  foreach file $::env(SPARES_USED) {
    set fh [open $file]
    foreach line [split [read $fh] \n] {
      if {[llength $line]} {
        dict set spares_used [lindex $line 0] 1
      }
    }
    close $fh
  }
}
item spares {
  set bad {}
  set islands [dict create]
  set spare_area 0.0
  set other_area 0.0
  foreach c $cells {
    set master [$c getMaster]
    if {[regexp {^spare_(\d+)_} [$c getName] -> island]} {
      dict lappend islands $island $c
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {![regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      set other_area [expr {$other_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  # Link-RAM channel: between the pin edges of the two link columns
  set channel {}
  foreach m [dict values $link_macros] {
    set b [$m getBBox]
    lappend channel [um [expr {[pin_side $m] eq "east" ? [$b xMax] : [$b xMin]}]]
  }
  set channel_lx [tcl::mathfunc::min {*}$channel]
  set channel_ux [tcl::mathfunc::max {*}$channel]
  # clk_reg flops of the register port, outside the spares
  set front {}
  foreach c $cells {
    if {[string match u_regs.* [$c getName]] && [string match SDF* [[$c getMaster] getName]]
        && [source_port [[$c findITerm CLK] getNet]] eq "clk_reg"} {
      lappend front [[$c getBBox] xMin] [[$c getBBox] yMin]
    }
  }
  foreach name [dict keys $spares_used] {
    if {![regexp {^spare_\d+_} $name] || [[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend bad "$name is listed as a used spare but is none"
    }
  }
  dict for {island members} $islands {
    set kinds [dict create]
    set ties [dict create]
    set sx 0.0
    set sy 0.0
    foreach c $members {
      set master [[$c getMaster] getName]
      regexp {^([A-Za-z0-9]+)_} $master -> kind
      dict incr kinds $kind
      if {[string match TIE* $master]} {
        foreach iterm [$c getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set ties [$iterm getNet] 1
          }
        }
      }
      set b [$c getBBox]
      set sx [expr {$sx + [um [expr {([$b xMin] + [$b xMax]) / 2}]]}]
      set sy [expr {$sy + [um [expr {([$b yMin] + [$b yMax]) / 2}]]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    foreach kind [concat TIEHIx1 TIELOx1 $spare_delay_cells SDFHx1] {
      if {![dict exists $kinds $kind]} {
        lappend bad "island $island has no $kind"
      }
    }
    foreach c $members {
      set name [$c getName]
      set master [[$c getMaster] getName]
      set b [$c getBBox]
      set x [um [expr {([$b xMin] + [$b xMax]) / 2}]]
      set y [um [expr {([$b yMin] + [$b yMax]) / 2}]]
      if {abs($x - $cx) + abs($y - $cy) > $spare_spread_um} {
        lappend bad "$name lies [format %.1f [expr {abs($x - $cx) + abs($y - $cy)}]] um from its island"
      }
      if {$x > $channel_lx && $x < $channel_ux} {
        lappend bad "$name in the link-RAM channel"
      }
      set used [dict exists $spares_used $name]
      if {[string match SDF* $master]} {
        set d [[$c findITerm D] getNet]
        if {!$used && ($d eq "NULL" || ![dict exists $ties $d])} {
          lappend bad "$name: D not on a tie of its island"
        }
        set clock [[$c findITerm CLK] getNet]
        set domain [source_port $clock]
        set driver [expr {$clock eq "NULL" ? "NULL" : [driver_of $clock]}]
        if {$domain ni {clk_core clk_reg} || $driver eq "NULL" || ![is_repeater [$driver getInst]] || [clock_gated $clock]} {
          lappend bad "$name: clock not from an ungated leaf of the tree"
        }
        if {$domain eq "clk_reg"} {
          set near 0
          foreach {fx fy} $front {
            if {abs($fx - [$b xMin]) + abs($fy - [$b yMin]) <= round($clk_reg_reach_um * $unit)} {
              set near 1
              break
            }
          }
          if {!$near} {
            lappend bad "$name: clk_reg spare farther than $clk_reg_reach_um um from the register port's clk_reg flops"
          }
        }
        continue
      }
      if {$used} {
        continue
      }
      if {![$c isDoNotTouch]} {
        lappend bad "$name is not dont_touch"
      }
      foreach iterm [$c getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || ![dict exists $ties $net]} {
            lappend bad "$name/[[$iterm getMTerm] getName] not on a tie of its island"
          }
        } elseif {[$iterm isOutputSignal] && ![string match TIE* $master] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              lappend bad "$name drives [[$load getInst] getName]"
              break
            }
          }
        }
      }
    }
  }
  if {[dict size $islands] == 0} {
    pass spares "no spare cells"
  } elseif {[llength $bad] == 0} {
    pass spares [format "%d islands, %d cells, %.1f um2 (%.2f%% of the other standard cells), %d in use, the rest tied and kept, none in the link-RAM channel" \
      [dict size $islands] [llength [concat {*}[dict values $islands]]] $spare_area [expr {100.0 * $spare_area / $other_area}] [dict size $spares_used]]
  } else {
    fail spares "[llength $bad] faults, first [lrange $bad 0 4]"
  }
}

# Taps: every placed cell within 30 um of a tap in its own row (the kit's
# tap distance for sign-off)
item taps {
  set tap_x [dict create]
  set others {}
  foreach c $cells {
    if {![$c isPlaced]} {
      continue
    }
    set b [$c getBBox]
    if {[string match TAPCELL* [[$c getMaster] getName]]} {
      dict lappend tap_x [$b yMin] [expr {([$b xMin] + [$b xMax]) / 2}]
    } else {
      lappend others $c
    }
  }
  dict for {y xs} $tap_x {
    dict set tap_x $y [lsort -integer $xs]
  }
  set limit [expr {round($tap_distance_um * $unit)}]
  set far 0
  set first ""
  foreach c $others {
    set b [$c getBBox]
    set cx [expr {([$b xMin] + [$b xMax]) / 2}]
    set best -1
    if {[dict exists $tap_x [$b yMin]]} {
      set xs [dict get $tap_x [$b yMin]]
      # Binary search for the nearest tap
      set lo 0
      set hi [expr {[llength $xs] - 1}]
      while {$lo < $hi} {
        set mid [expr {($lo + $hi) / 2}]
        if {[lindex $xs $mid] < $cx} {
          set lo [expr {$mid + 1}]
        } else {
          set hi $mid
        }
      }
      foreach k [list [expr {$lo - 1}] $lo] {
        if {$k >= 0 && $k < [llength $xs]} {
          set d [expr {abs([lindex $xs $k] - $cx)}]
          if {$best < 0 || $d < $best} {
            set best $d
          }
        }
      }
    }
    if {$best < 0 || $best > $limit} {
      incr far
      if {$first eq ""} {
        set first [$c getName]
      }
    }
  }
  # Every row piece holds a tap
  set bare 0
  foreach row [$block getRows] {
    set b [$row getBBox]
    set found 0
    if {[dict exists $tap_x [$b yMin]]} {
      foreach x [dict get $tap_x [$b yMin]] {
        if {$x >= [$b xMin] && $x <= [$b xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      incr bare
    }
  }
  if {[dict size $tap_x] == 0 || $bare > 0} {
    fail taps "[dict size $tap_x] rows with taps, $bare row pieces without one"
  } elseif {!$legal_asked} {
    pass taps "every row piece holds a tap; cells judged once legal"
  } elseif {$far == 0} {
    pass taps "every row piece holds a tap; [llength $others] cells within $tap_distance_um um of a tap in their row"
  } else {
    fail taps "$far cells farther than $tap_distance_um um from a tap in their row, first $first"
  }
}

# Placement: every cell placed, and legal after detailed placement
item placement {
  set unplaced 0
  foreach c $cells {
    if {![$c isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    fail placement "$unplaced cells unplaced"
  } elseif {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) eq "1"} {
    if {[catch {check_placement} message]} {
      fail placement "not legal: $message"
    } else {
      pass placement "[llength $cells] cells placed, legal"
    }
  } else {
    pass placement "[llength $cells] cells placed (legality not asked)"
  }
}

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures items)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
