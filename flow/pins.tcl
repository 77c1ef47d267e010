# Pins: ports placed from the neighbours' pin-order files
# Input: checkpoint 2_pdn. Output: checkpoint 3_pins.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints
set block [ord::get_db_block]
set pin_dir $::env(PIN_DIR)

# Layers: vertical M5 on the north and south edges, horizontal M4 on the west
# and east edges (the platform's pin layers)
set edge_layer {north M5 south M5 west M4 east M4}
# Track grids of those layers: offset and pitch in microns
set track {M5 {0.012 0.048} M4 {0.012 0.048}}
# Edge files in the repository
set edge_file {north north_ingress.txt south south_egress.txt west west.txt east east.txt}

# Read a pin-order file: port bits in order, comments and blank lines dropped
proc read_order {path} {
  set fh [open $path r]
  set names {}
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend names $line
  }
  close $fh
  return $names
}

# Region of a north or south pin: the slice under its data bit, else control
proc pin_region {name} {
  if {[regexp {^(in_data|eg_data)\[(\d+)\]$} $name -> bus bit]} {
    return S[expr {$bit / 128}]
  }
  return control
}

# Snap a coordinate to a layer's track
proc on_track {value layer} {
  global track
  lassign [dict get $track $layer] offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Silence the note on each pin snapped to its track
suppress_message PPL 70

# Check that every port appears in exactly one file
set seen [dict create]
dict for {edge file} $edge_file {
  foreach name [read_order [file join $pin_dir $file]] {
    if {[dict exists $seen $name]} {
      error "pins: $name listed twice"
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: $name in $file is no port of the design"
    }
    dict set seen $name $edge
  }
}
foreach bterm [$block getBTerms] {
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  if {![dict exists $seen [$bterm getName]]} {
    error "pins: port [$bterm getName] is in no pin-order file"
  }
}

set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
lassign [core_box] core_lx core_ly core_ux core_uy

# North and south: each region's pins spread evenly over its span, in file order
set region_order {S0 0 S1 1 control 2 S2 3 S3 4}
foreach edge {north south} {
  set layer [dict get $edge_layer $edge]
  set y [expr {$edge eq "north" ? $die_uy : $die_ly}]
  set names [read_order [file join $pin_dir [dict get $edge_file $edge]]]
  set by_region [dict create]
  set last 0
  foreach name $names {
    set region [pin_region $name]
    set index [dict get $region_order $region]
    if {$index < $last} {
      error "pins: $name on the $edge edge lies out of region order"
    }
    set last $index
    dict lappend by_region $region $name
  }
  dict for {region list} $by_region {
    lassign [region_span $region] lx ux
    set step [expr {($ux - $lx) / [llength $list]}]
    set k 0
    foreach name $list {
      set x [on_track [expr {$lx + ($k + 0.5) * $step}] $layer]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      incr k
    }
  }
}

# West and east: pins spread evenly over the core's height, south to north
foreach edge {west east} {
  set layer [dict get $edge_layer $edge]
  set x [expr {$edge eq "west" ? $die_lx : $die_ux}]
  set names [read_order [file join $pin_dir [dict get $edge_file $edge]]]
  set step [expr {($core_uy - $core_ly) / [llength $names]}]
  set k 0
  foreach name $names {
    set y [on_track [expr {$core_ly + ($k + 0.5) * $step}] $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr k
  }
}

save_checkpoint $::env(OUT)
