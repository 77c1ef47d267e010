# lovebug-rre: read response engine

The read response engine (`rre`) is the receive-side payload buffer of one port of a dual-port 400G RDMA NIC.
It takes read-response payload from the receive transport on a 512-bit valid/ready stream, keeps each read context's cells in a linked chain in a shared store of 1,024 cells of 64 bytes, and drains the chains to the host DMA write engine over one 512-bit link with two credit-controlled virtual channels (payload and completion entries).
It is implemented flat in ASAP7 at 875 MHz with 74 read contexts, 16 cell-store macros (256x128), 4 link RAMs and 4 free-list RAMs.

![Routed layout of release 1.1, cells and macros](doc/layout_small.png)

The picture is the routed layout of release 1.1 before fill (the ECO's hold stage `e4_hold`, `make eco-picture`), reduced to 1,200 pixels and 256 colours with ImageMagick's `convert` (the full picture is [doc/layout.png](doc/layout.png)).
The spare-cell islands are in [doc/spares.png](doc/spares.png) (`make spares-picture`), and the global-route congestion of the 1.0 layout in [doc/congestion_map.png](doc/congestion_map.png) (`make congestion-map`), with its worst region in [doc/congestion_map_worst.png](doc/congestion_map_worst.png).

## State

Release 1.1 is commit ad6a4e7, and it is signed off.
It is release 1.0's layout with a `REVISION` register (address 0x03, reading 0x0000_0101) from a metal-programmable revision cell and 1,368 spare cells in 57 islands, added by a functional ECO on the routed 1.0 database without moving a 1.0 cell.
The 1.0 RTL and flow are unchanged: the RTL and bench changes are a patch (`eco/rre-1.1.patch`) that make applies to a copy, the ECO stages are scripts in `eco/flow/`, and the sign-off configuration `signoff/rre_eco.toml` includes the same limits with a `[frozen]` table against the 1.0 final layout and goals on its figures.
The release run `release-1.1` took a clean checkout with an empty build folder and ran `SIGNOFF_RECORD=1 make signoff`: it built the 1.0 layout (final DEF MD5 df944dd4226f5274504b5c0e4e4b7912, as in `release-1.0`), applied the ECO in 124 s, built the views and ended with `SIGNOFF PASS rre-1.1: 29 passed` and all 18 steps passing ([runs/release-1.1.rst](runs/release-1.1.rst)).
Its views, targets, changes and open items are in [doc/release.rst](doc/release.rst).
The pending list is empty.

Release 1.0 is commit 3c44df8 (layout `flow-9`), signed off by its release run `release-1.0` ([runs/release-1.0.rst](runs/release-1.0.rst)): `SIGNOFF PASS rre: 28 passed` and all 16 steps in 2 h 31 min 42 s.
`make signoff-1.0` runs that release run again on a later checkout: every 1.0 stage, `signoff/rre.toml` and the same 16 steps. Its run `check-1.0` on a clean checkout of f2081d2 rebuilt the 1.0 layout byte for byte (final DEF MD5 df944dd4226f5274504b5c0e4e4b7912) and ended with `SIGNOFF PASS rre: 29 passed` (the record check among them, against the 1.0 rows of `runs/signoff.csv`) and all 16 steps passing, in 1 h 46 min 55 s.

Closed:
- Revision register and spare cells by functional ECO (`release-1.1`): 150 cells of the 1.0 read-data cones replaced by 178, the revision cell's 48 cells, 1,368 spares (151.3 um2, 1.31% of the standard-cell area) and 123 repair buffers; sign-off's `[frozen]` table passes with 1,701 cells added, 150 removed, 0 moved, 0 resized and 1,232 nets rerouted, all within its goals.
- Hold after the ECO route: 90 endpoints at FF in `func` fell under the 8 ps target after the route, 63 of them on the spare flops' scan hops and 27 on paths the ECO did not touch; the whole-layout hold round repaired them all, and sign-off reads +8.0 ps at FF in `func` and `shift` (+7.95 ps in 1.0).
- Setup at SS: +121.6 ps against 1.0's +109.7 ps; the new read-mux cones took the worst path to +99.5 ps on the flow's extraction, and the ECO sized only its own cells to recover it.
- No global-route overflow and no detailed-route violation after the ECO route (818 nets) and the hold round.
- Scan: the 57 spare flops are stitched into the 32 chains on their own clocks (542 to 548 flops, 17,427 scan flops, still 6 lockup latches), and the scan flush passes against the rewritten chain report.
- Whole sign-off of 1.0 with `--record` (`release-1.0`), and of 1.1 (`release-1.1`), both rows kept in [runs/signoff.csv](runs/signoff.csv).
- Hold margin for chip integration, hold repair at its cause, extraction correlation, hand-off views checked against the layout, `make signoff` from a clean checkout: as in 1.0 and repeated in `release-1.1`.
- Full-size RTL of every unit, with N_CTX set to 74 by the synthesised cell count ([runs/sizing.rst](runs/sizing.rst)).
- Specification of the ports and registers ([doc/interface.rst](doc/interface.rst), `REVISION` marked new in 1.1), design plan with the spare cells ([doc/plan.rst](doc/plan.rst)), design review table with the 1.1 findings ([doc/design_review.rst](doc/design_review.rst)), integration notes for the NIC's two instances, the revision register and metal-only changes ([doc/integration.rst](doc/integration.rst)).
- Model checking of the ordering rules ([doc/model.rst](doc/model.rst)); three faults found in the ingress rules and fixed.
- Testbench from the specification, twelve runs, with bench, coverage and mutant checks passing in CI for 1.0 and the bench for 1.1 ([runs/mutants-b2.rst](runs/mutants-b2.rst)).
- CI: `.ci/run` on a clean clone of 4ab562e with an empty HOME: 13 steps passed, 0 failed, 9 min 40 s (the 1.0 function checks and flow through placement, and the 1.1 sources' bench, unit tests, revision-check cases and revision mutants).

Open:
- One mutant survives the bench (the reset of one write-back register, 101); no stimulus that the specification allows shows it ([runs/mutants-b2.rst](runs/mutants-b2.rst)).
- The memories have typical Liberty views only: timing through them, power and IR drop rest on those views and the requirements' macro figures, and are estimates.
- The flow's own timing sessions in `shift` (repair, ECO, correlation, hold breakdown) leave the 14,988 flops behind test-enabled clock gates untimed, because OpenSTA passes no rising edge through a clock gate whose test enable is held at 1 (`make shift-clocks`); sign-off times `shift` in full.
- The ECO's logic stage finds the changed registers by simulating both netlists' cones on 2,048 random patterns, which is no proof; sign-off's equivalence checks (`equiv`, `rtl`) prove the result.
- Flat timing with a chip was not run; the block leaves +8.0 ps of hold at FF for it.

RTL freeze: commit 45200ce holds the frozen 1.0 RTL (`rtl/` has not changed since); 1.1 changes it only through `eco/rre-1.1.patch`. At that RTL, 52% starting utilisation gives a die of 518.400 x 129.600 um (die_area_um2 67,184.6, under the specification's goal of 67,185) and a core of 514.080 x 125.280 um.

## Targets and measured results

Every figure comes from the release run `release-1.1` (commit ad6a4e7) unless the row names another run; the 1.0 figures are in [doc/release.rst](doc/release.rst) with a table of 1.0 against 1.1, and [runs/runs.csv](runs/runs.csv) lists all runs.

| Target (the requirements, Targets; the ECO's goals) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 875 MHz, slack >= 0 | +121.6 ps (1.0: +109.7 ps) | `release-1.1` slack |
| hold at FF (and SS), 10 ps uncertainty | slack >= 0; the block keeps 6 ps for flat timing at the chip | +8.0 ps at FF in `func` and `shift` (+19.4 ps at SS) | `release-1.1` slack |
| flow's parasitics against sign-off's, worst 100 hold endpoints at FF | within 1 ps | 0.000 ps in `func` and `shift` | `release-1.1` correlation |
| shift mode at 100 MHz | slack >= 0 | setup +4.46 ns at SS, hold +8.0 ps at FF | `release-1.1` slack |
| slew, capacitance | Liberty limits (0.32 ns at SS) | met, 13 of 13 items | `release-1.1` electrical |
| port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns) | as the limits | slack passes; sdc 21 of 21, constrained 19 of 19 | `release-1.1` slack, sdc, constrained |
| read latency, grant to first egress beat | 4 cycles | 4 | `release-1.1` bench (`latency`) |
| end-to-end latency, idle context | <= 10 cycles | 7 | `release-1.1` bench (`latency`) |
| sustained workload, cells a cycle in / out | >= 0.94 | 0.999 / 0.985 | `release-1.1` bench (`workload`, D = 2, limits 10) |
| outline | 4:1, die_area_um2 at most 67,185 | 518.400 x 129.600 um (4.000:1), die 67,184.64 um2, unchanged | `release-1.1` goals (11 of 11), frozen `outline` |
| pins and pin order | unchanged from 1.0 | 0 changes | `release-1.1` frozen `pins`, `pin_order` |
| 1.0 cells moved, resized | 0 (the ECO's goals) | 0 and 0 | `release-1.1` frozen, goals |
| cells added, removed, nets rerouted | at most 3,128, 226 and 2,005 (the ECO's goals) | 1,701, 150 and 1,232 | `release-1.1` frozen, goals |
| spare cells | 1% to 2% of the standard-cell area | 1,368 cells in 57 islands, 151.3 um2, 1.31% | `release-1.1` floorplan check `spares` |
| revision register | reads 1.1 from a metal-programmable cell | 0x0000_0101; 16 bits from kept buffers on ties, not folded (48 of 48 items) | `release-1.1` bench (`regs`), revision check |
| global-route overflow | 0 | 0 after the ECO route and after the hold round | ECO stages `e3_route` and `e4_hold` of `release-1.1` |
| signal layers | M1 to M7, M8 and M9 power only | met; router violations 0, DRC violations 0 | `release-1.1` floorplan check, routing, drc |
| static IR drop per rail | <= 2% | VDD 0.97%, VSS 1.01%; in the register-file cluster 0.84% and 0.87% | `release-1.1` ir, IR-drop map |
| SLVT share of cells | <= 32% | 4.02% (2,579 of 64,145 logic cells) | `release-1.1` SLVT share |
| scan chains, longest within 5% of shortest | 32 chains | 32 chains of 542 to 548 flops (1.1%), 6 lockup latches, 17,427 scan flops; flush passes | `release-1.1` floorplan check, scan flush |
| port-register skew (design review R9) | 57.1 ps from the mean | sign-off: 16.8 ps at SS, 21.8 ps at TT, 23.8 ps at FF; own report: spread 29.6 ps at SS, 35.0 ps at FF | `release-1.1` clocks, clock report |
| register clock-pin slew | 60 ps (sign-off's ASAP7 figure, at typical) | sign-off: 35.1 ps at TT; own report: clk_core 51.2 ps at SS, 31.4 ps at FF, clk_reg 42.7 ps at SS | `release-1.1` clocks, clock report |
| withdrawn shape in the netlist | none | 0 of 918,724 instances (1.1 synthesised, stitched and final netlists) | `release-1.1` withdrawn-shape check |
| instances | about 50,000 | 50,377 synthesised cells (50,336 by sign-off's count); 64,145 cells, 9,060 taps and 24 macros after the ECO; utilisation 56.70% | `release-1.1` size, utilisation |
| power at the workload (TT) | (reported) | 252.2 mW, of which memories 230.9 mW | `release-1.1` power |


## Building

The flow runs from a clean checkout with the installed tools: the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the machine's `signoff` command, which is the project's sign-off.
`build/` may be a link to a cache folder; every result in it is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make signoff` | the release run of 1.1: every 1.0 stage to GDS, the ECO (`make eco`), the 1.1 views, `signoff run signoff/rre_eco.toml -j 6` whole into `build/eco/signoff-release/`, then the project's own checks on the 1.1 layout (floorplan and scan, scan-order cases, scan flush, four-state check on the 1.1 sources, SLVT share, withdrawn shape, utilisation, clock report, hold-repair breakdown, views and their cases, hand-off, IR-drop map, extraction correlation, revision check); one line a step, a summary in `build/eco/signoff-run/summary.txt`, and a failure when any step fails. `SIGNOFF_RECORD=1` adds `--record`; 2 h 4 min on 15 cores (`release-1.1`) |
| `make signoff-1.0` | the release run of 1.0 as `release-1.0` ran it: every stage, `signoff/rre.toml` into `build/signoff-release/` and the 16 project steps on `build/final/` |
| `make eco-src eco-synth eco` | the 1.1 sources (`eco/rre-1.1.patch` on a copy in `build/eco/src/`), their synthesis with the revision cell kept as a box, and the ECO stages on `build/pnr/11_final.odb`: changed cones and revision cell, spares, route, whole-layout hold round, fill and final files in `build/eco/final/` |
| `make eco-unit eco-xcheck eco-eqcheck eco-eqcheck-case eco-cases revision-check revision-check-cases revision-mutants eco-function` | the unit tests, four-state check and equivalence of the 1.1 sources, the ECO logic stage on its wrong edit, the revision check and its cases, five hand mutants of the revision register against the regs run, and sign-off's lock, design and bench checks on 1.1 |
| `make spares-picture eco-picture` | pictures of the spare islands and of the 1.1 layout before fill |
| `make handoff` | the views, GDS and pin orders in `build/handoff/` with a manifest of names, sizes and SHA-256 sums |
| `make` | synthesis, floorplan, power grid, pins, scan swap, placement, scan stitching, detailed placement, picture, floorplan check |
| `make gds` | clock trees, scan order on the trees, timing repair, routing, the ECO round, fill, final DEF and GDS in `build/final/` |
| `make views views-cases` | hand-off views in `build/views/` (LEF, Liberty at SS and FF, SPEF, netlist, SDC) and their check |
| `signoff run signoff/rre_eco.toml` | the whole sign-off of 1.1, on `build/eco/final/`; 1 h 22 min at `-j 6` on 15 cores (`release-1.1`). `signoff/rre.toml` signs off 1.0 on `build/final/` (1 h 56 min, `release-1.0`) |
| `make function` | sign-off's lock, design, bench, coverage and mutant checks |
| `make early-placed` | sign-off's early constraint and tap checks on the stitched placement |
| `make eqcheck-placed` | equivalence of the stitched netlist with the RTL |
| `make unit xcheck scan-flush slvt withdrawn check-cases clock-report-final clock-report-cases` | the project's own checks |
| `make ir-map ir-map-cases` | the IR-drop map from the last sign-off run's `ir/` folder, and the map script on its deliberately wrong inputs |
| `make hold-breakdown hold-breakdown-cases` | hold-repair cells of the final layout by endpoint class, with each class's misses at FF before repair |
| `make correlation correlation-cases` | the flow's extraction of the ECO checkpoint against sign-off's parasitics, worst hold and setup endpoints by mode and corner |
| `make congestion-map` | global route of the route stage's checkpoint, with a picture and a table of the worst gcell edges |
| `make shift-clocks` | flops that see a rising clock edge in `func` and in `shift`, by their clock's source (a clock gate or the tree alone), on the final netlist at SS |
| `make scan-order-cases` | the scan-order stage on its deliberately wrong chains |
| `make final-report` | slack of the final layout on sign-off's parasitics, one timer run a mode and corner |
| `make extract-probe` | the router's own extraction of the final checkpoint with the kit's cut resistances, written as SPEF, and the final report on it |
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
| `eco/` | release 1.1: the patch on the 1.0 sources, the revision cell's netlist, the 1.1 design description, and one Tcl script per ECO stage (`eco/flow/`) |
| `pins/` | the neighbours' pin orders |
| `scripts/` | the project's own checks and the macro list |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `model/` | Murphi models of the ordering rules |
| `doc/` | plan, interface specification, design review, model report, integration notes, releases, layout and spare-cell pictures, IR-drop map |
| `runs/` | the run table (`runs.csv`), the run records and excerpts of the sign-off reports |
| `tools/` | everything that names the flow's own tools |
