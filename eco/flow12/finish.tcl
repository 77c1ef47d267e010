# ECO 1.2: supplies and final views, with the 1.1 fill unchanged
source [file join [file dirname [info script]] .. .. flow common.tcl]
set reports $::env(REPORTS)
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "build/final"}]
set top rre

# Path of a file relative to a folder
proc relative_path {folder file} {
  set base [file split [file normalize $folder]]
  set path [file split [file normalize $file]]
  set common 0
  while {$common < [llength $base] && [lindex $base $common] eq [lindex $path $common]} {
    incr common
  }
  set up [lrepeat [expr {[llength $base] - $common}] ..]
  return [file join {*}$up {*}[lrange $path $common end]]
}

load_checkpoint $::env(IN)
set block [ord::get_db_block]

# Join every supply pin, the fillers' too, to VDD and VSS
connect_supplies

# Checkpoint, then the files that sign-off reads (signoff/rre.toml, [files])
save_checkpoint $::env(OUT)
file mkdir $final_dir
write_def [file join $final_dir $top.def]
write_verilog [file join $final_dir $top.v]
write_db [file join $final_dir $top.odb]
puts "finish: [llength [$block getInsts]] cells, the 1.1 fill among them"

# GDS: KLayout streams the DEF with the platform's layer map (its .lyt) and
# merges the kit's cell GDS, one file a flavour. A run-time copy of the .lyt
# names the LEFs relative to the DEF's folder, as KLayout reads them from
# there (without them the signal vias go, with a warning only)
set lef_files [list $tech_lef]
foreach {tag vt} $vt_tags {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files {*}$macro_lefs
set def_dir $final_dir
set lef_entries ""
foreach lef $lef_files {
  append lef_entries "<lef-files>[relative_path $def_dir $lef]</lef-files>"
}
set fh [open $platform/KLayout/asap7.lyt r]
set lyt [read $fh]
close $fh
regsub -all {<lef-files>[^<]*</lef-files>} $lyt {} lyt
regsub {</lefdef>} $lyt "$lef_entries</lefdef>" lyt
set lyt_file [file join $final_dir $top.lyt]
set fh [open $lyt_file w]
puts -nonewline $fh $lyt
close $fh

set gds_files {}
foreach {tag vt} $vt_tags {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
# The kit ships no GDS for the fakeram and fakeregfile macros: their cells stay
# empty. The stock flow allows fakeram.* alone, which stops the merge at the
# register files (signoff help closing, asap7)
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set gds_file [file join $final_dir $top.gds]
file delete -force $gds_file
set status [catch {exec klayout -zz -rd design_name=$top \
  -rd in_def=[file join $final_dir $top.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$gds_file \
  -rd tech_file=$lyt_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& [file join $reports finish_gds.log]} message]
if {$status != 0 || ![file exists $gds_file]} {
  error "GDS stream failed ($message): see [file join $reports finish_gds.log]"
}
puts "finish: wrote $gds_file"
