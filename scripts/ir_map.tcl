# IR-drop map: PNG and summary of sign-off's static drop per rail
# Input (environment): IR_DIR, sign-off's ir folder with VDD.voltage.csv and
# VSS.voltage.csv; DEF, the final layout; MACRO_LEFS, the macros' LEF files;
# PNG and REPORT, the outputs. Runs in tclsh.
# The map has one panel a rail, VDD above VSS, in bins of 1 um drawn as
# 2 x 2 pixels (a bin holds at least one rail of cells' pins, which lie
# 0.54 um apart). A bin shows the largest drop of the cell supply pins in it, from blue (0 mV) through
# green and yellow to red (the limit, 2% of 0.7 V), and magenta above it.
# Bins with no cell pin are grey: macros and empty space. Macro outlines are
# white. The summary gives each rail's worst drop over the die and inside the
# register-file cluster, the bounding box of the fakeregfile macros.
# Any line that does not parse stops the script with an error.

set nominal_v 0.7
set limit_pct 2.0
set pixels_per_um 1
set zoom 2
set ir_dir $::env(IR_DIR)
set def_file $::env(DEF)
set png_file $::env(PNG)
set report_file $::env(REPORT)

# Read the die area and the macros' placements from the DEF
proc read_def_macros {path masters} {
  set fh [open $path r]
  set die {}
  set dbu 0
  set macros {}
  set in_components 0
  while {[gets $fh line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^COMPONENTS \d+ ;} $line]} {
      set in_components 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master] && [dict exists $masters $master]} {
      # Placement may stand on the same line or the next
      set text $line
      while {![regexp {;\s*$} $text] && [gets $fh more] >= 0} {
        append text " $more"
      }
      if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $text -> x y orient]} {
        error "ir_map: macro $name has no placement in $path"
      }
      lappend macros [list $name $master $x $y $orient]
    }
  }
  close $fh
  if {$dbu == 0 || [llength $die] != 4} {
    error "ir_map: no UNITS or DIEAREA in $path"
  }
  return [list $dbu $die $macros]
}

# Read each macro's size from its LEF
proc read_lef_sizes {paths} {
  set sizes [dict create]
  foreach path $paths {
    set fh [open $path r]
    set macro ""
    while {[gets $fh line] >= 0} {
      if {[regexp {^\s*MACRO (\S+)} $line -> macro]} {
        continue
      }
      if {$macro ne "" && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> w h]} {
        dict set sizes $macro [list $w $h]
        set macro ""
      }
    }
    close $fh
  }
  return $sizes
}

# Colour of a drop in mV: blue, cyan, green, yellow, red up to the limit
proc drop_colour {drop_mv limit_mv} {
  if {$drop_mv > $limit_mv} {
    return {255 0 255}
  }
  set t [expr {max(0.0, $drop_mv / $limit_mv) * 4.0}]
  set band [expr {min(3, int($t))}]
  set f [expr {$t - $band}]
  switch $band {
    0 { return [list 0 [expr {int(255 * $f)}] 255] }
    1 { return [list 0 255 [expr {int(255 * (1 - $f))}]] }
    2 { return [list [expr {int(255 * $f)}] 255 0] }
    default { return [list 255 [expr {int(255 * (1 - $f))}] 0] }
  }
}

# Write an RGB image as PNG: rows of bytes, filter 0, one zlib stream
proc png_chunk {type data} {
  set body [encoding convertto iso8859-1 $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
proc write_png {path width height rows} {
  set raw ""
  foreach row $rows {
    append raw \x00 $row
  }
  set fh [open $path wb]
  puts -nonewline $fh [binary format c8 {0x89 0x50 0x4e 0x47 0x0d 0x0a 0x1a 0x0a}]
  puts -nonewline $fh [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $fh [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $fh [png_chunk IEND ""]
  close $fh
}

# Layout: die, macros and the register-file cluster
set masters [dict create fakeram_256x128 1 fakeregfile_128x64 1 fakeregfile_64x64 1]
lassign [read_def_macros $def_file $masters] dbu die macros
set sizes [read_lef_sizes $::env(MACRO_LEFS)]
lassign [lmap v $die {expr {double($v) / $dbu}}] die_x0 die_y0 die_x1 die_y1
set boxes {}
set cluster {}
foreach macro $macros {
  lassign $macro name master x y orient
  if {![dict exists $sizes $master]} {
    error "ir_map: no SIZE for $master in MACRO_LEFS"
  }
  lassign [dict get $sizes $master] w h
  if {$orient in {E W FE FW}} {
    lassign [list $h $w] w h
  }
  set x0 [expr {double($x) / $dbu}]
  set y0 [expr {double($y) / $dbu}]
  set box [list $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]]
  lappend boxes $box
  if {[string match fakeregfile_* $master]} {
    if {$cluster eq ""} {
      set cluster $box
    } else {
      lassign $cluster cx0 cy0 cx1 cy1
      lassign $box bx0 by0 bx1 by1
      set cluster [list [expr {min($cx0, $bx0)}] [expr {min($cy0, $by0)}] [expr {max($cx1, $bx1)}] [expr {max($cy1, $by1)}]]
    }
  }
}
if {[llength $boxes] == 0 || $cluster eq ""} {
  error "ir_map: no macros or no register files found in $def_file"
}
set width [expr {int(ceil(($die_x1 - $die_x0) * $pixels_per_um))}]
set panel_height [expr {int(ceil(($die_y1 - $die_y0) * $pixels_per_um))}]
set gap 6
set limit_mv [expr {$nominal_v * 1000.0 * $limit_pct / 100.0}]

# Worst drop a pixel, per rail; VDD drops below nominal, VSS rises above 0
set summary {}
set panels {}
foreach rail {VDD VSS} {
  set path [file join $ir_dir $rail.voltage.csv]
  set fh [open $path r]
  if {[gets $fh header] < 0 || $header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    error "ir_map: $path: unexpected header '$header'"
  }
  array unset worst
  set count 0
  set die_worst -1.0
  set die_at {}
  set cluster_worst -1.0
  set cluster_at {}
  lassign $cluster cx0 cy0 cx1 cy1
  while {[gets $fh line] >= 0} {
    if {$line eq ""} {
      continue
    }
    # Instance names may hold escaped commas: take the last five fields
    set fields [split $line ,]
    if {[llength $fields] < 6} {
      error "ir_map: $path: line not parsed: $line"
    }
    lassign [lrange $fields end-4 end] terminal layer x y volts
    if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $volts]} {
      error "ir_map: $path: line not parsed: $line"
    }
    set drop_mv [expr {$rail eq "VDD" ? ($nominal_v - $volts) * 1000.0 : $volts * 1000.0}]
    set px [expr {int(($x - $die_x0) * $pixels_per_um)}]
    set py [expr {int(($die_y1 - $y) * $pixels_per_um)}]
    if {$px < 0 || $px >= $width || $py < 0 || $py >= $panel_height} {
      error "ir_map: $path: point ($x, $y) lies outside the die"
    }
    set key $px,$py
    if {![info exists worst($key)] || $drop_mv > $worst($key)} {
      set worst($key) $drop_mv
    }
    if {$drop_mv > $die_worst} {
      set die_worst $drop_mv
      set die_at [list $x $y [join [lrange $fields 0 end-5] ,]]
    }
    if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1 && $drop_mv > $cluster_worst} {
      set cluster_worst $drop_mv
      set cluster_at [list $x $y [join [lrange $fields 0 end-5] ,]]
    }
    incr count
  }
  close $fh
  if {$count == 0} {
    error "ir_map: $path has no points"
  }
  dict set summary $rail [list $count $die_worst $die_at $cluster_worst $cluster_at]

  # Panel rows: grey where no pin lies, macro outlines in white
  set outline [dict create]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set px0 [expr {int(($bx0 - $die_x0) * $pixels_per_um)}]
    set px1 [expr {min($width - 1, int(($bx1 - $die_x0) * $pixels_per_um))}]
    set py0 [expr {int(($die_y1 - $by1) * $pixels_per_um)}]
    set py1 [expr {min($panel_height - 1, int(($die_y1 - $by0) * $pixels_per_um))}]
    for {set px $px0} {$px <= $px1} {incr px} {
      dict set outline $px,$py0 1
      dict set outline $px,$py1 1
    }
    for {set py $py0} {$py <= $py1} {incr py} {
      dict set outline $px0,$py 1
      dict set outline $px1,$py 1
    }
  }
  set grey [binary format c3 {96 96 96}]
  set white [binary format c3 {-1 -1 -1}]
  set rows {}
  for {set py 0} {$py < $panel_height} {incr py} {
    set row ""
    for {set px 0} {$px < $width} {incr px} {
      if {[dict exists $outline $px,$py]} {
        append row $white
      } elseif {[info exists worst($px,$py)]} {
        append row [binary format c3 [drop_colour $worst($px,$py) $limit_mv]]
      } else {
        append row $grey
      }
    }
    set wide ""
    foreach {r g b} [split $row ""] {
      append wide [string repeat $r$g$b $zoom]
    }
    lappend rows {*}[lrepeat $zoom $wide]
  }
  lappend panels $rows
}

# Colour bar under the panels: 0 mV at the left to the limit at the right
set black_row [string repeat [binary format c3 {0 0 0}] [expr {$width * $zoom}]]
set image [lindex $panels 0]
for {set i 0} {$i < $gap} {incr i} {
  lappend image $black_row
}
lappend image {*}[lindex $panels 1]
for {set i 0} {$i < $gap} {incr i} {
  lappend image $black_row
}
set bar ""
set bar_width [expr {$width * $zoom}]
for {set px 0} {$px < $bar_width} {incr px} {
  append bar [binary format c3 [drop_colour [expr {$limit_mv * $px / ($bar_width - 1.0) * 0.999}] $limit_mv]]
}
for {set i 0} {$i < 12} {incr i} {
  lappend image $bar
}
write_png $png_file [expr {$width * $zoom}] [llength $image] $image

# Summary, one fact a line
set fh [open $report_file w]
puts $fh "# Generated by scripts/ir_map.tcl from $ir_dir"
puts $fh "nominal_v $nominal_v"
puts $fh "limit_pct $limit_pct"
puts $fh [format "die_um %.3f %.3f %.3f %.3f" $die_x0 $die_y0 $die_x1 $die_y1]
puts $fh [format "cluster_um %.3f %.3f %.3f %.3f" {*}$cluster]
foreach rail {VDD VSS} {
  lassign [dict get $summary $rail] count die_worst die_at cluster_worst cluster_at
  puts $fh "$rail points $count"
  puts $fh [format "$rail die_worst_mv %.2f pct %.2f at %.3f %.3f %s" $die_worst [expr {$die_worst / $nominal_v / 10.0}] {*}$die_at]
  if {$cluster_worst < 0} {
    error "ir_map: no $rail point inside the register-file cluster"
  }
  puts $fh [format "$rail cluster_worst_mv %.2f pct %.2f at %.3f %.3f %s" $cluster_worst [expr {$cluster_worst / $nominal_v / 10.0}] {*}$cluster_at]
}
puts $fh "map $png_file"
close $fh
puts "ir_map: $png_file, $report_file"
