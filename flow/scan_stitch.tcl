# Scan stitching: 32 chains by location, lockup latches, scan_en tree
# Input: checkpoint 5_place_global. Output: checkpoint 6_scan_stitch and the
# chain list 6_scan_stitch.chains (chain, position, instance, kind).
# Chains run west to east in 32 bands of equal count from south to north.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Chains in the plan (architecture plan, Clock, power, test, Vt)
set chain_count 32
# Most loads a scan_en buffer drives (shift runs at 100 MHz)
set enable_fanout 20
# Clock domains in chain order: the register clock's few flops first
set domain_rank {clk_reg 0 clk_core 1}

# Scan flops: instances with SI and SE pins
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# One-input cells that pass a clock or data through: buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Clock port that reaches a flop's clock pin through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}

# First stage of a synchroniser: its data comes, through repeaters at most,
# from the asynchronous reset or from a flop of another clock domain
proc is_sync_first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "rst_n"} {
        return 1
      }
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

# Second stage of a synchroniser: the one flop whose D pin the first stage
# reaches through repeaters; empty if there is not exactly one
proc sync_second_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set hop 0} {$hop < 8 && [llength $nets] > 0} {incr hop} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[is_scan_flop $cell] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $cell
        } elseif {[is_repeater $cell]} {
          lappend next [[$cell findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Net on a flop's QN, made if the flop drives nothing
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_so]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point; detailed placement makes it legal
proc place_new {inst xy} {
  lassign $xy x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# Collect flops with their domain, place and synchroniser role
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain_of $inst [clock_domain $inst]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch: [llength $flops] scan flops, fewer than $chain_count chains"
}
# Cells that the flow adds here, in the flops' flavour
regexp {_ASAP7_75t_(\w+)$} [[[lindex $flops 0] getMaster] getName] -> vt_tag
set enable_buffer BUFx4_ASAP7_75t_$vt_tag
set port_buffer BUFx2_ASAP7_75t_$vt_tag
# Lockup latch: transparent while its clock is low
set lockup_cell DLLx1_ASAP7_75t_$vt_tag
foreach inst $flops {
  if {![dict exists $domain_rank [dict get $domain_of $inst]]} {
    error "scan_stitch: [$inst getName] is clocked from no known clock port"
  }
}
set first_stage [dict create]
foreach inst $flops {
  dict set first_stage $inst [is_sync_first_stage $inst $domain_of]
}

# Pair each synchroniser's first stage with its second stage, which the
# chain must reach next: the first stage then feeds one flop and nothing
# else, through D and SI alike (sign-off's crossing rule)
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  if {[dict get $first_stage $inst]} {
    set second [sync_second_stage $inst]
    if {$second eq "" || [dict get $domain_of $second] ne [dict get $domain_of $inst]} {
      error "scan_stitch: synchroniser first stage [$inst getName] has no single second stage in its domain"
    }
    dict set second_of $inst $second
    dict set is_second $second 1
  }
}

# Cut the flops into bands of equal count from south to north
set by_y {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend by_y [list $inst $x $y]
}
set by_y [lsort -real -index 2 $by_y]
set total [llength $by_y]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set c 0} {$c < $chain_count} {incr c} {
  set size [expr {$base + ($c < $extra ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $size - 1}]]
  incr start $size
  # Order a band by domain, then west to east (lsort keeps the order of equals)
  set keyed {}
  foreach entry $band {
    lassign $entry inst x y
    lappend keyed [list $inst [dict get $domain_rank [dict get $domain_of $inst]] $x]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach entry $keyed {
    set inst [lindex $entry 0]
    if {[dict exists $is_second $inst]} {
      continue
    }
    lappend order $inst
    if {[dict exists $second_of $inst]} {
      lappend order [dict get $second_of $inst]
    }
  }
  # End no chain on a synchroniser's first stage: swap the last flop with the
  # nearest earlier flop of its domain that is not one
  set last [expr {[llength $order] - 1}]
  if {[dict get $first_stage [lindex $order $last]]} {
    set domain [dict get $domain_of [lindex $order $last]]
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      set other [lindex $order $k]
      if {![dict get $first_stage $other] && [dict get $domain_of $other] eq $domain} {
        set order [lreplace $order $k $k [lindex $order $last]]
        set order [lreplace $order $last $last $other]
        break
      }
    }
    if {[dict get $first_stage [lindex $order $last]]} {
      error "scan_stitch: chain $c can only end on a synchroniser's first stage"
    }
  }
  lappend chains $order
}

# Remove a net that drives nothing, with the tie cell or repeater behind it
proc drop_if_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  set upstream NULL
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    } elseif {[is_repeater $cell]} {
      set upstream [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  drop_if_dangling $upstream
}

# Driver pin for a scan output port: the buffer that synthesis put on the
# port (its input taken off the constant), else a new port buffer
proc output_port_buffer {bterm name} {
  global block db port_buffer
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]] && [llength [$net getITerms]] == 1} {
    set buf [$driver getInst]
    set a [$buf findITerm A]
    set constant [$a getNet]
    $a disconnect
    drop_if_dangling $constant
    return $buf
  }
  $bterm disconnect
  drop_if_dangling $net
  set buf [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buf findITerm Y] connect $net
  $bterm connect $net
  return $buf
}

# Stitch each chain: port buffer, flops (lockup latch at a clock change),
# port buffer
set listing {}
set lockups 0
for {set c 0} {$c < $chain_count} {incr c} {
  set order [lindex $chains $c]
  set position 0
  # Scan input port through a buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set in_net [$in_port getNet]
  set first [lindex $order 0]
  set buf [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buf_$c]
  place_new $buf [centre $first]
  [$buf findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_buffered_$c]
  [$buf findITerm Y] connect $net
  lappend listing "$c $position [$buf getName] port_buffer"
  set previous {}
  foreach inst $order {
    incr position
    if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
      # Hold the shifted bit for half a cycle of the launching clock
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_${c}_$position]
      place_new $latch [centre $previous]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_net_${c}_$position]
      [$latch findITerm Q] connect $net
      lappend listing "$c $position [$latch getName] lockup"
      incr lockups
      incr position
    }
    [$inst findITerm SI] connect $net
    lappend listing "$c $position [$inst getName] flop [dict get $domain_of $inst]"
    set net [output_net $inst]
    set previous $inst
  }
  # Last flop through a buffer to the scan output port
  set out_port [$block findBTerm "scan_out\[$c\]"]
  set buf [output_port_buffer $out_port scan_out_buf_$c]
  place_new $buf [centre $previous]
  [$buf findITerm A] connect $net
  incr position
  lappend listing "$c $position [$buf getName] port_buffer"
}

# Buffer scan_en: group its loads by location, a buffer for each group at the
# group's centre, level by level until the port drives few enough
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lindex $load 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    set va [lindex [lindex $a 1] $axis]
    set vb [lindex [lindex $b 1] $axis]
    expr {$va < $vb ? -1 : ($va > $vb ? 1 : 0)}
  }} $axis] $loads]
  # Split so that each side holds whole groups of about equal size
  set groups [expr {int(ceil(double([llength $sorted]) / $limit))}]
  set half [expr {int(round(double([llength $sorted]) * ($groups / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# Take out the buffers and inverters that earlier repairs and synthesis put
# on scan_en; its loads then hang on scan_en or, inverted, on one inverter
set enable_net [[$block findBTerm scan_en] getNet]
set removed_buffers 0
set sinks {0 {} 1 {}}
set pending [list [list $enable_net 0]]
set tree_nets {}
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next $parity
    } elseif {[regexp {^INV} $master]} {
      set next [expr {1 - $parity}]
    } else {
      dict lappend sinks $parity $iterm
      continue
    }
    set out [[$cell findITerm Y] getNet]
    if {$out eq "NULL"} {
      odb::dbInst_destroy $cell
      continue
    }
    if {[llength [$out getBTerms]] > 0} {
      error "scan_stitch: scan_en reaches port [[lindex [$out getBTerms] 0] getName]"
    }
    lappend pending [list $out $next]
    lappend tree_nets $out
    odb::dbInst_destroy $cell
    incr removed_buffers
  }
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
foreach iterm [dict get $sinks 0] {
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
set inverted_loads [llength [dict get $sinks 1]]
if {$inverted_loads > 0} {
  set inv [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_$vt_tag] scan_en_inverter]
  set enable_inverted [odb::dbNet_create $block scan_en_inverted]
  [$inv findITerm A] connect $enable_net
  [$inv findITerm Y] connect $enable_inverted
  set sx 0.0
  set sy 0.0
  foreach iterm [dict get $sinks 1] {
    $iterm connect $enable_inverted
    lassign [centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  place_new $inv [list [expr {$sx / $inverted_loads}] [expr {$sy / $inverted_loads}]]
}

# Build a buffer tree on a net by location: groups of at most the fanout,
# a buffer at each group's centre, level by level until the root drives few
proc build_tree {root prefix} {
  global block db enable_buffer enable_fanout
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [centre [$iterm getInst]]]
    }
  }
  set level 0
  set count 0
  while {[llength $loads] > $enable_fanout} {
    set next {}
    set group_index 0
    foreach group [split_groups $loads $enable_fanout] {
      set sx 0.0
      set sy 0.0
      foreach load $group {
        lassign [lindex $load 1] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set xy [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
      set buf [odb::dbInst_create $block [$db findMaster $enable_buffer] ${prefix}_buf_${level}_$group_index]
      place_new $buf $xy
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$group_index]
      [$buf findITerm Y] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buf findITerm A] connect $root
      lappend next [list [$buf findITerm A] $xy]
      incr group_index
      incr count
    }
    set loads $next
    incr level
  }
  return [list $count $level]
}

set enable_load_count [llength [dict get $sinks 0]]
if {$inverted_loads > 0} {
  build_tree $enable_inverted scan_en_inverted
}
lassign [build_tree $enable_net scan_en] enable_buffers level

connect_supplies

# Write the chain list and the summary
set chain_file $::env(OUT).chains
set fh [open $chain_file w]
puts $fh "# chain position instance kind domain"
foreach line $listing {
  puts $fh $line
}
close $fh
set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
set report [file join $::env(REPORTS) scan_stitch.txt]
set fh [open $report w]
puts $fh "chains $chain_count"
puts $fh "scan_flops $total"
puts $fh "chain_length_min [tcl::mathfunc::min {*}$lengths]"
puts $fh "chain_length_max [tcl::mathfunc::max {*}$lengths]"
puts $fh "lockup_latches $lockups"
puts $fh "synchroniser_first_stages [llength [lsearch -all [dict values $first_stage] 1]]"
puts $fh "scan_en_loads $enable_load_count"
puts $fh "scan_en_inverted_loads $inverted_loads"
puts $fh "scan_en_buffers_removed $removed_buffers"
puts $fh "scan_en_buffers $enable_buffers"
puts $fh "scan_en_levels $level"
puts $fh "chain_inversion every flop inverts (QN): a chain of n flops inverts n times"
close $fh
puts "scan_stitch: $total flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, $enable_buffers scan_en buffers in $level levels"

save_checkpoint $::env(OUT)
