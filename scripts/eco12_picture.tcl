# Picture of the spares used by release 1.2
set platform $::env(PLATFORM_DIR)

# Read the kit's and the macros' LEF, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the used spares, named by island, and the nets that the edits made
set fh [open $::env(SPARES_USED)]
set used [lmap line [split [string trim [read $fh]] \n] {lindex $line 0}]
close $fh
set islands [dict create]
foreach name $used {
  if {[$block findInst $name] eq "NULL"} {
    error "eco12_picture: no spare $name in $::env(DEF)"
  }
  gui::highlight_inst $name 1
  regexp {^spare_(\d+)_} $name -> island
  dict lappend islands $island [$block findInst $name]
}
set nets 0
foreach net [$block getNets] {
  if {[string match eco12_* [$net getName]]} {
    gui::highlight_net [$net getName] 0
    incr nets
  }
}
puts "eco12_picture: [llength $used] used spares in [dict size $islands] islands, $nets new nets"

set units [$block getDbUnitsPerMicron]
dict for {island members} $islands {
  set box [[lindex $members 0] getBBox]
  add_label -position [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMax]) / $units + 1.5}]] \
    -anchor "bottom left" -color yellow -size 12 $island
}

# Show the macros, the highlights and nothing else at this scale
gui::set_display_controls "Instances/StdCells/*" visible false
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false}

# The die, or the area in um that AREA gives (x0 y0 x1 y1)
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
file delete $::env(PNG)
save_image -area $area -width 3000 {*}$options $::env(PNG)
if {![file exists $::env(PNG)]} {
  error "eco12_picture: no image written"
}
puts "eco12_picture: $::env(PNG)"
