# Port drivers, loads and budgets, both modes

# Neighbour drivers
# Each abutted neighbour launches from a register through its own port buffer, taken as
# BUFx2 in the flop flavour (LVT), which every netlist of this block links
set port_driver BUFx2_ASAP7_75t_L
# The chip's clock tree ends in a stronger leaf buffer at each clock port
set clock_driver BUFx4_ASAP7_75t_L

# Neighbour loads
# A neighbour's port buffer (BUFx2, 0.52 fF at SS) plus up to 14 um of abutment wire at the
# kit's 0.173 fF/um gives 2.9 fF, rounded up
set port_load 3.0

# Ports by interface
set clock_ports [get_ports {clk_core clk_reg}]
set ingress_in [get_ports {in_valid in_data[*] in_ctx[*] in_psn[*] in_bytes[*] in_last}]
set ingress_out [get_ports in_ready]
set egress_out [get_ports {eg_valid eg_vc eg_data[*] eg_ctx[*] eg_bytes[*] eg_last}]
set credit_in [get_ports {eg_crd_pl eg_crd_cpl}]
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set control_in [get_ports {rst_n scan_en scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# Drive and load every port
set_driving_cell -lib_cell $clock_driver -pin Y $clock_ports
set_driving_cell -lib_cell $port_driver -pin Y $ingress_in
set_driving_cell -lib_cell $port_driver -pin Y $credit_in
set_driving_cell -lib_cell $port_driver -pin Y $register_in
set_driving_cell -lib_cell $port_driver -pin Y $control_in
set_load $port_load $ingress_out
set_load $port_load $egress_out
set_load $port_load $register_out
set_load $port_load $scan_out

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Ingress, north, clk_core
set_input_delay {*}$core_edge -max 400 $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max 515 $ingress_out
set_output_delay {*}$core_edge -min 0 $ingress_out

# Egress, south, clk_core
set_output_delay {*}$core_edge -max 460 $egress_out
set_output_delay {*}$core_edge -min 0 $egress_out
set_input_delay {*}$core_edge -max 515 $credit_in
set_input_delay {*}$core_edge -min 0 $credit_in

# Register port, west, clk_reg
set_input_delay {*}$reg_edge -max 4500 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 4500 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out
