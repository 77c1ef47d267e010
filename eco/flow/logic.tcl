# ECO: changed cones and the revision cell
source [file join [file dirname [info script]] .. .. flow common.tcl]
set reports $::env(REPORTS)
interp recursionlimit {} 100000

# Structural netlists
# A token of the netlist under its database name: an escaped identifier keeps
# its brackets escaped, as the database stores it
proc db_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $token 1 end]]
  }
  return $token
}

# Bits of a connection, most significant first
proc net_bits {expr ranges} {
  set expr [string trim $expr]
  if {$expr eq ""} {
    return {}
  }
  if {[string index $expr 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expr 1 end-1] ,] {
      lappend bits {*}[net_bits $part $ranges]
    }
    return $bits
  }
  if {[regexp {^\d+'b([01]+)$} $expr -> value]} {
    return [lmap bit [split $value ""] {expr {"const$bit"}}]
  }
  set name [db_name $expr]
  if {[dict exists $ranges $name]} {
    lassign [dict get $ranges $name] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $name]
}

# Modules of a netlist: module -> ports {name {direction bits}} and cells
# {{cell name {pin bits ...}} ...}
proc read_structural {file} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  set modules [dict create]
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+?)\s*\((.*?)\)\s*;(.*)$} $chunk -> module header body]} {
      continue
    }
    set ranges [dict create]
    set ports [dict create]
    set cells {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
        foreach name [split $names ,] {
          set name [db_name $name]
          if {$msb ne ""} {
            dict set ranges $name [list $msb $lsb]
          }
          if {$kind ne "wire"} {
            dict set ports $name $kind
          }
        }
        continue
      }
      if {[regexp {^assign\s} $statement]} {
        error "$file: assign statements are not read ([string range $statement 0 80])"
      }
      if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell name conns]} {
        error "$file: cannot read '[string range $statement 0 80]'"
      }
      set pins {}
      foreach {all pin expr} [regexp -all -inline {\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)} $conns] {
        lappend pins $pin [net_bits $expr $ranges]
      }
      lappend cells [list $cell [db_name $name] $pins]
    }
    set port_bits [dict create]
    dict for {name kind} $ports {
      dict set port_bits $name [list $kind [net_bits $name $ranges]]
    }
    dict set modules $module [dict create ports $port_bits cells $cells]
  }
  return $modules
}

# Kind of a cell: register (flops, latches, clock gates), macro, tie, module
# of the netlist, or logic
proc cell_kind {cell} {
  global netlist_modules
  if {[dict exists $netlist_modules $cell]} {
    return module
  }
  switch -glob $cell {
    DFF* - SDF* - DLL* - DHL* - ICG* - ASYNC* { return register }
    TIEHI* { return high }
    TIELO* { return low }
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "cell $cell is in no library"
  }
  return [expr {[$master isBlock] ? "macro" : "logic"}]
}

proc pin_is_output {cell pin} {
  global netlist_modules pin_output
  if {[info exists pin_output($cell/$pin)]} {
    return $pin_output($cell/$pin)
  }
  if {[dict exists $netlist_modules $cell]} {
    set output [expr {[lindex [dict get $netlist_modules $cell ports $pin] 0] eq "output"}]
  } else {
    set master [[ord::get_db] findMaster $cell]
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      set mterm [$master findMTerm "$pin\[0\]"]
    }
    if {$mterm eq "NULL"} {
      error "cell $cell has no pin $pin"
    }
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [set pin_output($cell/$pin) $output]
}

# Index a netlist under a tag: cells, and each net's driver and loads
proc index_netlist {tag modules top} {
  global netlist_modules
  upvar #0 net_driver_$tag driver cell_of_$tag cells net_loads_$tag loads
  set netlist_modules [dict merge $netlist_modules [dict remove $modules $top]]
  dict for {name info} [dict get $modules $top ports] {
    lassign $info kind bits
    foreach bit $bits {
      if {$kind eq "input"} {
        set driver($bit) [list port $bit]
      } else {
        lappend loads($bit) [list port $bit]
      }
    }
  }
  foreach entry [dict get $modules $top cells] {
    lassign $entry cell name pins
    set cells($name) [list $cell $pins]
    foreach {pin bits} $pins {
      set width [llength $bits]
      set index [expr {$width - 1}]
      foreach bit $bits {
        set pin_name [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
        incr index -1
        if {[pin_is_output $cell $pin]} {
          set driver($bit) [list $name $pin_name]
        } else {
          lappend loads($bit) [list $name $pin_name]
        }
      }
    }
  }

  # Name clock gates by the first register that they clock, since synthesis
  # numbers them afresh in every run
  upvar #0 gate_name_$tag gate
  foreach name [array names cells] {
    lassign $cells($name) cell pins
    if {![string match ICG* $cell]} {
      continue
    }
    set net [dict get $pins GCLK]
    set clocked {}
    foreach load [expr {[info exists loads($net)] ? $loads($net) : {}}] {
      lappend clocked [lindex $load 0]
    }
    set gate($name) "gate([lindex [lsort $clocked] 0])"
  }
}

proc stop_name {tag name} {
  upvar #0 gate_name_$tag gate
  return [expr {[info exists gate($name)] ? $gate($name) : $name}]
}

# Cones are compared by function, not by form: a second synthesis builds
# most unchanged logic in other gates. Each net gets its value over 2048
# random patterns of the cone's leaves (registers, clock gates, ports,
# macros, kept modules), which both netlists draw alike by name
set sim_words 64
set sim_mask [expr {(1 << (32 * $sim_words)) - 1}]
proc leaf_value {name} {
  global sim_words
  set value 0
  for {set i 0} {$i < $sim_words} {incr i} {
    set h [expr {([zlib crc32 "$i:$name"] * 2654435761 + $i * 40503) & 0xffffffff}]
    set h [expr {$h ^ ($h >> 15)}]
    set h [expr {($h * 2246822519) & 0xffffffff}]
    set value [expr {($value << 32) | ($h ^ ($h >> 13))}]
  }
  return $value
}

# Function of a cell's output as a Tcl procedure of its inputs, from Liberty
proc cell_function {cell pin} {
  global cell_functions sim_mask
  if {[info exists cell_functions($cell/$pin)]} {
    return $cell_functions($cell/$pin)
  }
  set liberty_cell [sta::find_liberty_cell $cell]
  if {$liberty_cell eq "NULL" || $liberty_cell eq ""} {
    error "eco logic: no Liberty for $cell"
  }
  set function ""
  set inputs {}
  set ports [$liberty_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port bus_name] eq $pin} {
      set function [$port function]
    } elseif {![pin_is_output $cell [$port bus_name]]} {
      lappend inputs [$port bus_name]
    }
  }
  $ports finish
  if {$function eq ""} {
    error "eco logic: $cell/$pin has no function in Liberty"
  }
  set inputs [lsort $inputs]
  set body [string map {! ~ * & + |} $function]
  regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$\1} body
  set name "sim_[string map {/ _} $cell/$pin]"
  proc $name $inputs "expr {($body) & $sim_mask}"
  return [set cell_functions($cell/$pin) [list $name $inputs]]
}

# Value of a net; leaves that the 1.0 netlist lacks (the revision cell) mark
# every net that depends on them
proc net_value {tag net} {
  global leaf_names sim_mask
  upvar #0 net_driver_$tag driver cell_of_$tag cells net_value_$tag memo net_fresh_$tag fresh
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  set leaf ""
  if {$net eq "const0"} {
    return [set memo($net) 0]
  } elseif {$net eq "const1"} {
    return [set memo($net) $sim_mask]
  } elseif {![info exists driver($net)]} {
    set leaf "undriven $net"
  } else {
    lassign $driver($net) name pin
    if {$name eq "port"} {
      set leaf "port $pin"
    } else {
      lassign $cells($name) cell pins
      switch [cell_kind $cell] {
        high { return [set memo($net) $sim_mask] }
        low { return [set memo($net) 0] }
        logic {
          lassign [cell_function $cell $pin] function inputs
          set values {}
          foreach input $inputs {
            set bit [lindex [dict get $pins $input] 0]
            lappend values [net_value $tag $bit]
            if {[info exists fresh($bit)]} {
              set fresh($net) 1
            }
          }
          return [set memo($net) [$function {*}$values]]
        }
        default { set leaf "[stop_name $tag $name]/$pin" }
      }
    }
  }
  if {$tag eq "old"} {
    set leaf_names($leaf) 1
  } elseif {![info exists leaf_names($leaf)]} {
    set fresh($net) 1
  }
  return [set memo($net) [leaf_value $leaf]]
}

# Endpoints: inputs of registers, clock gates and macros, and output ports,
# each as its values and whether it reads a new leaf
proc endpoint_values {tag} {
  upvar #0 cell_of_$tag cells net_loads_$tag loads net_fresh_$tag fresh
  set result [dict create]
  foreach name [array names cells] {
    lassign $cells($name) cell pins
    if {[cell_kind $cell] ni {register macro}} {
      continue
    }
    foreach {pin bits} $pins {
      if {![pin_is_output $cell $pin]} {
        set values [lmap bit $bits {net_value $tag $bit}]
        set new [llength [lmap bit $bits {expr {[info exists fresh($bit)] ? 1 : [continue]}}]]
        dict set result "[stop_name $tag $name]/$pin" [list $values $new]
      }
    }
  }
  foreach net [array names loads] {
    foreach load $loads($net) {
      if {[lindex $load 0] eq "port"} {
        dict set result "port [lindex $load 1]" [list [net_value $tag $net] [info exists fresh($net)]]
      }
    }
  }
  return $result
}

load_checkpoint $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the fill so that new cells find free sites
remove_fillers

# Record each cell's master and place, and each net's pins
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    dict set pins [$net getName] [lsort [concat \
      [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
      [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}
set pins_before [net_pins $block]

# Compare the cones of both synthesised netlists
set netlist_modules [dict create]
set base_netlist $::env(ECO_BASE_NETLIST)
set eco_netlist $::env(ECO_NETLIST)
foreach {tag file} [list old $base_netlist new $eco_netlist] {
  puts "eco logic: reading $file"
  set modules($tag) [read_structural $file]
  index_netlist $tag $modules($tag) rre
  set endpoints($tag) [endpoint_values $tag]
  puts "eco logic: $tag netlist, [array size cell_of_$tag] cells, [dict size $endpoints($tag)] endpoints"
}
set changed {}
set foreign {}
dict for {key entry} $endpoints(new) {
  lassign $entry values new
  if {![dict exists $endpoints(old) $key]} {
    lappend foreign "added $key"
  } elseif {$new || [lindex [dict get $endpoints(old) $key] 0] ne $values} {
    lappend changed $key
  }
}
dict for {key entry} $endpoints(old) {
  if {![dict exists $endpoints(new) $key]} {
    lappend foreign "removed $key"
  }
}
set changed [lsort $changed]
set fh [open [file join $reports e1_logic_changed.txt] w]
puts $fh "# endpoints whose cone differs between $base_netlist and $eco_netlist"
foreach key $changed {
  puts $fh $key
}
foreach line $foreign {
  puts $fh $line
}
close $fh
puts "eco logic: [llength $changed] endpoints with a changed cone, [llength $foreign] added or removed"
foreach key $changed {
  puts "  changed $key"
}

# The round patches logic between registers that both netlists share; a new
# or lost register, or a resynthesis that moved far, needs a new layout
if {[llength $foreign]} {
  error "eco logic: endpoints added or removed: [lrange $foreign 0 9]"
}
set max_changed [expr {[info exists ::env(ECO_MAX_CHANGED)] ? $::env(ECO_MAX_CHANGED) : 200}]
if {[llength $changed] > $max_changed} {
  error "eco logic: [llength $changed] changed endpoints, more than $max_changed: the netlist is not a small change of the 1.0 netlist"
}

# Database pin of an endpoint; clock gates go by the 1.0 netlist's name
foreach {name canonical} [array get gate_name_old] {
  set old_gate($canonical) $name
}
proc endpoint_iterms {key} {
  global block old_gate
  if {[string match "port *" $key]} {
    error "eco logic: output port [lindex $key 1] has a changed cone, which the round does not patch"
  }
  regexp {^(.*)/([^/]+)$} $key -> name pin
  if {[info exists old_gate($name)]} {
    set name $old_gate($name)
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco logic: endpoint $key has no cell $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm ne "NULL"} {
    return [list $iterm]
  }
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $pin]\\\[\\d+\\\]\$" [[$iterm getMTerm] getName]]} {
      lappend iterms $iterm
    }
  }
  if {![llength $iterms]} {
    error "eco logic: endpoint $key has no pin $pin in the layout"
  }
  return $iterms
}

# Collect the 1.0 cones in the layout: the logic behind the changed pins,
# repair and hold buffers included, down to registers, macros and ports
proc layout_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set endpoint_pins [dict create]
foreach key $changed {
  foreach iterm [endpoint_iterms $key] {
    dict set endpoint_pins [$iterm getId] [list $key $iterm]
  }
}
set cone [dict create]
set stack {}
dict for {id entry} $endpoint_pins {
  set net [[lindex $entry 1] getNet]
  if {$net ne "NULL"} {
    lappend stack $net
  }
}
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set driver [layout_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $cone [$inst getName]] || [$inst isBlock] || [$inst isDoNotTouch]
      || [cell_kind $master] ni {logic high low}} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend stack [$iterm getNet]
    }
  }
}

# Keep the cone cells that still feed anything else, and all they need
set kept [dict create]
dict for {name inst} $cone {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      dict set kept $name 1
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {![dict exists $cone [[$load getInst] getName]] && ![dict exists $endpoint_pins [$load getId]]} {
        dict set kept $name 1
      }
    }
  }
}
set stack [dict keys $kept]
while {[llength $stack]} {
  set inst [$block findInst [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [layout_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {[dict exists $cone $name] && ![dict exists $kept $name]} {
      dict set kept $name 1
      lappend stack $name
    }
  }
}

# Which changed endpoints each removed cell served
set served [dict create]
dict for {id entry} $endpoint_pins {
  lassign $entry key iterm
  set stack [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set driver [layout_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {![dict exists $cone $name] || [dict exists $kept $name] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    dict lappend served $name $key
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend stack [$input getNet]
      }
    }
  }
}

# Disconnect the changed pins and remove the cells that served only them
set fh [open [file join $reports e1_logic_removed.txt] w]
puts $fh "# cell master reason"
set removed 0
dict for {id entry} $endpoint_pins {
  [lindex $entry 1] disconnect
}
dict for {name inst} $cone {
  if {[dict exists $kept $name]} {
    continue
  }
  set keys [lsort -unique [dict get $served $name]]
  set reason "changed cone of [lindex $keys 0]"
  if {[llength $keys] > 1} {
    append reason " and [expr {[llength $keys] - 1}] more"
  }
  puts $fh "$name [[$inst getMaster] getName] $reason"
  set nets [lsort -unique [lmap iterm [$inst getITerms] {$iterm getNet}]]
  odb::dbInst_destroy $inst
  incr removed
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
close $fh
puts "eco logic: removed $removed cells of the 1.0 cones ([dict size $kept] cone cells still feed other logic)"

# New cells and nets
set added_cells {}
set net_count 0
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco logic: net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}
proc new_inst {master_name name} {
  global block db added_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco logic: cell $master_name is in no library"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco logic: cell $name exists"
  }
  lappend added_cells $inst
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco logic: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Expand the revision cell: its ties and kept buffers under their own
# hierarchical names, each buffer output on a net of the cell's port bit
set revision_nets [dict create]
set revision_cells {}
set revision_prefixes {}
foreach {name entry} [array get cell_of_new] {
  lassign $entry cell pins
  if {[cell_kind $cell] ne "module"} {
    continue
  }
  set body [dict get $modules(new) $cell]
  lappend revision_prefixes "$name."
  set inner_nets [dict create]
  dict for {port info} [dict get $body ports] {
    lassign $info kind bits
    set outer [dict get $pins $port]
    foreach bit $bits outer_bit $outer {
      if {$kind ne "output"} {
        error "eco logic: module $cell has an input $port, which the round does not expand"
      }
      set net [new_net [string map {[ \\[ ] \\]} "$name.$bit"]]
      dict set inner_nets $bit $net
      dict set revision_nets $outer_bit $net
    }
  }
  foreach inner [dict get $body cells] {
    lassign $inner inner_cell inner_name inner_pins
    set inst [new_inst $inner_cell "$name.$inner_name"]
    lappend revision_cells $inst
    foreach {pin bits} $inner_pins {
      set bit [lindex $bits 0]
      if {$bit eq ""} {
        continue
      }
      if {![dict exists $inner_nets $bit]} {
        dict set inner_nets $bit [new_net "$name.$bit"]
      }
      connect $inst $pin [dict get $inner_nets $bit]
    }
  }
  puts "eco logic: revision cell $name expanded into [llength [dict get $body cells]] cells"
}

# Database net for a net of the 1.1 netlist, copying its cone as needed
proc layout_net {net} {
  global block cell_of_new net_driver_new old_gate gate_name_new revision_nets copied
  if {[info exists copied($net)]} {
    return $copied($net)
  }
  if {[dict exists $revision_nets $net]} {
    return [set copied($net) [dict get $revision_nets $net]]
  }
  if {![info exists net_driver_new($net)]} {
    error "eco logic: net $net of the 1.1 netlist has no driver"
  }
  lassign $net_driver_new($net) name pin
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco logic: port $pin is not in the layout"
    }
    # Take an input behind its port buffer, which stays the port's only load
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach iterm [[[lindex $loads 0] getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [set copied($net) [$iterm getNet]]
        }
      }
    }
    return [set copied($net) $port_net]
  }
  lassign $cell_of_new($name) cell pins
  if {[cell_kind $cell] in {register macro}} {
    if {[info exists gate_name_new($name)]} {
      set name $old_gate($gate_name_new($name))
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco logic: $cell $name of the 1.1 netlist is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [new_net "eco_net_[incr ::net_count]"]
    }
    return [set copied($net) [$iterm getNet]]
  }

  # Logic and ties: a new cell, its output nets, then its inputs
  set inst [new_inst $cell "eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]"]
  foreach {output bits} $pins {
    if {[pin_is_output $cell $output] && [llength $bits]} {
      set copied([lindex $bits 0]) [new_net "eco_net_[incr ::net_count]"]
      connect $inst $output $copied([lindex $bits 0])
    }
  }
  foreach {input bits} $pins {
    if {![pin_is_output $cell $input] && [llength $bits]} {
      connect $inst $input [layout_net [lindex $bits 0]]
    }
  }
  return $copied($net)
}

# Copy the 1.1 cones onto the changed pins
foreach key $changed {
  regexp {^(.*)/([^/]+)$} $key -> name pin
  foreach {gate canonical} [array get gate_name_new] {
    if {$canonical eq $name} {
      set name $gate
    }
  }
  lassign $cell_of_new($name) cell pins
  set bits [dict get $pins $pin]
  set iterms [endpoint_iterms $key]
  if {[llength $iterms] != [llength $bits]} {
    error "eco logic: $key has [llength $bits] bits in the 1.1 netlist and [llength $iterms] in the layout"
  }
  foreach iterm $iterms bit $bits {
    if {[llength $iterms] > 1} {
      regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> index
      set bit [lindex $bits end-$index]
    }
    $iterm connect [layout_net $bit]
  }
}
set logic_cells {}
foreach inst $added_cells {
  if {$inst ni $revision_cells} {
    lappend logic_cells $inst
  }
}
puts "eco logic: [llength $logic_cells] cells copied from the 1.1 cones"

# Sweep: copied cells left with no load, then their drivers in turn
set swept 0
set stack [lmap inst $logic_cells {$inst getName}]
while {[llength $stack]} {
  set name [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match eco_* $name]} {
    continue
  }
  set used 0
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
    if {[$iterm isInputSignal]} {
      set driver [layout_driver $net]
      if {$driver ne "NULL"} {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  if {$used} {
    continue
  }
  set nets [lsort -unique [lmap iterm [$inst getITerms] {$iterm getNet}]]
  odb::dbInst_destroy $inst
  incr swept
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lappend stack {*}$drivers
}
set logic_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend logic_cells $inst
  }
}
puts "eco logic: swept $swept dead cells, [llength $logic_cells] copied cells stay"

# Place the new cells
# Start each copied cell at the mean of the placed cells it joins, several
# passes so that chains of new cells follow their placed ends
proc joined_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set pass 0} {$pass < 10} {incr pass} {
  set waiting 0
  foreach inst $logic_cells {
    if {[$inst isPlaced]} {
      continue
    }
    set location [joined_location $inst]
    if {$location eq ""} {
      incr waiting
      continue
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  if {!$waiting} {
    break
  }
}
if {$waiting} {
  error "eco logic: $waiting copied cells join no placed cell"
}

# Free sites: the spans that placed cells cover, by row height
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest run of free sites, as {row x}, within 20 um of a point
proc free_run {x y width} {
  global block occupied
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > [dbu 20.0]} {
      continue
    }
    set site [$row getSpacing]
    set spans [lsort -integer -index 0 [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]]
    set start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span lo hi
      set lo [expr {min($lo, [$box xMax])}]
      set first [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
      set last [expr {[$box xMin] + int(floor(double($lo - $width - [$box xMin]) / $site)) * $site}]
      if {$last >= $first} {
        set fx [expr {$x - $width / 2}]
        set fx [expr {[$box xMin] + int(round(double($fx - [$box xMin]) / $site)) * $site}]
        set fx [expr {min(max($fx, $first), $last)}]
        set cost [expr {abs($fx + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $row $fx]
          set best_cost $cost
        }
      }
      set start [expr {max($start, $hi)}]
    }
  }
  return $best
}

# Each revision bit as tie-high, buffer, tie-low side by side in one row,
# near the read multiplexer, so that a metal change can move the buffer's
# input to the other tie. The spare tie of a bit is the unconnected one whose
# name carries the buffer's bit number
proc bit_number {name} {
  global revision_prefixes
  foreach prefix $revision_prefixes {
    if {[string first $prefix $name] == 0} {
      set name [string range $name [string length $prefix] end]
    }
  }
  return [lindex [regexp -inline {\d+} $name] 0]
}
set spare_ties [dict create]
foreach inst $revision_cells {
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set connected 1
    }
  }
  if {!$connected} {
    dict set spare_ties "[bit_number [$inst getName]] [[$inst getMaster] getName]" $inst
  }
}
set groups {}
foreach inst $revision_cells {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [layout_driver [[$inst findITerm A] getNet]]
  if {$driver eq "NULL"} {
    error "eco logic: revision buffer [$inst getName] has no tie"
  }
  set tie [$driver getInst]
  set opposite_master [string map {TIEHI TIELO TIELO TIEHI} [[$tie getMaster] getName]]
  set key "[bit_number [$inst getName]] $opposite_master"
  if {![dict exists $spare_ties $key]} {
    error "eco logic: revision buffer [$inst getName] has no spare $opposite_master"
  }
  set opposite [dict get $spare_ties $key]
  if {[string match TIEHI* [[$tie getMaster] getName]]} {
    lappend groups [list $tie $inst $opposite]
  } else {
    lappend groups [list $opposite $inst $tie]
  }
}
if {[llength $groups] * 3 != [llength $revision_cells]} {
  error "eco logic: [llength $revision_cells] revision cells do not form [llength $groups] groups of tie, buffer, tie"
}
foreach group $groups {
  set buffer [lindex $group 1]
  set location [joined_location $buffer]
  if {$location eq ""} {
    error "eco logic: revision buffer [$buffer getName] drives nothing placed"
  }
  set width 0
  foreach inst $group {
    incr width [[$inst getMaster] getWidth]
  }
  lassign $location x y
  set run [free_run $x $y $width]
  if {$run eq ""} {
    error "eco logic: no free run of [um $width] um near [um $x] [um $y] for [$buffer getName]"
  }
  lassign $run row fx
  set fy [[$row getBBox] yMin]
  dict lappend occupied $fy [list $fx [expr {$fx + $width}]]
  foreach inst $group {
    $inst setOrient [$row getOrient]
    $inst setLocation $fx $fy
    $inst setPlacementStatus PLACED
    set fx [expr {$fx + [[$inst getMaster] getWidth]}]
  }
}
puts "eco logic: [llength $groups] revision bits placed as tie-high, buffer, tie-low"

# Legalise the copied cells with every other cell locked, so that no 1.0
# cell and no revision cell moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ($inst in $revision_cells || ![string match eco_* [$inst getName]])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $revision_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose -report_file_name [file join $reports e1_logic_check_placement.rpt]

# A test case can spoil the placement here, to see the check below fail
if {[info exists ::env(ECO_MUTATE)] && $::env(ECO_MUTATE) ne ""} {
  source $::env(ECO_MUTATE)
}

# No 1.0 cell may move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco logic: [llength $moved] cells of 1.0 moved or changed, such as [lrange $moved 0 4]"
}
puts "eco logic: no 1.0 cell moved"

# Supplies of the new cells; then keep the revision cells and their tie nets
connect_supplies
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
}

# Nets whose pins changed lose their wires and are routed again
set touched {}
dict for {net pins} [net_pins $block] {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
    lappend touched $net
    set dbnet [$block findNet $net]
    if {[$dbnet getWire] ne "NULL"} {
      odb::dbWire_destroy [$dbnet getWire]
    }
  }
}
set fh [open $::env(OUT).touched w]
puts $fh [join [lsort $touched] \n]
close $fh
puts "eco logic: [llength $touched] nets to route again"

# Added cells
set fh [open [file join $reports e1_logic_added.txt] w]
puts $fh "# cell master x_um y_um"
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $fh "[$inst getName] [[$inst getMaster] getName] [um $x] [um $y]"
  }
}
close $fh

save_checkpoint $::env(OUT)
