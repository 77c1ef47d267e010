# Power grid: rails, straps to M9, macro grids
# Input: checkpoint 1_floorplan. Output: checkpoint 2_pdn.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints

# Connect every supply pin by name
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Register-file cluster span, for its own M5 and M7 straps (the architecture plan,
# Clock, power, test, Vt: 24 mW in about 2,060 um2)
set cluster_lx 1e9
set cluster_ux -1e9
foreach inst [design_macros] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set cluster_lx [expr {min($cluster_lx, [um [$box xMin]])}]
    set cluster_ux [expr {max($cluster_ux, [um [$box xMax]])}]
  }
}
lassign [core_box] core_lx core_ly core_ux core_uy
# Core straps stop 1 um from a macro, inside the 2 um row keep-out, so that
# every rail beside a macro still meets a strap
set grid_halo 1.0
set grid_halos [list $grid_halo $grid_halo $grid_halo $grid_halo]

# Core grid; the block's supply pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
# Rails on the cell rows (M1 and M2, as the platform's cells need)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 and M6 at the platform's widths and pitch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 every 21.6 um, 0.544 um wide (width known to pass the design rules)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
# M7 every 4.32 um over the register-file cluster
set cluster_offset [expr {$cluster_lx - $core_lx}]
set cluster_straps [expr {int(ceil(($cluster_ux - $cluster_lx) / 4.32))}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 \
  -offset $cluster_offset -number_of_straps $cluster_straps
# M5 every 2.16 um over the register-file cluster, for the rails of the rows
# between its macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
  -offset [expr {$cluster_offset + 0.3}] -number_of_straps [expr {int(ceil(($cluster_ux - $cluster_lx) / 2.16))}]
# M8 and M9: power only, 1.6 um wide every 10.8 um. At 21.6 um the static
# drop over the register-file cluster read 2.10% on VDD against the 2% limit
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
# Vias; cut pitches above M6 keep the via spacing rules (V6, V7 0.078 um; V8 0.114 um)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cell-store macros: M5 straps over their M4 rails, joined to the core's M6
define_pdn_grid -name cell_store -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -halo $grid_halos
add_pdn_stripe -grid cell_store -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid cell_store -layers {M4 M5}
add_pdn_connect -grid cell_store -layers {M5 M6}

# Register files: four M5 strap pairs each (two VDD and two VSS at least: the
# design review, R11),
# M6 straps over them, joined to the cluster's M7 straps
define_pdn_grid -name register_file -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo $grid_halos
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid register_file -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
add_pdn_connect -grid register_file -layers {M6 M7} -cut_pitch 0.078

pdngen -failed_via_report [file join $::env(REPORTS) pdn_failed_vias.rpt]

save_checkpoint $::env(OUT)
