# Functional mode

# Clock periods (ps)
# clk_core 1.0 GHz, clk_reg 100 MHz, asynchronous to each other
set core_period 1000.0
set reg_period 10000.0
source [file join [file dirname [info script]] rre_clocks.sdc]

# Hold scan off
# Scan shift is its own mode, so functional timing sees the scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rre_ports.sdc]

# Scan ports, clk_core
# In functional mode the chip holds scan_in still and ignores scan_out; they get the data
# budgets of the north and south edges, so that their paths stay bounded
set_input_delay {*}$core_edge -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 460 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Crossings between clk_reg and clk_core
# Each crossing is bounded to one clk_core period, so that the held register-port data
# settles before the synchronised request or done that qualifies it
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks have no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Reset
# rst_n is asynchronous to both clocks and reaches only the reset synchronisers, so it is
# bounded to one clk_core period to reach both of them within a cycle of the faster clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n has no phase to either clock, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
