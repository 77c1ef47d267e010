# lovebug-rre: read response engine

The read response engine (`rre`) is the receive-side payload buffer of one port of a dual-port 400G RDMA NIC.
It takes read-response payload from the receive transport on a 512-bit valid/ready stream, keeps each read context's cells in a linked chain in a shared store of 1,024 cells of 64 bytes, and drains the chains to the host DMA write engine over one 512-bit link with two credit-controlled virtual channels (payload and completion entries).
It is implemented flat in ASAP7 at 875 MHz with 74 read contexts, 16 cell-store macros (256x128), 4 link RAMs and 4 free-list RAMs.

![Routed layout of release 1.3 before fill, with the macros](doc/layout13_small.png)

The picture is the routed layout of release 1.3 before fill (stage `10_hold`, `make r13-picture`), reduced to 1,200 pixels and 256 colours with ImageMagick's `convert`.
The layout of release 1.1, whose cells 1.2 keeps, is [doc/layout_small.png](doc/layout_small.png) (`make eco-picture`, full picture [doc/layout.png](doc/layout.png)); the spares that 1.2 used are in [doc/spares12.png](doc/spares12.png) and [doc/spares12_control.png](doc/spares12_control.png).
The spare-cell islands, which 1.3 keeps in place, are in [doc/spares.png](doc/spares.png) (`make spares-picture`), and the global-route congestion of the 1.0 layout in [doc/congestion_map.png](doc/congestion_map.png) (`make congestion-map`), with its worst region in [doc/congestion_map_worst.png](doc/congestion_map_worst.png).

## State

Release 1.3 is commit eee6e11, and it is signed off. The release run `release-1.3` took a clean checkout with an empty build folder and ran `SIGNOFF_RECORD=1 make signoff`: it ended with `SIGNOFF PASS rre-1.3: 27 passed` and all 17 steps passing, in 1 h 33 min 58 s ([runs/release-1.3.rst](runs/release-1.3.rst)).
It fixes three faults of release 1.2: the drain now walks contexts that hold cells in round robin (T1), a write acknowledged just before a short reset of `clk_core` alone is carried out again when the requester drops `reg_req` on the first edge it sees `reg_ack` (T2), and a reset of `clk_core` alone no longer drops `reg_ack` while `reg_req` is high or gives a second `reg_ack` after `reg_req` fell (T3). `REVISION` reads 0x0000_0103.
The fixes need a new `clk_reg` flop, and 1.2 used both spare `clk_reg` flops, so 1.3 is a new run of the 1.0 flow rather than an ECO ([doc/plan.rst](doc/plan.rst), "Layout of release 1.3"): the 1.3 sources are `eco/rre-1.3.patch` applied after the 1.1 and 1.2 patches to a copy, the outline, macros, power grid and pins are those of 1.0 to 1.2, and the spare islands and the revision cell stand at their 1.2 places from a generated list (`flow13/spares13.txt`), every spare unused.
`make signoff` is the release run of 1.3 (`signoff/rre13.toml`, which includes the same locked limits, and 17 project steps).
The layout needs none of the 1.1 and 1.2 ECO scripts (`eco/flow/`, `eco/flow12/`, `mk/eco.mk`, `mk/eco12.mk`); they stay in the tree, outside `make signoff` and CI, and run at this commit as `make signoff-1.2` and `make signoff-1.1` (also at 013393a, the 1.2 release commit).

Closed (figures from the main build of eee6e11 unless `release-1.3` is named; the release run gave the same setup +54.1 ps, hold +8.0 ps, 51,513 cells by sign-off's count, 252.38 mW at the workload):
- Each fault has a directed case in the project's testbench that fails on the 1.2 sources and passes on the 1.3 sources: `d4_order` (credit run), `d5_kept` and `d6_held` (regs run), and `d5_quick` for a fault of the first 1.3 fix found while building it (design review, U1). `make r13-errata`: 14 of 14 outcomes, the six 1.2 cases passing on 1.3 among them.
- Unit tests of the 1.3 sources, 37 of 37 with `regs_held` and `regs_quick` (`make r13-unit`); four-state check and its broken case (`make r13-xcheck`); seven hand mutants of the fixes, all killed (`make fix13-mutants`).
- Sign-off's lock, design, bench, coverage and mutants on the 1.3 sources (`make r13-function`): coverage 100% of lines (679) and branches (298), mutants 29 of 30 (survivor 6, the reset value of `u_link.fwd_hit_q`, proved unobservable on the same RTL by `make rre1g-proofs`), control 20 of 20 (control mutant 110 now killed by the credit run); read latency 4, end-to-end latency 7, workload 0.9998 / 0.985.
- Layout (`make r13-layout`, 8 threads; final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd, which the release run on a clean checkout rebuilt byte for byte in 503 s): 51,506 synthesised cells; no global-route overflow and 0 router violations with the placer's routability target at 0.9 (design review, U3); setup at SS +54.1 ps against 1.2's +120.4 ps, the worst path `u_drain.walk_ctx_q` into the `u_ctx` count update; hold at FF +8.018 ps in `func` and `shift` after a hold stage of two delay cells (U4); slew and capacitance 13 of 13 (run `r13-slack-4`, sign-off's `slack` and `electrical`; hold in `shift` from `release-1.3-rerun`).
- The release driver's steps floorplan (with the spares item), scan-order cases, scan flush, four-state check, SLVT (4.09%), withdrawn shape, utilisation (56.79%), views and their 8 cases, hand-off and revision check at 0x0103 passed one by one on the main build; correlation (0.000 ps), clock report (port-register spread 28.2 ps, clock-pin slew 52.7 ps) and hold breakdown passed as make targets on `r13-slack-4`'s parasitics.
- Scan: 32 chains of 542 to 547 flops, 17,431 scan flops, 10 lockup latches (the spare flops are now stitched by place with the other flops).
- `release-1.3-rerun` repeated the release run on a clean checkout of e96da0c: the same final DEF, `SIGNOFF PASS rre-1.3: 28 passed` with its 22 recorded figures equal to `release-1.3`'s, and all 17 steps passing in 2 h 12 min 53 s ([runs/release-1.3-rerun.rst](runs/release-1.3-rerun.rst)). Its reports give the table of targets below and the figures of the integration notes.
- The 1.0, 1.1 and 1.2 layouts still rebuild with their release DEFs (df944dd4..., 8cd096c2..., 8c89a772...), and `make signoff-1.2`, `signoff-1.1` and `signoff-1.0` list their 19, 18 and 16 steps in a dry run.
- Interface specification, integration notes and release notes state 1.3: the register port across a reset of `clk_core` alone by what the requester sees, the next access after a write from the third `clk_reg` edge after `reg_ack` falls, the first-edge rule removed, the drain's round robin, and the rates and outcomes that the specification did not give (one context alone, the slot of an aborted completion, payload stopping at 13 queued completions, drops waiting for no cell, completion order of one context, the register outcomes of resets).
- CI runs sign-off's coverage and mutants on the 1.3 sources (`r13-function`), with their unit tests, errata cases, four-state check and fix mutants, beside the earlier steps.

Open:
- By reasoning, the replay reaches a write whose `reg_req` falls within the port's 4.5 ns input budget after a `clk_reg` edge, with about 0.9 ns to spare at the `clk_reg` synchroniser; a later fall, or a synchroniser that resolves late within that margin, can still lose it (design review, G3). No run covers it.
- CI time: `.ci/run` on a clean clone with an empty HOME passed 32 of 32 steps in 24 min 30 s on eee6e11 (run `ci-13`) and in 26 min 6 s on 1a885e3 (`ci-14`), each with the 1.3 release run beside it, and in 39 min 34 s on ad8e0df (`ci-15`) with no other run, on a machine where the same sign-off run also took 73 minutes against 48; all are over the aim of 20 minutes. The 1.3 sources' coverage, mutants, fix mutants and unit tests add about 9 minutes to the earlier 27 steps. It stands as the project's row `ci_minutes` in `signoff/pending`, the only row there; no bar was eased and no step dropped.
- The memories have typical Liberty views only: timing through them, power and IR drop rest on those views and the requirements' macro figures, and are estimates.
- The flow's own timing sessions in `shift` leave the flops behind test-enabled clock gates untimed, because OpenSTA passes no rising edge through a clock gate whose test enable is held at 1 (`make shift-clocks`); sign-off times `shift` in full.
- Flat timing with a chip was not run; the block leaves +8.0 ps of hold at FF for it.

Release 1.2 is commit 013393a, signed off by its release run `release-1.2` ([runs/release-1.2.rst](runs/release-1.2.rst)): `SIGNOFF PASS rre-1.2: 29 passed` and all 19 steps in 2 h 23 min 47 s. It is the 1.1 layout with three faults of 1.1 fixed by a metal-only ECO on 22 spare cells.
Release 1.1 is commit ad6a4e7, signed off by its release run `release-1.1` ([runs/release-1.1.rst](runs/release-1.1.rst)): `SIGNOFF PASS rre-1.1: 29 passed` and all 18 steps in 2 h 4 min 24 s.
Release 1.0 is commit 3c44df8 (layout `flow-9`), signed off by its release run `release-1.0` ([runs/release-1.0.rst](runs/release-1.0.rst)): `SIGNOFF PASS rre: 28 passed` and all 16 steps in 2 h 31 min 42 s; `make signoff-1.0` runs it again on a later checkout (run `check-1.0`: `SIGNOFF PASS rre: 29 passed`).
Their views, targets, changes and errata are in [doc/release.rst](doc/release.rst).

### Faster grade rre1g at 1.0 GHz (work in progress)

The grade is the released function (1.3 from commit 4ddde30 on; 1.2 before) at `clk_core` 1.0 GHz in the same slot and pins. Its sources are the tree `rre1g/` (RTL, bench with memory models, unit tests), its design JSON `rre1g/design.json`, its constraints `rre1g/constraints/` and its sign-off configuration `signoff/rre1g.toml`, which includes the locked limits `signoff/rre1g.limits.toml`. The 1.0 tree, the patches and the ECO scripts are unchanged, and `make signoff` is the 1.3 release run.

Closed so far (figures from the runs named, on the commits named; records in [runs/rre1g-bench.rst](runs/rre1g-bench.rst) and [runs/rre1g-trial.rst](runs/rre1g-trial.rst)):
- `rre1g/rtl` equals the 1.3 sources that make builds (`make rre1g-rtl-check`, with `make rre1g-rtl-check-case` failing on a changed copy); the grade's bench and unit tests carry the 1.3 cases. On the 1.3 RTL: unit 37 of 37, sweep 48 of 48, errata 6 of 6 and 8 of 8, sign-off lock, design and bench pass, and the proofs of mutants 6 and 101 still hold with the control refuted (`rre1g-proofs`, 16 min), main build of 57d61c1. The figures below from earlier commits are of the 1.2 RTL.
- The 1.0, 1.1 and 1.2 final layouts rebuild with the release DEFs after the grade's tree went in (runs `s2-rebuild` on a clean clone of 1d55bd7, `s2-rebuild-2` and `s2-rebuild-3`).
- The grade's bench moves the phase between `clk_reg` and `clk_core` at any ratio (per-seed start, 40 to 100 ppm offset) and bounds every search with a message. The 12 runs pass at 0.9, 1.0, 1.1428 and 1.25 ns, 48 of 48 (`make rre1g-bench-sweep`, run `rre1g-sweep-1`, commit 9ed0387), where the 1.2 bench stopped twice at the watchdog at 1.0 ns (`rre1g-base`). `make rre1g-bench-bound-case` shows two runs with no phase drift stopping on their bound. The errata cases D1 to D3 fail on 1.1 and pass on the grade, 6 of 6 (`make rre1g-errata`, `rre1g-errata-1`).
- Mutants: the `credit` run now kills control mutant 110 of the 1.2 draw (`make rre1g-mutants`); mutants 6 (1.2 draw) and 101 (1.0 draw) are proved unobservable at every port by induction (`make rre1g-proofs`, run `rre1g-proofs-4`, 15 min 52 s: an inductive step from a relation and a base from equal copies, with a control that both must refute). The proof's assumptions are listed in the bench record.
- `signoff run signoff/rre1g.toml --only lock,design,bench,coverage,mutants` passes all five checks (run `rre1g-function5`, tree of 9ed0387): coverage 100% of lines and branches, mutants 29 of 30 (survivor 6, proved unobservable), control 20 of 20.
- Trial placement at 1.0 GHz (`make rre1g-synth rre1g-trial rre1g-trial-report`, run `rre1g-trial-2`, commit 6bda610, 1.0 flow unchanged, 1.2 spare cells placed as in 1.2, up to the clock trees with no repair): setup at SS in `func` -143.98 ps worst, -1,470.0 ps total, 42 failing endpoints in five unit pairs (1.0 at 875 MHz at the same stage: -12.10 ps, 9 endpoints, `rre1g-trial-baseline`); every port budget of the specification met, `scan_in` in `func` not; the path into the `clk_reg` reset synchroniser +41.76 ps; hold at FF -60.05 ps before repair; SLVT 6.07%. A second run into an empty build folder gave the same netlist and stage DEFs byte for byte (`rre1g-trial-repro-1`). Picture: [doc/rre1g_trial.png](doc/rre1g_trial.png).
- The closure plan that follows from the trial's groups is in [doc/plan.rst](doc/plan.rst), section "Closure plan of the 1.0 GHz grade"; the review rows S1 to S5 and R1 to R6 are in [doc/design_review.rst](doc/design_review.rst), section "Findings of the 1.0 GHz grade".
- CI runs the grade's RTL check and its case, sign-off lock, design and bench on the grade, the bound case, the sweep, the errata cases, the mutant test and the grouping cases. `.ci/run` on a clean clone with an empty HOME passed 27 of 27 steps in 17 min 58 s on ff08fc4 (run `ci-rre1g-2`) and in 19 min 29 s on 6bda610 (`ci-rre1g-1`), against the aim of 20 minutes.

Open:
- No change for timing has been made: the grade does not meet 1.0 GHz yet, and has no routed layout, sign-off run or release. The closure plan's fixes (the `func` budget of `scan_in`, the link clock-gate enable, Vt and repair, hold repair) are the next work.
- The proofs of mutants 6 and 101 assume the same start state for both copies, memories included, macro reads that depend only on the pins at `clk_core` edges, and undriven values as 0. They are not in CI (16 minutes on one thread).
- `make rre1g-unit` is not in CI: its tests and RTL equal the 1.3 ones that CI's `r13-unit` runs, as long as `rre1g-rtl-check` passes (it passed, 33 of 33 in 1 min 30 s, run `rre1g-unit-1` in the main build).
- Sign-off's `gatesim` and every layout check wait for the grade's layout.
- `make rre1g-synth` still appends the 1.2 revision cell (`eco/rre_revision_1.2.v`, 0x0102) while `rre1g/rtl` reads 0x0103, and the trial figures above are of the 1.2 RTL; the trial was not run again on the 1.3 RTL.

RTL freeze: commit 45200ce holds the frozen 1.0 RTL (`rtl/` has not changed since); 1.1, 1.2 and 1.3 change it only through `eco/rre-1.1.patch`, `eco/rre-1.2.patch` and `eco/rre-1.3.patch`. At that RTL, 52% starting utilisation gives a die of 518.400 x 129.600 um (die_area_um2 67,184.6, under the specification's goal of 67,185) and a core of 514.080 x 125.280 um.

## Targets and measured results

This table is release 1.3's. Figures come from the release run `release-1.3` (commit eee6e11) where the row names it, and otherwise from `release-1.3-rerun`, the same release run repeated on a clean checkout of e96da0c, which rebuilt the layout with the same final DEF and passed sign-off's comparison of its 22 recorded figures with `release-1.3`'s ([runs/release-1.3-rerun.rst](runs/release-1.3-rerun.rst)). The earlier releases' figures are in [doc/release.rst](doc/release.rst), and [runs/runs.csv](runs/runs.csv) lists all runs.

| Target (the requirements, Targets, and the project's own) | Limit | Measured | Run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 875 MHz, slack >= 0 | +54.1 ps, from `u_drain.walk_ctx_q` into a `u_ctx` count update | `release-1.3` slack |
| hold at FF (and SS), 10 ps uncertainty | slack >= 0; the block keeps 6 ps for flat timing at the chip | +8.0 ps (8.018) at FF in `func` and `shift`; +22.6 ps at SS | `release-1.3` slack (`func` at FF); `shift` and SS from `release-1.3-rerun` slack |
| flow's parasitics against sign-off's, worst 100 endpoints | within 1 ps | 0.000 ps for hold at FF and setup at SS, in `func` and `shift` | `release-1.3-rerun` correlation |
| shift mode at 100 MHz | slack >= 0 | setup +4.48 ns at SS, hold +8.0 ps at FF | `release-1.3-rerun` slack |
| slew, capacitance | Liberty limits (0.32 ns at SS) | met, 13 of 13 items | `release-1.3` electrical |
| port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns) | as the limits | slack passes; sdc 21 of 21, constrained 19 of 19 | `release-1.3` slack, sdc, constrained |
| read latency, grant to first egress beat | 4 cycles | 4 | `release-1.3` bench (`latency`) |
| end-to-end latency, idle context | <= 10 cycles | 7 | `release-1.3` bench (`latency`) |
| sustained workload, cells a cycle in / out | >= 0.94 | 0.9998 / 0.985 | `release-1.3` bench (`workload`, D = 2, limits 10) |
| outline | 4:1, die_area_um2 at most 67,185 | 518.400 x 129.600 um (4.000:1), die 67,184.64 um2 | `release-1.3` goals (6 of 6); floorplan check `outline` |
| pins and pin order | register port and clocks on the west edge, wide interfaces on the long edges in the neighbours' orders | 1,227 ports on their edges in the order of the pin files | floorplan check `pins` |
| starting utilisation | 52% | 52.07% of the core for the synthesised cells and macros | floorplan check `utilisation_start` |
| spare cells | 1% to 2% of the standard-cell area | 1,368 cells in 57 islands, 151.3 um2, 1.30%; none in use | floorplan check `spares` |
| revision register | reads 1.3 from a metal-programmable cell | 0x0000_0103; 16 bits from kept buffers on ties, not folded (64 of 64 items) | `release-1.3` bench (`regs`); revision check |
| global-route overflow | 0 | 0 | layout stage `9_route` |
| signal layers | M1 to M7, M8 and M9 power only | met; router violations 0, DRC violations 0 | floorplan check `layers`; `release-1.3` routing, drc |
| static IR drop per rail | <= 2% | VDD 0.97% (6.81 mV), VSS 1.01% (7.03 mV); in the register-file cluster 0.84% and 0.87% | `release-1.3-rerun` ir, IR-drop map |
| SLVT share of cells | <= 32% | 4.09% (2,652 of 64,918 logic cells) | SLVT share |
| scan chains, longest within 5% of shortest | 32 chains | 32 chains of 542 to 547 flops (0.9%), 10 lockup latches, 17,431 scan flops; flush passes | floorplan check `scan`, scan flush |
| port-register skew (design review R9) | 57.1 ps from the mean | sign-off: 18.7 ps at SS, 19.3 ps at TT, 19.7 ps at FF; own report: spread 28.2 ps at SS, 31.3 ps at FF | `release-1.3-rerun` clocks, clock report |
| register clock-pin slew | 60 ps (sign-off's ASAP7 figure, at typical) | sign-off: 27.1 ps at TT; own report: clk_core 52.7 ps at SS and 30.8 ps at FF, clk_reg 29.3 ps at SS | `release-1.3-rerun` clocks, clock report |
| withdrawn shape in the netlist | none | 0 of 920,986 instances (synthesised, stitched and final netlists) | withdrawn-shape check |
| instances | about 50,000 | 51,506 synthesised cells (51,513 by sign-off's count); the layout has 64,918 standard cells, 9,060 taps and 24 macros; utilisation 56.79% | `release-1.3` size; utilisation |
| power at the workload (TT) | (reported) | 252.4 mW, of which memories 230.9 mW (estimates: typical memory views) | `release-1.3` power |

## Building

The flow runs from a clean checkout with the installed tools: the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, and the machine's `signoff` command, which is the project's sign-off.
`build/` may be a link to a cache folder; every result in it is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make signoff` | the release run of 1.3: the 1.3 sources (`make r13-src`), their synthesis and the layout stages (`make r13-layout`, about 8 min), the views, `signoff run signoff/rre13.toml -j 6` whole into `build/r13/signoff-release/`, then the project's own checks on the 1.3 layout (floorplan and scan with the spares item, scan-order cases, scan flush, four-state check, SLVT share, withdrawn shape, utilisation, clock report, hold-repair breakdown, views and their cases, hand-off, IR-drop map, extraction correlation, revision check at 0x0103); one line a step, a summary in `build/r13/signoff-run/summary.txt`, and a failure when any step fails. `SIGNOFF_RECORD=1` adds `--record` |
| `make signoff-1.2` | the release run of 1.2 as `release-1.2` ran it: the 1.0 layout, the 1.1 and 1.2 ECOs, `signoff/rre_eco12.toml` into `build/eco12/signoff-release/` and 19 project steps |
| `make r13-src r13-layout r13-unit r13-errata r13-xcheck r13-function fix13-mutants r13-picture r13-spares-list` | the 1.3 sources, their layout, unit tests, directed cases on 1.2 and 1.3, four-state check, sign-off's function checks with coverage and mutants, the hand mutants of the fixes, the layout picture, and the spare list regenerated from the 1.2 layout (needs `make eco12-final`) |
| `make signoff-1.1` | the release run of 1.1 as `release-1.1` ran it: `signoff/rre_eco.toml` into `build/eco/signoff-release/` and the 18 project steps on `build/eco/final/` |
| `make eco12-src eco12-synth eco12` | the 1.2 sources (`eco/rre-1.2.patch` after `eco/rre-1.1.patch` on a copy in `build/eco12/src/`), their synthesis with the 1.2 revision cell, and the metal-only stages on the 1.1 final checkpoint: named edits (`m1_edit`), route of the edited nets (`m2_route`), whole-layout timing and hold repair on spare delay cells (`m3_hold`), final files with the 1.1 fill (`m4_final`) in `build/eco12/final/` |
| `make eco12-equiv eco12-function eco12-unit eco12-unit-misses eco12-xcheck errata fix12-mutants revision12-check eco12-picture` | sign-off's equivalence on the edit checkpoint, sign-off's lock, design and bench checks on 1.2, the 1.2 unit tests, the listed miss, the four-state check and its case, the directed cases on 1.1 and 1.2, ten hand mutants of the fixes, the revision check at 0x0102, and the pictures of the used spares |
| `make rre1g-rtl-check rre1g-rtl-check-case rre1g-unit rre1g-function` | the grade's RTL held to the 1.3 sources (and the check failing on a changed copy), its unit tests, and sign-off's lock, design and bench checks on `signoff/rre1g.toml` |
| `make rre1g-bench-sweep rre1g-bench-bound-case rre1g-errata rre1g-mutants rre1g-proofs` | the grade's 12 bench runs at 0.9, 1.0, 1.1428 and 1.25 ns; the runs that must stop on a search bound; the errata cases on 1.1 and the grade; the hand mutant that the bench must kill; the induction proofs of the two mutants that no port shows, with a control that must be refuted (16 min on one thread) |
| `make rre1g-synth rre1g-trial rre1g-trial-report rre1g-trial-baseline rre1g-trial-picture rre1g-paths-cases` | the trial of the grade at 1.0 GHz: synthesis, the 1.0 stages to clock trees with the 1.2 spare cells, the path report (setup at SS in `func` by unit pair, ports, the `scan_in` path into the `clk_reg` synchroniser, hold at FF in both modes, SLVT share), the same setup report on the 1.0 clock-tree checkpoint, the picture, and the grouping on its deliberately wrong reports |
| `make signoff-1.0` | the release run of 1.0 as `release-1.0` ran it: every stage, `signoff/rre.toml` into `build/signoff-release/` and the 16 project steps on `build/final/` |
| `make eco-src eco-synth eco` | the 1.1 sources (`eco/rre-1.1.patch` on a copy in `build/eco/src/`), their synthesis with the revision cell kept as a box, and the ECO stages on `build/pnr/11_final.odb`: changed cones and revision cell, spares, route, whole-layout hold round, fill and final files in `build/eco/final/` |
| `make eco-unit eco-xcheck eco-eqcheck eco-eqcheck-case eco-cases revision-check revision-check-cases revision-mutants eco-function` | the unit tests, four-state check and equivalence of the 1.1 sources, the ECO logic stage on its wrong edit, the revision check and its cases, five hand mutants of the revision register against the regs run, and sign-off's lock, design and bench checks on 1.1 |
| `make spares-picture eco-picture` | pictures of the spare islands and of the 1.1 layout before fill |
| `make handoff` | the views, GDS and pin orders in `build/handoff/` with a manifest of names, sizes and SHA-256 sums |
| `make` | synthesis, floorplan, power grid, pins, scan swap, placement, scan stitching, detailed placement, picture, floorplan check |
| `make gds` | clock trees, scan order on the trees, timing repair, routing, the ECO round, fill, final DEF and GDS in `build/final/` |
| `make views views-cases` | hand-off views in `build/views/` (LEF, Liberty at SS and FF, SPEF, netlist, SDC) and their check |
| `signoff run signoff/rre_eco12.toml` | the whole sign-off of 1.2, on `build/eco12/final/`; 1 h 32 min at `-j 6` on 15 cores (`release-1.2`). `signoff/rre_eco.toml` signs off 1.1 on `build/eco/final/` (1 h 22 min, `release-1.1`), `signoff/rre.toml` 1.0 on `build/final/` (1 h 56 min, `release-1.0`) |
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
| `tests/` | unit tests, the scan and four-state benches, the induction proofs of the grade's unobservable mutants (`tests/proofs/`), and the deliberately wrong inputs of the project's checks (`tests/cases/`) |
| `constraints/` | SDC by mode (`func`, `shift`) and for the timing views |
| `flow/` | one Tcl script per layout stage |
| `eco/` | releases 1.1 and 1.2: the patches (1.1 on the 1.0 sources, 1.2 on the 1.1 sources), the revision cells' netlists, the design descriptions, and one Tcl script per ECO stage (`eco/flow/` for 1.1, `eco/flow12/` for 1.2) |
| `rre1g/` | the 1.0 GHz grade: its RTL, bench with memory models, unit tests, design JSON, constraints and trial flow script |
| `pins/` | the neighbours' pin orders |
| `scripts/` | the project's own checks and the macro list |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `model/` | Murphi models of the ordering rules |
| `doc/` | plan, interface specification, design review, model report, integration notes, releases, layout and spare-cell pictures, IR-drop map |
| `runs/` | the run table (`runs.csv`), the run records and excerpts of the sign-off reports |
| `tools/` | everything that names the flow's own tools |
