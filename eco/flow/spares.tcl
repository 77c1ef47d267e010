# ECO: spare cells
source [file join [file dirname [info script]] ../../flow/common.tcl]

read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS)
file mkdir $reports
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Island mix
# Cells for a fix in the control logic, in the flops' flavour (LVT). The HB
# delay cells are the hold padding that a new register path at FF needs. The
# XOR and XNOR take the x2 drive, which is the smaller cell in this kit.
set island_mix {
  NAND2x1 2  NOR2x1 2  INVx2 2  BUFx2 1  AND2x2 1  OR2x2 1
  AOI21x1 1  OAI21x1 1  AOI22x1 1  OAI22x1 1  NAND3x1 1  NOR3x1 1
  XOR2x2 1  XNOR2x2 1  HB1xp67 1  HB2xp67 1  HB3xp67 1  HB4xp67 1
}
# Inputs of these families go to the high tie, the rest to the low one
set tie_high_families {NAND AND OAI}
set flavour L

# Island grid
# Base pitch over the standard-cell area; the units that a control fix is
# likely to touch get extra islands on a grid of half that pitch
set pitch_x 30.0
set pitch_y 27.0
set island_radius 8.0
set island_spacing 12.0
# Spare area against the standard cells of the start
set share_min_pct 1.0
set share_max_pct 2.0

# Units with extra islands: name, flop name patterns, islands. The allocator
# has no registers of its own, so its islands follow the free lists it reads.
set dense_units {
  drain     {u_drain.*}                                        4
  allocator {g_free*}                                          3
  context   {u_ctx.*}                                          5
  credit    {u_egress.pl_out_q* u_egress.cpl_out_q* u_egress.crd_* u_regs.*_limit_q* u_regs.*_outstanding_q*} 3
  registers {u_regs.*}                                         3
}
# Islands beside the register port's front end, which carry the clk_reg spare flops
set register_front_islands 2

# Keep-outs
# No island cell within this distance of a macro (its 2 um halo and 1 um more),
# within 6 um of a register file's pin edge, in the link-RAM channel, where
# global routing is tightest, or in a cell-store pin channel, which holds only
# the slices' datapath
set macro_margin 3.0
set pin_edge_margin 6.0
set cell_channel_width 13.0

# Placed state of every cell before the edits, and the standard-cell area
set before [dict create]
set base_area 0.0
set base_cells 0
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  set master [$inst getMaster]
  if {[regexp {^(FILL|DECAP)} [$master getName]]} {
    error "spares: [$inst getName] is fill; the islands need the free sites of a layout without fill"
  }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set base_area [expr {$base_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr base_cells
}
puts [format "spares: %d standard cells of %.1f um2 before the edits (taps and fill aside)" $base_cells $base_area]

# Tracing helpers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Source of a net through repeaters and clock gates: {port gated inversions},
# port empty when a logic cell drives it
proc net_source {net} {
  set gated 0
  set inversions 0
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $gated $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return [list {} $gated $inversions]
}

# Flops, their domains, and the clock leaves and scan_en nets that serve them
set flops {}
set domain_of [dict create]
set clock_nets [dict create]
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  lappend flops $inst
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_nets $clock]} {
    dict set clock_nets $clock [net_source $clock]
  }
  dict set domain_of $inst [lindex [dict get $clock_nets $clock] 0]
  set enable [[$inst findITerm SE] getNet]
  if {![dict exists $enable_nets $enable]} {
    dict set enable_nets $enable [net_source $enable]
  }
}
puts "spares: [llength $flops] scan flops, [dict size $clock_nets] clock nets at their pins, [dict size $enable_nets] scan_en nets"

# Centre of the flop pins on a net
proc sink_centre {net pin} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [is_scan_flop [$iterm getInst]]} {
      lassign [centre [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

# Ungated leaves: clock nets driven by a tree buffer with no clock gate above
set leaves {}
dict for {net source} $clock_nets {
  lassign $source port gated
  set driver [net_driver $net]
  if {$port eq "" || $gated || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  lappend leaves [list $net $port {*}[sink_centre $net CLK]]
}
# scan_en nets of the buffer tree, not inverted, at the enable pins
set enable_leaves {}
dict for {net source} $enable_nets {
  lassign $source port gated inversions
  if {$port ne "scan_en" || $inversions % 2 != 0} {
    continue
  }
  lappend enable_leaves [list $net {*}[sink_centre $net SE]]
}
puts "spares: [llength $leaves] ungated clock leaves, [llength $enable_leaves] scan_en leaves"
if {[llength $enable_leaves] == 0} {
  error "spares: no scan_en net reaches a flop's SE pin"
}

# Blocked areas in um: macros with their margin, pin channels, pin edges
set blocked {}
set link_xs {}
foreach inst [design_macros] {
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  lappend blocked [list [expr {$lx - $macro_margin}] [expr {$ly - $macro_margin}] [expr {$ux + $macro_margin}] [expr {$uy + $macro_margin}]]
  set role [lindex [macro_role $inst] 0]
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  if {$role in {link free}} {
    # Register files: a band outside the pin edge
    if {$pins_east} {
      lappend blocked [list $ux [expr {$ly - $macro_margin}] [expr {$ux + $pin_edge_margin}] [expr {$uy + $macro_margin}]]
    } else {
      lappend blocked [list [expr {$lx - $pin_edge_margin}] [expr {$ly - $macro_margin}] $lx [expr {$uy + $macro_margin}]]
    }
    if {$role eq "link"} {
      lappend link_xs [expr {$pins_east ? $ux : $lx}]
    }
  } elseif {$role eq "cell" && $pins_east} {
    # Cell store: from a pin edge to the facing macro
    lappend blocked [list $ux $ly [expr {$ux + $cell_channel_width}] $uy]
  } elseif {$role eq "cell"} {
    lappend blocked [list [expr {$lx - $cell_channel_width}] $ly $lx $uy]
  }
}
# Link-RAM channel, between the two columns' pin edges, over the core's height
lassign [core_box] core_lx core_ly core_ux core_uy
set link_lx [expr {[tcl::mathfunc::min {*}$link_xs] - $pin_edge_margin}]
set link_ux [expr {[tcl::mathfunc::max {*}$link_xs] + $pin_edge_margin}]
lappend blocked [list $link_lx $core_ly $link_ux $core_uy]
puts [format "spares: link-RAM channel kept clear from x %.2f to %.2f um" $link_lx $link_ux]

proc is_blocked {x y} {
  global blocked
  foreach box $blocked {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# Free sites
# Row pieces by row height, less every placed cell and the blocked areas:
# gaps as {x0 x1} in database units
set pieces [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach box $blocked {
  lassign $box lx ly ux uy
  dict for {y spans} $pieces {
    if {[um [expr {$y + $row_height}]] > $ly && [um $y] < $uy} {
      dict lappend taken $y [list [dbu $lx] [dbu $ux]]
    }
  }
}
set gaps [dict create]
set free_sites 0
dict for {y spans} $pieces {
  set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set row_gaps {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x $x0
    foreach interval $used {
      lassign $interval u0 u1
      if {$u1 <= $x || $u0 >= $x1} {
        continue
      }
      if {$u0 > $x} {
        lappend row_gaps [list $x $u0 $x0]
      }
      set x [expr {max($x, $u1)}]
    }
    if {$x < $x1} {
      lappend row_gaps [list $x $x1 $x0]
    }
  }
  # Keep whole sites, measured from the row's origin
  set whole {}
  foreach gap $row_gaps {
    lassign $gap g0 g1 origin
    set g0 [expr {$origin + (($g0 - $origin + $site_width - 1) / $site_width) * $site_width}]
    set g1 [expr {$origin + (($g1 - $origin) / $site_width) * $site_width}]
    if {$g1 > $g0} {
      lappend whole [list $g0 $g1]
      incr free_sites [expr {($g1 - $g0) / $site_width}]
    }
  }
  dict set gaps $y $whole
}
puts "spares: $free_sites free sites outside the keep-outs"

# Place an island's cells into the gaps nearest its centre, widest first.
# Returns {gaps placements} or {} when a cell lands beyond the island radius.
proc fit_island {gaps cx cy masters} {
  global island_radius row_height site_width
  set cx [dbu $cx]
  set cy [dbu $cy]
  set reach [dbu $island_radius]
  set rows {}
  dict for {y row_gaps} $gaps {
    if {abs($y + $row_height / 2 - $cy) <= $reach} {
      lappend rows $y
    }
  }
  set order [lsort -integer -decreasing -index 1 [lmap master $masters {list $master [$master getWidth]}]]
  set placements {}
  foreach entry $order {
    lassign $entry master width
    set best {}
    foreach y $rows {
      set dy [expr {abs($y + $row_height / 2 - $cy)}]
      set index 0
      foreach gap [dict get $gaps $y] {
        lassign $gap g0 g1
        if {$g1 - $g0 >= $width && $g1 > $cx - $reach && $g0 < $cx + $reach} {
          set x [expr {$cx - $width / 2}]
          set x [expr {$g0 + round(double($x - $g0) / $site_width) * $site_width}]
          set x [expr {min(max($x, $g0), $g1 - $width)}]
          set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $y $index $x]
          }
        }
        incr index
      }
    }
    if {$best eq "" || [lindex $best 0] > $reach} {
      return {}
    }
    lassign $best distance y index x
    set row_gaps [dict get $gaps $y]
    lassign [lindex $row_gaps $index] g0 g1
    set split {}
    if {$x > $g0} {
      lappend split [list $g0 $x]
    }
    if {$x + $width < $g1} {
      lappend split [list [expr {$x + $width}] $g1]
    }
    dict set gaps $y [lreplace $row_gaps $index $index {*}$split]
    lappend placements [list $master $x $y]
  }
  return [list $gaps $placements]
}

# Masters of the mix
set masters {}
dict for {cell count} $island_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$flavour in the kit"
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend masters $master
  }
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_$flavour]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
set island_masters [concat $masters [list $flop_master $tie_high_master $tie_low_master]]

# Choose islands
# Each candidate centre is tried, then nudged in steps of 3 um (up to 9 um
# east or west and 6 um north or south) until its cells fit within the
# island radius
set islands {}
proc near_island {x y} {
  global islands island_spacing
  foreach island $islands {
    lassign [dict get $island centre] ix iy
    if {abs($ix - $x) + abs($iy - $y) < $island_spacing} {
      return 1
    }
  }
  return 0
}
proc try_island {x y domain reason} {
  global gaps island_masters islands
  set step 3.0
  foreach dx {0 -1 1 -2 2 -3 3} {
    foreach dy {0 -1 1 -2 2} {
      set cx [expr {$x + $dx * $step}]
      set cy [expr {$y + $dy * $step}]
      if {[is_blocked $cx $cy] || [near_island $cx $cy]} {
        continue
      }
      set fit [fit_island $gaps $cx $cy $island_masters]
      if {$fit ne ""} {
        lassign $fit gaps placements
        lappend islands [dict create centre [list $cx $cy] domain $domain reason $reason placements $placements]
        return 1
      }
    }
  }
  return 0
}

# Flops of a domain by name patterns, as {x y}
proc flop_points {patterns domain} {
  global flops domain_of
  set points {}
  foreach inst $flops {
    if {[dict get $domain_of $inst] ne $domain} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend points [centre $inst]
        break
      }
    }
  }
  return $points
}

# Half-pitch points ranked by the flops within a pitch of them
proc ranked_points {points} {
  global pitch_x pitch_y core_lx core_ly core_ux core_uy
  set ranked {}
  for {set x [expr {$core_lx + $pitch_x / 4}]} {$x < $core_ux} {set x [expr {$x + $pitch_x / 2}]} {
    for {set y [expr {$core_ly + $pitch_y / 4}]} {$y < $core_uy} {set y [expr {$y + $pitch_y / 2}]} {
      if {[is_blocked $x $y]} {
        continue
      }
      set count 0
      foreach point $points {
        lassign $point px py
        if {abs($px - $x) <= $pitch_x / 2 && abs($py - $y) <= $pitch_y / 2} {
          incr count
        }
      }
      if {$count > 0} {
        lappend ranked [list $x $y $count]
      }
    }
  }
  return [lsort -integer -decreasing -index 2 $ranked]
}

# Place the islands of one unit at its best ranked points
proc unit_islands {points wanted domain reason} {
  set made 0
  foreach point [ranked_points $points] {
    if {$made >= $wanted} {
      break
    }
    lassign $point x y
    incr made [try_island $x $y $domain $reason]
  }
  if {$made < $wanted} {
    puts "spares: $reason has $made of $wanted islands"
  }
  return $made
}

# Register port front end first, with clk_reg flops
set front [flop_points {u_regs.*} clk_reg]
if {[llength $front] == 0} {
  error "spares: no clk_reg flop in u_regs"
}
if {[unit_islands $front $register_front_islands clk_reg "register port front end"] == 0} {
  error "spares: no island beside the register port's front end"
}

# Units of the control logic
foreach {name patterns wanted} $dense_units {
  set points [flop_points $patterns clk_core]
  if {[llength $points] == 0} {
    error "spares: no clk_core flop matches $patterns ($name)"
  }
  unit_islands $points $wanted clk_core $name
}

# Base grid over the standard-cell area
set missed 0
for {set y [expr {$core_ly + $pitch_y / 2}]} {$y < $core_uy} {set y [expr {$y + $pitch_y}]} {
  for {set x [expr {$core_lx + $pitch_x / 2}]} {$x < $core_ux} {set x [expr {$x + $pitch_x}]} {
    if {[is_blocked $x $y] || [near_island $x $y]} {
      continue
    }
    if {![try_island $x $y clk_core grid]} {
      incr missed
    }
  }
}
puts "spares: [llength $islands] islands, $missed grid points without room"

# Nets whose pins change: listed for the incremental route, their wires removed
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Nearest entry of a list of {item x y ...} to a point, with at most
# limit uses of each item
proc nearest {entries x y uses_var limit} {
  upvar 1 $uses_var uses
  set best {}
  foreach entry $entries {
    lassign $entry item ex ey
    if {[dict exists $uses $item] && [dict get $uses $item] >= $limit} {
      continue
    }
    set distance [expr {abs($ex - $x) + abs($ey - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $item $distance]
    }
  }
  if {$best eq ""} {
    error "spares: no free net near $x $y"
  }
  dict incr uses [lindex $best 0]
  return $best
}

# Create the islands
# Gates and ties are dont_touch, so that no repair resizes or sweeps them.
# The spare flop is left free: it is live in its scan chain, which keeps it,
# and the pins of a dont_touch cell cannot be disconnected, which would stop
# the tree builder on its clock and hold repair on its scan hops.
set spare_flops {}
set leaf_uses [dict create]
set enable_uses [dict create]
set index 0
set spare_area 0.0
set spare_count 0
set island_lines {}
foreach island $islands {
  set prefix [format spare_%02d $index]

  # Name the tie nets apart from the tie cells, since a netlist reader
  # refuses a net and a cell of one name
  set high [odb::dbNet_create $block ${prefix}_one]
  set low [odb::dbNet_create $block ${prefix}_zero]
  touch $high
  touch $low
  set counts [dict create]
  set area 0.0
  foreach placement [dict get $island placements] {
    lassign $placement master x y
    set cell [lindex [split [$master getName] _] 0]
    if {$master eq $flop_master} {
      set name ${prefix}_flop
    } elseif {$master eq $tie_high_master} {
      set name ${prefix}_tie_high
    } elseif {$master eq $tie_low_master} {
      set name ${prefix}_tie_low
    } else {
      set name ${prefix}_[string tolower $cell]_[expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict incr counts $cell
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_count

    # Ties and gates: inputs to the island's ties, outputs open
    if {$master eq $tie_high_master} {
      [$inst findITerm H] connect $high
    } elseif {$master eq $tie_low_master} {
      [$inst findITerm L] connect $low
    } elseif {$master ne $flop_master} {
      set tie $low
      foreach family $tie_high_families {
        if {[string match ${family}* $cell]} {
          set tie $high
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }
    if {$master ne $flop_master} {
      $inst setDoNotTouch 1
      continue
    }

    # Flop: D tied, clock from the nearest ungated leaf, SE from scan_en
    [$inst findITerm D] connect $low
    set domain [dict get $island domain]
    lassign [centre $inst] fx fy
    set domain_leaves [lsearch -all -inline -exact -index 1 $leaves $domain]
    set domain_leaves [lmap leaf $domain_leaves {lreplace $leaf 1 1}]
    lassign [nearest $domain_leaves $fx $fy leaf_uses 2] clock clock_distance
    [$inst findITerm CLK] connect $clock
    touch $clock
    lassign [nearest $enable_leaves $fx $fy enable_uses 1] enable enable_distance
    [$inst findITerm SE] connect $enable
    touch $enable
    dict set domain_of $inst $domain
    lappend spare_flops $inst
    set flop_line [format "%s %.1f %s %.1f" [$clock getName] $clock_distance [$enable getName] $enable_distance]
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  set spare_area [expr {$spare_area + $area}]
  lassign [dict get $island centre] cx cy
  lappend island_lines [format "%s %.2f %.2f %s %d %.3f {%s} %s" $prefix $cx $cy $domain \
    [llength [dict get $island placements]] $area [dict get $island reason] $flop_line]
  incr index
}
set share [expr {100.0 * $spare_area / $base_area}]
puts [format "spares: %d cells of %.1f um2 in %d islands, %.2f%% of the standard-cell area" \
  $spare_count $spare_area [llength $islands] $share]
if {$share < $share_min_pct || $share > $share_max_pct} {
  error [format "spares: %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" $share $share_min_pct $share_max_pct]
}

# Chains of the 1.0 report: {name kind domain} by chain
set chain_count 32
set fh [open $::env(ECO_BASE_CHAINS) r]
set chains [dict create]
while {[gets $fh line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  # Split on blanks: names keep the backslashes of their escaped brackets
  lassign [regexp -all -inline {\S+} $line] chain position name kind domain
  dict lappend chains $chain [list $name $kind $domain]
}
close $fh
if {[dict size $chains] != $chain_count} {
  error "spares: [dict size $chains] chains in $::env(ECO_BASE_CHAINS), not $chain_count"
}

# First stage of a synchroniser: data from rst_n or from a flop of the other
# clock, through repeaters
proc is_sync_first_stage {inst} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "rst_n"}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[dict exists $domain_of $cell]} {
      return [expr {[dict get $domain_of $cell] ne [dict get $domain_of $inst]}]
    }
    if {![is_repeater $cell]} {
      return 0
    }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Flop that drives a scan input through repeaters, or NULL
proc scan_source {net} {
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {![is_repeater $cell]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

# Stitch each spare flop into the hop that it lengthens least
# A hop joins two flops of the spare's clock in one chain, so no clock
# changes and no lockup latch is added; no hop leaves a synchroniser's first
# stage. The chains run in bands from south to north, so the islands of one
# strip all want the same few chains: each chain may take up to four spares,
# which keeps the lengths well within 5%.
set quota 4
set added [dict create]
for {set c 0} {$c < $chain_count} {incr c} {
  dict set added $c 0
}
set first_stage [dict create]
set hop_growth 0.0
foreach spare $spare_flops {
  set domain [dict get $domain_of $spare]
  lassign [centre $spare] sx sy
  set best {}
  for {set c 0} {$c < $chain_count} {incr c} {
    if {[dict get $added $c] >= $quota} {
      continue
    }
    set entries [dict get $chains $c]
    for {set k 0} {$k < [llength $entries] - 1} {incr k} {
      lassign [lindex $entries $k] from_name from_kind from_domain
      lassign [lindex $entries $k+1] to_name to_kind to_domain
      if {$from_kind ne "flop" || $to_kind ne "flop" || $from_domain ne $domain || $to_domain ne $domain} {
        continue
      }
      if {![info exists place($from_name)]} {
        set place($from_name) [centre [$block findInst $from_name]]
      }
      if {![info exists place($to_name)]} {
        set place($to_name) [centre [$block findInst $to_name]]
      }
      lassign $place($from_name) ax ay
      lassign $place($to_name) bx by
      set growth [expr {abs($ax - $sx) + abs($ay - $sy) + abs($sx - $bx) + abs($sy - $by) - abs($ax - $bx) - abs($ay - $by)}]
      if {$best ne "" && $growth >= [lindex $best 0]} {
        continue
      }
      set from [$block findInst $from_name]
      if {![dict exists $first_stage $from]} {
        dict set first_stage $from [is_sync_first_stage $from]
      }
      if {![dict get $first_stage $from]} {
        set best [list $growth $c $k]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no $domain hop for [$spare getName]"
  }
  lassign $best growth c k
  set entries [dict get $chains $c]
  set from [$block findInst [lindex $entries $k 0]]
  set to [$block findInst [lindex $entries $k+1 0]]
  set scan_in [$to findITerm SI]
  set hop [$scan_in getNet]
  if {$hop eq "NULL" || [scan_source $hop] ne $from} {
    error "spares: the layout's chain $c does not run from [$from getName] to [$to getName] as the report says"
  }

  # Take the hop's net to the spare, and the spare's output to the next flop
  touch $hop
  [$spare findITerm SI] connect $hop
  $scan_in disconnect
  set out [odb::dbNet_create $block [$spare getName]_scan_out]
  [$spare findITerm QN] connect $out
  $scan_in connect $out
  touch $out
  dict set chains $c [linsert $entries [expr {$k + 1}] [list [$spare getName] flop $domain]]
  dict incr added $c
  set hop_growth [expr {$hop_growth + $growth}]
  set chain_of($spare) $c
  set growth_of($spare) $growth
}

# Chain lengths, held to 5%
set lengths {}
for {set c 0} {$c < $chain_count} {incr c} {
  lappend lengths [llength [lsearch -all -index 1 [dict get $chains $c] flop]]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.05 * $shortest} {
  error "spares: chains of $shortest to $longest flops, beyond 5%"
}
puts [format "spares: %d spare flops stitched, %.1f um of added hop length, chains of %d to %d flops" \
  [llength $spare_flops] $hop_growth $shortest $longest]

# Trace every chain in the layout and hold it to the report
proc scan_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
for {set c 0} {$c < $chain_count} {incr c} {
  set traced {}
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  while 1 {
    set found [scan_next $net]
    if {[llength $found] != 1} {
      error "spares: chain $c forks or breaks after [llength $traced] cells"
    }
    lassign [lindex $found 0] kind inst
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$c\]"} {
        error "spares: chain $c ends at $inst"
      }
      break
    }
    lappend traced [list [$inst getName] $kind]
    if {[llength $traced] > 100000} {
      error "spares: chain $c loops"
    }
    set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  set listed [lmap entry [dict get $chains $c] {
    if {[lindex $entry 1] eq "port_buffer"} continue
    lrange $entry 0 1
  }]
  if {$traced ne $listed} {
    set k 0
    while {[lindex $traced $k] eq [lindex $listed $k]} {
      incr k
    }
    error "spares: chain $c in the layout differs from the rewritten report at position $k: [lindex $traced $k] against [lindex $listed $k]"
  }
}
puts "spares: all $chain_count chains traced in the layout as the report lists them"

connect_supplies

# Placement: no 1.0 cell moved, resized or removed, and the result legal
set moved {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $state} {
    lappend moved "$name changed"
  }
}
if {[llength $moved] > 0} {
  error "spares: [llength $moved] cells of the start changed, first [lrange $moved 0 4]"
}
check_placement -verbose
puts "spares: [dict size $before] cells of the start kept in place; placement legal"

# Write the chain report in the format of the flow's
set fh [open $::env(OUT).chains w]
puts $fh "# chain position instance kind domain"
for {set c 0} {$c < $chain_count} {incr c} {
  set position 0
  foreach entry [dict get $chains $c] {
    puts $fh [string trimright "$c $position [join $entry]"]
    incr position
  }
}
close $fh

# Write the touched nets
set fh [open $::env(OUT).touched w]
foreach name [lsort [dict keys $touched]] {
  puts $fh $name
}
close $fh

# Write the report
set fh [open [file join $reports spares.txt] w]
puts $fh [format "base_cells %d" $base_cells]
puts $fh [format "base_area_um2 %.1f" $base_area]
puts $fh [format "spare_islands %d" [llength $islands]]
puts $fh [format "spare_cells %d" $spare_count]
puts $fh [format "spare_flops %d" [llength $spare_flops]]
puts $fh [format "spare_area_um2 %.2f" $spare_area]
puts $fh [format "spare_share_pct %.2f" $share]
puts $fh [format "pitch_um %.1f %.1f" $pitch_x $pitch_y]
puts $fh [format "chain_length_min %d" $shortest]
puts $fh [format "chain_length_max %d" $longest]
puts $fh [format "hop_growth_um %.1f" $hop_growth]
puts $fh [format "touched_nets %d" [dict size $touched]]
puts $fh "mix [join [dict keys $island_mix]] SDFHx1 TIEHIx1 TIELOx1 (counts: [join [dict values $island_mix]] 1 1 1)"
puts $fh "# island x_um y_um domain cells area_um2 unit clock_net clock_um enable_net enable_um chain hop_growth_um"
foreach line $island_lines spare $spare_flops {
  puts $fh [format "%s %d %.1f" $line $chain_of($spare) $growth_of($spare)]
}
close $fh

save_checkpoint $::env(OUT)
