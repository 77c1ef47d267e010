# Spare cells picture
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

# Count the spares and highlight them
set block [ord::get_db_block]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
if {[dict size $islands] == 0} {
  error "spares_picture: no spare cells in $::env(DEF)"
}
foreach inst [concat {*}[dict values $islands]] {
  gui::highlight_inst [$inst getName] 0
}
puts "spares_picture: [llength [concat {*}[dict values $islands]]] spare cells in [dict size $islands] islands"

# Name each island above its cells (labels need the viewer, openroad -gui)
set units [$block getDbUnitsPerMicron]
foreach {island members} $islands {
  set box [[lindex $members 0] getBBox]
  add_label -position [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMax]) / $units + 1.5}]] \
    -anchor "bottom left" -color yellow -size 10 [string range $island 6 end]
}

# Show the macros and the spares; hide the other cells, the wiring and the
# tracks, which would cover islands of a few microns at this scale
gui::set_display_controls "Instances/StdCells/*" visible false
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false}

# Draw the die; the viewer writes no image without an area
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
file delete $::env(PNG)
save_image -area $area -width 3000 {*}$options $::env(PNG)
if {![file exists $::env(PNG)]} {
  error "spares_picture: no image written"
}
puts "spares_picture: $::env(PNG)"
