# Scan shift mode

# Clock periods (ps)
# Both clock ports are driven in phase at 100 MHz during shift
set core_period 10000.0
set reg_period 10000.0
source [file join [file dirname [info script]] rre_clocks.sdc]

# Hold scan on
# Shift mode is defined by the scan enable high
set_case_analysis 1 [get_ports scan_en]
# Hold reset off
# The chains shift with both domains out of reset
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] rre_ports.sdc]

# Scan ports, clk_core
# The chip's test controller drives and samples the chains at 100 MHz; half the period is
# left to the wires between it and this block on each side
set_input_delay {*}$core_edge -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
