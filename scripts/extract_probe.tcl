# Extraction probe: the router's extraction of the final layout, written as SPEF
#
# Runs in the place-and-route tool on the final checkpoint. It sets the cut
# layers' resistance from the kit's RC settings (the rules file holds none),
# extracts with coupling kept (no -for_timing) and writes one SPEF, so that
# the final report can time the layout on it and compare with sign-off's SPEF.
# Inputs from the environment:
#   PROBE_ODB     the final checkpoint
#   PROBE_RC      the kit's RC settings (set_layer_rc -via lines, in kilohm)
#   PROBE_RULES   the kit's extraction rules
#   PROBE_SPEF    the SPEF to write
# Prints lines beginning "extract_probe"; exits 1 when an input is missing or
# no cut resistance is read.

proc fail {message} {
  puts "extract_probe: FAIL: $message"
  exit 1
}

foreach name {PROBE_ODB PROBE_RC PROBE_RULES PROBE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {[catch {read_db $::env(PROBE_ODB)} message]} {
  fail "cannot read $::env(PROBE_ODB): $message"
}

# Cut resistance: the kit gives it per via layer in kilohm; the database takes ohm
set fh [open $::env(PROBE_RC)]
set cuts 0
foreach line [split [read $fh] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fail "cut layer $layer of the RC settings is not in the technology"
    }
    $tech_layer setResistance [expr {$kohm * 1000.0}]
    puts [format "extract_probe: cut %s %.1f ohm" $layer [expr {$kohm * 1000.0}]]
    incr cuts
  }
}
close $fh
if {$cuts == 0} {
  fail "no set_layer_rc -via line in $::env(PROBE_RC)"
}

# One process corner from the rules' first model, coupling kept, then the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_SPEF)
if {![file exists $::env(PROBE_SPEF)] || [file size $::env(PROBE_SPEF)] == 0} {
  fail "no SPEF written"
}
puts "extract_probe: wrote $::env(PROBE_SPEF)"
