# Sign-off of rre release 1.3
include = "signoff/rre.limits.toml"
name = "rre-1.3"
design = "eco/design13.json"
# The per-register clock audit of 17,000 flops and the checks on a DEF with 700,000 fill cells
# outrun the default time-outs on this machine: each tool's time-out is 60 min times this factor,
# and the clock audit of the final layout (one openroad session a mode, on one thread) had not
# ended 3 h 9 min after it started (signoff-7), close to the 4 h that a factor of 4 gives
patience = 8

[vars]
final_def = "build/r13/final/rre.def"

[files]
synth = "build/r13/synth/rre.v"
def = "$final_def"
gds = "build/r13/final/rre.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rre_shift.sdc"]

# Memories: the kit's views, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Crossings between clk_reg and clk_core, and the reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the outside reset pin, sampled as data by a two-flop chain in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_q*", "u_regs.down_seen_q*", "u_regs.done_q*", "u_regs.core_up_q*"]
reason = "handshake levels of the register port, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_we_q*", "u_regs.req_addr_q*", "u_regs.req_wdata_q*", "u_regs.core_rdata_q*"]
reason = "request fields and read data, held stable while the synchronised request or done level selects them"

# Scan, added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test pins are connected in layout; functional mode holds scan_en low"

# Lockup latches, one where a scan chain passes from one clock to the other
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk_reg and clk_core; each holds the shifted bit for half a cycle"

# Neighbour drivers and loads, as constraints/rre_ports.sdc sets them
# Data and control inputs: the neighbour's port buffer, a BUFx2 in the flop flavour
# Clock inputs: a leaf buffer of the chip's clock tree, BUFx4
# Outputs: the neighbour's BUFx2 input (0.52 fF) and up to 14 um of abutment wire, 3 fF
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Shift keeps the functional budgets of the functional ports
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "eg_crd_*"
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan ports in shift: half the 10 ns period on each side for the wires to the chip's test controller
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan ports in functional mode, where nothing uses them: the north and south data budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.460]

# Power and IR drop: the workload run's steady window, which the bench prints
[power]
workload = "test=workload,seed=1"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"

