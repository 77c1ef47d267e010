# Global placement: first placement, before scan stitching
# Input: checkpoint 4_scan_swap. Output: checkpoint 5_place_global.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints

# Cap the cell density in the link-RAM channel, which both link columns face
# with every pin. Uncapped, its cells filled 42% of it and global routing
# overflowed there on M3 at every channel width tried (12.96 to 19.44 um)
set channel_density 30
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_boxes {}
foreach inst [$block getInsts] {
  if {[string match u_link.g_bank* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend link_boxes [$inst getBBox]
  }
}
set channel_lx [lindex [lsort -real [lmap box $link_boxes {expr {[$box xMax] / double($dbu)}}]] 0]
set channel_ux [lindex [lsort -real [lmap box $link_boxes {expr {[$box xMin] / double($dbu)}}]] end]
set channel_ly [lindex [lsort -real [lmap box $link_boxes {expr {[$box yMin] / double($dbu)}}]] 0]
set channel_uy [lindex [lsort -real [lmap box $link_boxes {expr {[$box yMax] / double($dbu)}}]] end]
set channel_blockage [create_blockage -max_density $channel_density \
  -region [list $channel_lx $channel_ly $channel_ux $channel_uy]]
puts [format "place_global: link channel %.3f %.3f %.3f %.3f, cells at most %d%%" \
  $channel_lx $channel_ly $channel_ux $channel_uy $channel_density]

# Target density: the platform's 0.60 packs the logic beside the macros while
# leaving room for the tree and repair buffers
set place_density 0.60
# Seed of the placer, fixed so that runs repeat
set place_seed 1

# Routing demand over capacity that the placer swells cells towards. Its own
# default (1.0) unless PLACE_ROUTE_TARGET sets a lower one for a run that
# overflows global routing with it
set route_target {}
if {[info exists ::env(PLACE_ROUTE_TARGET)] && $::env(PLACE_ROUTE_TARGET) ne ""} {
  set route_target [list -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET)]
}

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed {*}$route_target

# Drop the cap after global placement. The edge cells beside the link RAMs lie
# under it, and the detailed placer refuses fixed cells under a blockage
odb::dbBlockage_destroy $channel_blockage

save_checkpoint $::env(OUT)
