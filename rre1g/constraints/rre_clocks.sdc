# Clocks and derates, both modes

# The ASAP7 Liberty counts in ps and fF, so every figure here does too
set_units -time ps -capacitance fF

# Clocks
# The mode file sets core_period and reg_period (ps)
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports clk_reg]

# Uncertainty from the requirements, Targets
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macros, 10%
# The three memories ship one typical Liberty view each, so their delays get twice the cells' margin
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
