# Read response engine (rre), 1.0 GHz grade (rre1g): the specification's limits for sign-off.
# Source: the block's requirements, sections "Targets" and "Context", with the grade's changes
# from the design plan, section "Faster grade": clk_core at 1.0 GHz, the macro power for IR
# scaled by frequency; every other figure as for the 875 MHz releases.
# Names: level rre; clocks clk_core, clk_reg; modes func, shift;
# port prefixes in_ (ingress), eg_ (egress, eg_crd_ credit returns), reg_ (register port).

kind = "block"
kit = "asap7"

# About 50,000 instances are planned; this is a ceiling at twice that estimate.
cells = 100000

[limits]
# Static IR drop: at most 2% per rail.
ir_drop_pct = 2

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR drop is judged with the requirements' macro figures (8 mW per 256x128 cell-store macro and
# 3 mW per 1R1W macro at 875 MHz) scaled to 1.0 GHz by 1000/875.
macro_mw.fakeram_256x128 = 9.15
macro_mw.fakeregfile_128x64 = 3.43
macro_mw.fakeregfile_64x64 = 3.43

# clk_core: 1.0 GHz in func; setup uncertainty 35 ps, hold 10 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

# Scan shift at 100 MHz on both clock ports.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# clk_reg: 100 MHz, asynchronous to clk_core; setup uncertainty 300 ps, hold 10 ps.
[[timing.clock]]
name = "clk_reg"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Port budgets unchanged in picoseconds: the neighbours keep their own timing.
# Ingress ready: output delay 515 ps.
[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.515]

# Ingress data and its fields: input delay 400 ps.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

# Egress credit returns: input delay 515 ps.
[[timing.port]]
name = "eg_crd_*"
modes = ["func"]
input_ns = [0.0, 0.515]

# Egress data and its fields: output delay 460 ps.
[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.460]

# Register port: 4.5 ns input and output delay on clk_reg.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Sustained workload: at least 0.94 cells per cycle each way (bench lines FIGURE in_cells_per_cycle, FIGURE out_cells_per_cycle).
[[goal]]
figure = "bench_in_cells_per_cycle"
min = 0.94

[[goal]]
figure = "bench_out_cells_per_cycle"
min = 0.94

# Read latency, unchanged: 4 cycles from drain grant to the first egress beat (FIGURE read_latency_cycles).
[[goal]]
figure = "bench_read_latency_cycles"
min = 4
max = 4

# End-to-end latency: at most 10 cycles from the last ingress beat to the first egress beat, idle context (FIGURE e2e_latency_cycles).
[[goal]]
figure = "bench_e2e_latency_cycles"
max = 10

# Outline of the 875 MHz releases, so that either grade fits the same slot: a die of 518.400 x 129.600 um.
[[goal]]
figure = "die_area_um2"
max = 67185
