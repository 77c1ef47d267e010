# Detailed placement: repair, legal placement, placed timing and congestion
# Input: checkpoint 6_scan_stitch. Output: checkpoint 7_place_detail and the
# reports timing.txt, timing_classes.txt, congestion.rpt, placement.txt.
source [file join [file dirname [info script]] common.tcl]

load_checkpoint $::env(IN)
load_constraints
set reports $::env(REPORTS)

# Buffer the ports, so that each switching port has a cell of its own
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout on placement estimates, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
# Shorten wires by swapping and moving legal cells, then mirroring them
improve_placement
optimize_mirroring
check_placement -verbose -report_file_name [file join $reports check_placement.rpt]

# Placed timing at the slow corner (the constraints count in ps)
estimate_parasitics -placement
set fh [open [file join $reports timing.txt] w]
puts $fh "worst_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $fh "total_negative_slack_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
foreach clock {clk_core clk_reg} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {[llength $paths] > 0} {
    puts $fh [format "worst_slack_%s_ps %.1f" $clock [get_property [lindex $paths 0] slack]]
  }
}
close $fh
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 3 > [file join $reports timing_worst.txt]

# Worst paths by class (the architecture plan, Pipelines): each class is a
# set of path filters for the timer
set classes [list \
  chain_loop [list -through [get_pins u_link*u_macro/rdata_out*] -to [get_pins u_link*u_macro/*]] \
  slice_hop_read [list -to [get_pins g_slice*rd_index_q*/D]] \
  slice_hop_write [list -to [get_pins {g_slice*wr_index_q*/D g_slice*wr_data_q*/D}]] \
  c_stage_macro [list -through [get_pins g_slice*u_macro/rd_out*] -to [get_pins g_slice*eg_data_q*/D]] \
  c_stage [list -to [get_pins g_slice*eg_data_q*/D]] \
  ports_in [list -from [all_inputs]] \
  ports_out [list -to [all_outputs]] \
  reset_fanout [list -from [get_pins u_reset_*sync_q*/CLK]] \
  all {}]
set fh [open [file join $reports timing_classes.txt] w]
puts $fh "# class slack_ps startpoint endpoint: worst three endpoints of each class (slow corner, placed, ideal clocks)"
dict for {class filter} $classes {
  set ends [find_timing_paths -path_delay max {*}$filter -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $fh "$class none"
    continue
  }
  foreach end [lrange $ends 0 2] {
    puts $fh [format "%s %.1f %s %s" $class [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay max {*}$filter -group_path_count 1 -fields {slew cap fanout} -digits 1 \
    > [file join $reports timing_path_$class.txt]
}
close $fh

# Static IR drop estimate per rail: cells at the slow corner's default
# activity, each macro at the power the specification's limits give it
# (8 mW a cell-store macro, 3 mW a register file), 0.7 V, fed from the M9 straps
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach inst [design_macros] {
  set macro_power [dict get {fakeram_256x128 0.008 fakeregfile_128x64 0.003 fakeregfile_64x64 0.003} \
    [[$inst getMaster] getName]]
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS \
    -voltage_file [file join $reports ir_$net.csv]
}

# Congestion: a trial global route over the placed design
global_route -allow_congestion -verbose -congestion_report_file [file join $reports congestion.rpt]

save_checkpoint $::env(OUT)
