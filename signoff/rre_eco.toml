# Sign-off of rre release 1.1: the ECO on the 1.0 layout
include = "signoff/rre.limits.toml"
name = "rre-1.1"
design = "eco/design.json"
# The per-register clock audit of 17,000 flops and the checks on a DEF with 700,000 fill cells
# outrun the default time-outs on this machine: each tool's time-out is 60 min times this factor,
# and the clock audit of the final layout (one openroad session a mode, on one thread) had not
# ended 3 h 9 min after it started (signoff-7), close to the 4 h that a factor of 4 gives
patience = 8

[files]
synth = "build/eco/synth/rre.v"
def = "build/eco/final/rre.def"
gds = "build/eco/final/rre.gds"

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

# The 1.0 layout as make rebuilds it. Sign-off compares only cells with signal pins, so the fill
# that the ECO takes away and places again needs no entry under except
[frozen]
start = "build/final/rre.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the listed 1.0 cells formed the read-data cones of the REVISION bits, which the 1.1 cones replace"
# The 150 removed 1.0 cells, as the logic stage lists them in e1_logic_removed.txt
except = [
  "_072926_", "_072927_", "_072928_", "_072930_", "_072931_", "_072932_", "_072933_", "_072934_",
  "_072935_", "_072936_", "_072937_", "_072940_", "_072943_", "_072944_", "_072945_", "_072946_",
  "_072947_", "_072948_", "_072949_", "_072950_", "_072951_", "_072952_", "_072953_", "_072954_",
  "_072955_", "_072956_", "_072957_", "_072958_", "_072959_", "_072960_", "_072961_", "_072962_",
  "_072963_", "_072964_", "_072965_", "_072966_", "_072967_", "_072968_", "_072969_", "_072970_",
  "_072971_", "_072972_", "_072973_", "_072974_", "_072975_", "_072976_", "_072977_", "_072978_",
  "_072979_", "_072980_", "_072981_", "_072982_", "_072983_", "_072984_", "_072985_", "_072986_",
  "_072987_", "_072988_", "_072989_", "_072990_", "_072991_", "_072992_", "_072993_", "_072994_",
  "_072995_", "_072996_", "_072997_", "_072998_", "_072999_", "_073000_", "_073001_", "_073002_",
  "_073003_", "_073004_", "_073005_", "_073006_", "_073007_", "_073008_", "_073009_", "_073010_",
  "_073011_", "_073012_", "_073013_", "_073014_", "_073015_", "_073016_", "_073017_", "_073018_",
  "_073019_", "_073020_", "_073021_", "_073022_", "_073023_", "_073024_", "_073025_", "_073026_",
  "_073027_", "_073028_", "_073029_", "_073030_", "_073031_", "_073032_", "_073033_", "_073034_",
  "_073035_", "_073036_", "_073037_", "_073038_", "_073039_", "_073040_", "_073041_", "_073042_",
  "_073043_", "_073044_", "_073045_", "_073046_", "_073047_", "_073048_", "_073049_", "_073050_",
  "_073051_", "_073052_", "_073053_", "_073054_", "_073055_", "_073056_", "_073057_", "_073058_",
  "rebuffer1984", "rebuffer3294", "rebuffer3295", "rebuffer3297", "rebuffer3331", "rebuffer3531", "rebuffer5660", "rebuffer5661",
  "rebuffer5662", "rebuffer5663", "rebuffer5664", "rebuffer5665", "rebuffer5666", "rebuffer5667", "rebuffer5668", "rebuffer5669",
  "rebuffer5670", "rebuffer5671", "rebuffer8432", "rebuffer8433", "rebuffer8434", "rebuffer8764",
]

# Every 1.0 cell keeps its site
[[goal]]
figure = "cells_moved"
max = 0

# The D cones of u_regs.core_rdata_q[15:0] hold 226 cells in 1.0, and only those that feed
# nothing else are removed
[[goal]]
figure = "cells_removed"
max = 226

# 5% of the 62,578 cells of 1.0: spares of at most 2% of the standard-cell area (about 2,100 cells),
# the revision cell (48), the new cones, and hold buffers (963 in the 1.0 ECO round)
[[goal]]
figure = "cells_added"
max = 3128

# No 1.0 cell changes size: hold repair after the ECO route only inserts cells
[[goal]]
figure = "cells_resized"
max = 0

# The edits touch about 820 nets (the new cones, the revision cell, the spares' ties,
# clock leaves, scan_en and scan hops) and the router moves some neighbours' wires;
# 3% of the 66,831 signal nets keeps the change local
[[goal]]
figure = "nets_rerouted"
max = 2005
