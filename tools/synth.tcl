# Synthesis of rre at SS

# Arguments: N_CTX=count, OUT=folder, SDC=file, RTL=files (defaults below)
set n_ctx 64
set out build/synth
set sdc constraints/rre_func.sdc
set rtl [glob rtl/*.sv]
foreach word $argv {
  regexp {^N_CTX=(\d+)$} $word -> n_ctx
  regexp {^OUT=(.+)$} $word -> out
  regexp {^SDC=(.+)$} $word -> sdc
  regexp {^RTL=(.+)$} $word -> rtl
}
file mkdir $out
puts "synthesis: rre, N_CTX $n_ctx, constraints $sdc, into $out"

# Threads: eight, a share of the machine; the netlist is the same at any count
set_thread_count 8

# Libraries
# SS corner (0.63 V, 100 C) of the three flavours; LVT first, since the first file sets the units (ps, fF)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
  }
}
# Memories last, in their own units (ns, pF)
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells barred
# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQNx1), so that every flop can be swapped later
set barred {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# Scan flops, which only the scan stage places
lappend barred SDF*
# Flops and clock gates of the other flavours, so that all of them are LVT
lappend barred DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
# Weak cells that the platform bars for layout
lappend barred *x1p*_ASAP7* *xp*_ASAP7*
set_dont_use $barred

# Layout views, for the wires of the process in the estimate of the layout
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}

# Constants from tie cells in the flop flavour
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Sources
read_rtl -top rre -parameter N_CTX=$n_ctx $rtl

# Reset
# rst_n is the only reset input; each domain resets synchronously behind its synchroniser
set_reset_inputs rst_n

# Registers
# Keep every register of the RTL under its own name, so that the equivalence and RTL checks pair them
set_register_policy keep
set_keep_registers
# Keep each register's polarity, so that no flop holds its complement
set_design_rules -same_polarity

# Clock gating with the kit's integrated clock gate
# Port registers stay on the ungated tree, so that they sit within sign-off's port window
set port_registers {u_in.i0_* u_in.ready_q u_egress.eg_*_q u_egress.crd_*_q g_slice*.u_slice.eg_data_q u_regs.reg_rdata_q u_regs.ack_q}
set_clock_gating -cells ICGx1_ASAP7_75t_L -except $port_registers

# Constraints of functional mode
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt

# Count cells by class and flavour
array set count {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    fake*   { set class macro }
    DFF*    { set class flop }
    ICG*    { set class clock_gate }
    INV*    { set class inverter }
    BUF*    { set class buffer }
    TIE*    { set class tie }
    default { set class logic }
  }
  incr count($class)
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr count(vt_$vt)
  }
}
set classes [open $out/classes.rpt w]
foreach class [lsort [array names count]] {
  puts $classes "$class $count($class)"
}
close $classes
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 50 -group_path_count 10 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt

# Netlist
write_netlist $out/rre.v
puts "synthesis: wrote $out/rre.v"
