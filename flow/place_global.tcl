# Global placement: first placement, before scan stitching
# Input: checkpoint 4_scan_swap. Output: checkpoint 5_place_global.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints

# Target density: the platform's 0.60 packs the logic beside the macros while
# leaving room for the tree and repair buffers
set place_density 0.60
# Seed of the placer, fixed so that runs repeat
set place_seed 1

global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

save_checkpoint $::env(OUT)
