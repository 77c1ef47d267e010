# lovebug-rre: read response engine

The read response engine (`rre`) is the receive-side payload buffer of one port of a dual-port 400G RDMA NIC.
It takes read-response payload from the receive transport on a 512-bit valid/ready stream, keeps each read context's cells in a linked chain in a shared store of 1,024 cells of 64 bytes, and drains the chains to the host DMA write engine over one 512-bit link with two credit-controlled virtual channels (payload and completion entries).
It is implemented flat in ASAP7 at 875 MHz with 74 read contexts, 16 cell-store macros (256x128), 4 link RAMs and 4 free-list RAMs.

![Routed layout, cells and macros](doc/layout.png)

The picture is the routed layout before fill, from the flow run `flow-2` (commit 102d89d).

## State

The design is **not signed off**.
The first whole sign-off run (`signoff-1`, layout of commit e651a89) ended SIGNOFF FAIL.
Its failures and what followed are in [runs/signoff-1.rst](runs/signoff-1.rst). Every failure that a sign-off run has shown has a fix that a later run passed. [signoff/pending](signoff/pending) holds the one known miss, the `record` check; the checks that no run has judged on the final layout are listed below.

Closed:
- Full-size RTL of every unit, with N_CTX set to 74 by the synthesised cell count ([runs/sizing.rst](runs/sizing.rst)).
- Specification of the ports and registers ([doc/interface.rst](doc/interface.rst)), design plan ([doc/plan.rst](doc/plan.rst)), design review table ([doc/design_review.rst](doc/design_review.rst)), integration notes ([doc/integration.rst](doc/integration.rst)).
- Model checking of the ordering rules ([doc/model.rst](doc/model.rst)); three faults found in the ingress rules and fixed.
- Testbench from the specification, twelve runs, with bench, coverage and mutant checks passing in CI.
- Constraints for `func` and `shift`; early sign-off passing on the stitched placement in CI.
- The flow from RTL to GDS and the hand-off views, from a clean checkout in about 8 minutes.

Open:
- The whole sign-off has not been rerun on the final layout (`flow-3`, commit 3a0f5cb, denser M8/M9 straps). There, sign-off judged power, ir, routing and grid (all PASS, `signoff-3`); the flow's own extraction reads setup +62.0 ps at SS and hold +3.1 ps at FF. Timing, crossings and the other figures in the table are from `flow-2` and `signoff-1`/`signoff-2`.
- `runs/signoff.csv` is not recorded yet (no whole run has ended with `--record`), so sign-off's `record` check cannot pass.
- No IR-drop map has been drawn; the per-segment voltages are in sign-off's `ir/` folder of the run.
- Checks of the whole run `signoff-1` that had not ended when this commit was made are listed in [runs/signoff-1.rst](runs/signoff-1.rst) as not judged.
- Three mutants survive the bench (the bars are met): the free-list RAM's scan enable gating, the skid buffer's ready term, and the reset of one write-back register. Their analysis is in [runs/mutants-b2.rst](runs/mutants-b2.rst).
- Hold repair adds about 6,400 buffers, most on the ingress ports' minimum-delay paths.
- The memories have typical Liberty views only: timing through them, power and IR drop rest on those views and are estimates.

RTL freeze: commit 45200ce holds the frozen RTL (`rtl/` has not changed since). At that RTL, 52% starting utilisation gives a die of 518.400 x 129.600 um (die_area_um2 67,184.6) and a core of 514.080 x 125.280 um (`flow-2`). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Figures come from the runs in [runs/runs.csv](runs/runs.csv): the bench from sign-off's bench check on commit 89e5715 (`function` in CI), layout figures from `flow-2`, timing, power and IR from sign-off runs `signoff-1` and `signoff-2` ([runs/signoff-1.rst](runs/signoff-1.rst)), and the project's own checks run on the `flow-2` layout.

| Target (the requirements, Targets) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 875 MHz, slack >= 0 | +110.3 ps | `signoff-2` slack |
| hold at FF (and SS), 10 ps uncertainty | slack >= 0 | +0.1 ps | `signoff-2` slack |
| shift mode at 100 MHz | slack >= 0 | setup > +4.6 ns, hold met | `signoff-1` slack |
| port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns) | as the limits | sdc and slack checks pass | `signoff-1` |
| read latency, grant to first egress beat | 4 cycles | 4 | bench `latency` |
| end-to-end latency, idle context | <= 10 cycles | 7 | bench `latency` |
| sustained workload, cells a cycle in / out | >= 0.94 | 0.999 / 0.985 | bench `workload` (D = 2, limits 10) |
| outline | 4:1 | 518.400 x 129.600 um (4.000:1), die 67,184.6 um2 | `flow-2` |
| starting utilisation | 52% | 51.97% (final 56.80%) | `flow-2` |
| signal layers | M1 to M7, M8 and M9 power only | met; router violations 0 | `flow-2`, floorplan check |
| static IR drop per rail | <= 2% | VDD 0.97%, VSS 1.01% (2.10% on VDD before the M8/M9 pitch was halved, `signoff-2`) | `signoff-3` ir, commit 3a0f5cb |
| SLVT share of cells | <= 32% | 5.14% (3,363 of 65,483 cells of the final netlist) | `scripts/slvt_share.tcl` |
| scan chains, longest within 5% of shortest | 32 chains | 32 chains of 542 to 545 flops (0.6%); flush passes | floorplan check, `scan-flush` |
| port-register skew (design review R9) | 57.1 ps window | clk_core 26.7 ps at SS, 20.0 ps at FF | `clock-report-final`, `flow-2` |
| clock insertion, clk_core | (own figure) | mean 434.7 ps at SS, 268.0 ps at FF; skew 115.4 ps over all 17,312 pins at SS | `clock-report-final`, `flow-2` |
| withdrawn shape in the netlist | none | 0 of 801,942 instances | `scripts/check_withdrawn.tcl` on the final netlist |
| instances | about 50,000 | 50,087 synthesised cells at N_CTX 74; 65,483 cells, 9,060 taps and 24 macros after layout | `synth-ctx74`, `flow-2` |
| power (workload window) | (reported) | 252.9 mW, 230.9 mW of it macros | `signoff-2` power |


## Building

The flow runs from a clean checkout with the installed tools: the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the machine's `signoff` command, which is the project's sign-off.
`build/` may be a link to a cache folder; every result in it is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, power grid, pins, scan swap, placement, scan stitching, detailed placement, picture, floorplan check |
| `make gds` | clock trees, routing, the ECO round, fill, final DEF and GDS in `build/final/` |
| `make views views-cases` | hand-off views in `build/views/` (LEF, Liberty at SS and FF, SPEF, netlist, SDC) and their check |
| `signoff run signoff/rre.toml` | the whole sign-off, on `build/final/` |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make early-placed` | sign-off's early constraint and tap checks on the stitched placement |
| `make eqcheck-placed` | equivalence of the stitched netlist with the RTL |
| `make unit xcheck scan-flush slvt withdrawn check-cases clock-report-final` | the project's own checks |
| `make model` | model checking of the ordering rules (outside CI; needs Rumur) |
| `make ci` | the CI steps; `.ci/run` installs what they use and runs it, and is the test command |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, the reference model and the memory models |
| `tests/` | unit tests, the scan and four-state benches, and the deliberately wrong inputs of the project's checks (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and for the timing views |
| `flow/` | one Tcl script per layout stage |
| `pins/` | the neighbours' pin orders |
| `scripts/` | the project's own checks and the macro list |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `model/` | Murphi models of the ordering rules |
| `doc/` | plan, interface specification, design review, model report, integration notes, layout picture |
| `runs/` | the run table (`runs.csv`), the run records and excerpts of the sign-off reports |
| `tools/` | everything that names the flow's own tools |
