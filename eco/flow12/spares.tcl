# Spare-cell edits

set used_spares {}
set touched_nets [dict create]
set edit_log {}

proc note {text} {
  global edit_log
  lappend edit_log $text
  puts "eco12 edit: $text"
}

proc touch {net} {
  global touched_nets
  dict set touched_nets [$net getName] 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco12 edit: no instance $name"
  }
  return $inst
}

# A register by its RTL name, as synthesis names its flop (NAME$_TYPE_)
set registers [dict create]
proc register {name} {
  global registers
  if {![dict size $registers]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set inst_name [$inst getName]
      set mark [string first "\$_" $inst_name]
      if {$mark > 0} {
        dict lappend registers [string map {\\ {}} [string range $inst_name 0 [expr {$mark - 1}]]] $inst
      }
    }
  }
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "eco12 edit: register $name is not one flop of the layout"
  }
  return [lindex [dict get $registers $name] 0]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco12 edit: no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco12 edit: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc net_of {inst pin} {
  set net [[pin_of $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco12 edit: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco12 edit: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect a pin to a net, taking it off its old net first
proc connect {inst pin net} {
  set iterm [pin_of $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    # An island's tie nets stay dont_touch for the spares still on them
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# Move the driver of a net onto a new net, so that a spare can drive the old one
proc cut {net_name new_name} {
  set net [find_net $net_name]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "eco12 edit: net $net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set raw [new_net $new_name]
  $driver disconnect
  $driver connect $raw
  touch $net
  note "cut $net_name at [[$driver getInst] getName]/[[$driver getMTerm] getName], driver now on $new_name"
  return $raw
}

set spares {}
proc spare_cells {} {
  global spares
  if {![llength $spares]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
      }
    }
  }
  return $spares
}

# The nearest free spare of a type to the centre of the cells it joins. A
# spare is free while its output is open and this run has not taken it.
proc spare {type near {clock ""}} {
  global used_spares
  set x 0
  set y 0
  foreach inst $near {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  set best_distance 0
  foreach inst [spare_cells] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_${type}(_\\d+)?\$" $name] || $name in $used_spares} {
      continue
    }
    if {$type eq "flop"} {
      set free [expr {[string match spare_*_zero [[net_of $inst D] getName]]
                      && [string match *_$clock [[net_of $inst CLK] getName]]}]
    } else {
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set free 0
        }
      }
    }
    if {!$free} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco12 edit: no free spare of type $type"
  }
  lappend used_spares [$best getName]
  $best setDoNotTouch 0
  note "use [$best getName] ([[$best getMaster] getName]), [format %.1f [um $best_distance]] um from the cells it joins"
  return $best
}

# Drive a spare gate's output onto a net
proc drive {inst pin net} {
  set iterm [pin_of $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco12 edit: output [$inst getName]/$pin is connected already"
  }
  $iterm connect $net
  touch $net
}

# Instances on a net, for the placement of its spare
proc cells_on {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  return $cells
}

# The cell that drives a net
proc inst_of_pin_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco12 edit: net [$net getName] has no driver"
}

# Registers under a clock gate, through the clock buffers
proc gated_registers {gate} {
  set registers {}
  set nets [list [net_of $gate GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [net_of $inst Y]
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}
