# Picture: PNG of a layout from its DEF
# Input: a stage's DEF (DEF). Output: PNG (PNG). Runs in openroad, headless.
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

# Show cells, macros and pins; hide the wiring layers and tracks, which would
# cover the cells at this scale (PICTURE_LAYERS names layers to show anyway)
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Tracks/Pref false} -display_option {Tracks/Non\ Pref false}

# Image 3000 pixels wide over the whole die
save_image -width 3000 {*}$options $::env(PNG)
