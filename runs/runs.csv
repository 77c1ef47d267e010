run,commit,stage_reached,wns_setup_ss_ps,tns_setup_ps,hold_ff_ps,overflow_tracks,drc,area_um2,record
synth-ctx64,before b03da7d,synthesis (N_CTX 64),+8 (estimate),0,,,,"cells 8,100; macros 24,033",sizing.rst
synth-ctx74,b03da7d,synthesis (N_CTX 74),+8 (estimate),0,,,,"cells 8,930; macros 24,532",sizing.rst
function-1,b03da7d,"bench, coverage; mutants stopped",,,,,,,mutants-b2.rst
function-2,45200ce,"bench, coverage, mutants",,,,,,,mutants-b2.rst
place-1,7490d76,detailed placement (N_CTX 64 by the synthesis default then),+18.0,0,,,,"core 63,151",
backend-trial,working tree before b03da7d,routed and filled (N_CTX 74; scripts of 1488aa2 in trial),+92.6 (sign-off),0,+3.2 (sign-off),,0,"cells 10,805",flow-1.rst
flow-1,1488aa2,GDS and views (N_CTX 74),+88.1,0,+3.5,4 (global route),0,"core 64,404; cells 8,937 at placement",flow-1.rst
signoff-1,e651a89,whole sign-off on flow-1,see signoff-1.rst,,,,,,signoff-1.rst
flow-2,102d89d,GDS (N_CTX 74),+93.3,0,+3.2,6 (global route),0,"core 64,404; final cells 11,788 (56.80%)",flow-1.rst
signoff-2,102d89d,"sign-off --only crossings,power,ir,slack",+110.3 (sign-off),0,+0.1 (sign-off),,,"power 252.9 mW; IR VDD 2.10%, VSS 1.70%",signoff-1.rst
flow-3,3a0f5cb,GDS (M8/M9 pitch 10.8 um),+62.0 (router extraction),0,+3.1,14 (global route; rebuilt),0,"core 64,404",signoff-1.rst
signoff-3,3a0f5cb,"sign-off --only power,ir,routing,grid",,,,,,"power 253.0 mW; IR VDD 0.97%, VSS 1.01%",signoff-1.rst
signoff-4,9c36bbf,whole sign-off on flow-3 (stopped after 2 h),+74.5 (sign-off),0,+0.9 (sign-off),,,"electrical FAIL: 14 pins of the inverted scan_en tree at 0.458 ns",signoff-4.rst
signoff-5,working tree after 9c36bbf,"sign-off --only electrical,slack on an ECO round that read signoff-4's parasitics",+74.5 (sign-off),0,+4.7 (sign-off),,,"electrical FAIL: clock-gate enable 0.508 ns",signoff-4.rst
flow-4,677f52e,"GDS (ECO: scan_en slew repair, hold margin 5 ps)",+62.0 (router extraction),0,+5.1 (router extraction),14 (global route; rebuilt),0,"final cells 66,099 (56.92%)",signoff-4.rst
signoff-6,677f52e,"sign-off --only electrical,slack on flow-4",+74.5 (sign-off),0,+0.9 (sign-off),,,electrical PASS 13/13,signoff-4.rst
signoff-8,677f52e,"sign-off --only size,bench,coverage,placement,routing,slack,power,ir --record on flow-4",+74.5 (sign-off),0,+0.9 (sign-off),,,"power 253.0 mW; wrote runs/signoff.csv (16 figures); record failed only on the stale pending row",signoff-4.rst
signoff-7,677f52e,"whole sign-off on flow-4 with --record (clock audit unfinished when recorded)",+74.5 (sign-off),0,+0.9 (sign-off),,0,"23 checks PASS; clocks, sdc, constrained, exceptions, record, levels, faults not ended",signoff-4.rst
signoff-9,523d7d8,"sign-off --only bench,goals (RTL and bench of 677f52e)",,,,,,goals 5 of 5 PASS,signoff-4.rst
signoff-10,e017241,"whole sign-off on flow-4 (layout of 677f52e) with --record, -j 6",+74.5 (sign-off),0,+0.9 (sign-off),,0,"SIGNOFF PASS: 28 passed, 6 not applicable; 4 h 0 min 53 s",signoff-10.rst
probe-1,a4dd306,"make extract-probe on flow-4: router extraction with cut resistances, written SPEF",+63.0 (probe SPEF),0,+5.1 (probe SPEF),,,"sign-off's SPEF: +74.5 setup, +0.9 hold",signoff-10.rst
flow-5,working tree after 94acc00,"GDS (repair after the tree in its own stage, HB port cells; link channel 12.96 um)",+45.0 (flow extraction of 10_eco),0,,17 (global route),0,"repair hold cells 3,828; ECO 1,888 cells",flow-8.rst
exp-b,working tree after 94acc00,"repair stage with buffers only (HB cells barred)",,,,,,"repair hold cells 4,760",flow-8.rst
exp-c,working tree after 94acc00,"repair stage, setup repair before port sizing",+54.4 (placement estimate),0,,,,,flow-8.rst
flow-6,working tree after 94acc00,"GDS (link channel 15.12 um)",,0,,7 (global route),0,"ECO 2,170 cells",flow-8.rst
flow-7,80072d3 (floorplan.tcl at 17.28 um),"GDS (link channel 17.28 um, scan order on the tree)",+110.2 (sign-off),0,+8.0 (sign-off),4 (global route),0,"repair hold cells 1,895; ECO 1,099 hold cells",flow-8.rst
signoff-11,80072d3 (layout of flow-7),"sign-off --only slack,electrical on flow-7",+110.2 (sign-off),0,+8.0 (sign-off),,,"electrical 13 of 13, slack 36 of 36",flow-8.rst
exp-w19,80072d3 with link channel 19.44 um,route,+21.1 (global route),0,,12 (global route),,,flow-8.rst
exp-w19b30,80072d3 with link channel 19.44 um and the 30% channel cap,route,+15.1 (global route),0,,1 (global route),,,flow-8.rst
exp-b20,6f93bb3 with a 20% channel cap,route,+61.1 (global route),0,,3 (global route),,,flow-8.rst
exp-b30i,6f93bb3 with global_route -congestion_iterations 100,route,,,,1 (global route),,,flow-8.rst
flow-8,6f93bb3,"GDS (link channel cap 30%)",+110.1 (sign-off),0,+8.0 (sign-off),1 (global route),0,"repair hold cells 1,941; ECO 1,012 hold cells",flow-8.rst
signoff-12,6f93bb3 (layout of flow-8),"sign-off --only slack,electrical on flow-8",+110.1 (sign-off),0,+8.0 (sign-off),,,"electrical 13 of 13, slack 36 of 36",flow-8.rst
exp-blow,9eec98e with the channel cap over the lower link RAMs only,route,+39.7 (repair stage),0,,8 (global route),,,flow-8.rst
signoff-13,5119d09,"sign-off --only lock, on a checkout beside the specification's lock (the release checkout has none beside it)",,,,,,lock 2 of 2,flow-9.rst
flow-9,3c44df8 (M6 and M7 global-route adjustment 0.15),GDS,+109.7 (sign-off),0,+8.0 (sign-off),0 (global route),0,"ECO 963 hold cells; GR setup +69.9, hold at FF -9.6 before repair",flow-9.rst
signoff-14,3c44df8 (layout of flow-9),"sign-off --only slack,electrical on flow-9",+109.7 (sign-off),0,+8.0 (sign-off),,,"electrical 13 of 13, slack 36 of 36",flow-9.rst
release-1.0-stopped,7086a07,"make signoff, stopped by hand during sign-off to take flow-9 and the M8 supply pins; checks up to power passed",,,,,,,flow-9.rst
release-1.0,3c44df8,"make signoff from a clean checkout: GDS, views, whole sign-off (SIGNOFF PASS, 28 checks), 16 of 16 steps",+109.7 (sign-off),0,+7.95 (sign-off),0 (global route),0,"cells 62,578, utilisation 56.44%, hold-repair cells 3,479, power 252.1 mW",release-1.0.rst
ci-ba3a7d2,ba3a7d2,".ci/run on a clean clone with an empty HOME: 9 of 9 steps",,,,,,,
ci-946be29,946be29,".ci/run on a clean clone with an empty HOME: 9 of 9 steps, 11 min 53 s",,,,,,,
signoff-15,"ad6a4e7 (ECO layout of the main build, scripts before their commit)","sign-off --only slack on the 1.1 layout, -j 2",+121.6 (sign-off),0,+8.0 (sign-off),,,slack 36 of 36,release-1.1.rst
signoff-16,ad6a4e7 (ECO layout of the main build),"sign-off --only drc,lvs,routing,antenna,frozen,structure,goals on the 1.1 layout; goals not judged (a partial run measures no bench figures)",,,,,0,"frozen 5 of 5: added 1,701, removed 150, moved 0, rerouted 1,232",release-1.1.rst
release-1.1,ad6a4e7,"make signoff from a clean checkout: 1.0 GDS, ECO, views, whole sign-off of 1.1 (SIGNOFF PASS, 29 checks), 18 of 18 steps",+121.6 (sign-off),0,+8.0 (sign-off),0 (ECO route and hold round),0,"cells 64,145, utilisation 56.70%, spares 1,368 (151.3 um2), power 252.2 mW",release-1.1.rst
ci-bf94c08,bf94c08,".ci/run on a clean clone with an empty HOME: 10 of 10 steps, 9 min 27 s",,,,,,,
ci-4ab562e,4ab562e,".ci/run on a clean clone with an empty HOME: 13 of 13 steps, 9 min 40 s",,,,,,,
check-1.0,f2081d2,"make signoff-1.0 from a clean checkout: 1.0 GDS, views, whole sign-off of 1.0 (SIGNOFF PASS, 29 checks), 16 of 16 steps",+109.7 (sign-off),0,+7.95 (sign-off),0 (global route),0,"final DEF equal to release-1.0 (df944dd)",release-1.1.rst
ci-2e11ffe,2e11ffe,".ci/run on a clean clone with an empty HOME: 19 of 19 steps, 21 min 15 s (errata 6 of 6, fix mutants 10 of 10 killed)",,,,,,,errata-1.2.rst
equiv-edit,2e11ffe (main build),"make eco12-equiv: sign-off equiv on the m1_edit checkpoint before the route, against the 1.2 synthesis: PASS, 6 of 6 items",,,,,,,release-1.2.rst
release-1.2-stop1,2e11ffe,"make signoff from a clean checkout: build, eco and eco12 passed (1.2 final DEF d5fdbb9); the driver refused the sign-off step, since the configuration names its DEF through a [vars] entry ('reads ., not build/eco12/final'); stopped",+119.1 (flow),0,+8.04 (flow),0 (edit route),0 (router),,release-1.2.rst
signoff-17,1c8e232 (layout of 2e11ffe in the main build),"sign-off --only function,logic,goals on the 1.2 layout: 11 checks pass; goals fail on cells added 2 and removed 2 (two revision ties each way) and on figures that a partial run does not measure",,,,,,"frozen 5 of 5: added 2, removed 2, moved 0, resized 0, rerouted 65",release-1.2.rst
release-1.2-stop2,1c8e232,"make signoff from a clean checkout, stopped by hand during sign-off after signoff-17 showed the goals failure",,,,,,,release-1.2.rst
signoff-18,1c8e232 with the freed ties on nets of their own (main build),"sign-off --only structure,frozen,lvs,routing,goals: all pass but goals (cells added 2: the newly used ties)",,,,,0,"frozen: added 2, removed 0, rerouted 65",release-1.2.rst
signoff-19,013393a (main build),"sign-off --only structure,frozen,lvs,equiv,goals after bits 0 and 1 exchanged their ties: all pass but goals on figures that a partial run does not measure",,,,,,"frozen 5 of 5: added 0, removed 0, moved 0, resized 0, rerouted 66",release-1.2.rst
signoff-20,013393a (main build),"sign-off --only slack,electrical,corners,parasitics on the 1.2 layout",+120.4 (sign-off),0,+8.0 (sign-off),,,slack 36 of 36,release-1.2.rst
ci-52b9bd0,52b9bd0,".ci/run on a clean clone with an empty HOME: 19 of 19 steps, 21 min 37 s",,,,,,,
release-1.2,013393a,"make signoff from a clean checkout: 1.0 GDS, 1.1 ECO, 1.2 metal-only ECO, views, whole sign-off of 1.2 (SIGNOFF PASS, 29 checks), 19 of 19 steps, 2 h 23 min 47 s",+120.4 (sign-off),0,+8.0 (sign-off),0 (edit route),0,"cells 64,145 (as 1.1), 22 spares used, added/removed/moved/resized 0, nets rerouted 66, power 252.2 mW",release-1.2.rst
rre1g-base,working tree before 1d55bd7,"sign-off --only lock,design,bench on the 1.2 sources at clk_core 1.0 ns (1.2 bench): lock pass; bench 14 of 16 items, test=regs,seed=8 and test=reset,seed=9 stop at the 2 ms watchdog (review S1); 61 s of runs",,,,,,,rre1g-bench.rst
s2-rebuild,1d55bd7 (clean clone),"make eco12-final in 6 min 9 s: final DEF MD5 of 1.0 df944dd4, 1.1 8cd096c2, 1.2 8c89a772, equal to the releases (review S2)",,,,,,,rre1g-bench.rst
s2-rebuild-2,d6912d3 (main build on a new machine),"make eco12-final in 7 min 22 s: final DEF MD5 of 1.0, 1.1 and 1.2 as in s2-rebuild",,,,,,,rre1g-bench.rst
rre1g-bench-3,working tree after d6912d3 (grade's bench with moving clk_reg phase),"sign-off --only lock,design,bench on rre1g at clk_core 1.0 ns: lock, design, bench 16 of 16 (12 runs), 30 s of runs; bound case (+reg_ppm=0) stops on the search bound (make rre1g-bench-bound-case)",,,,,,,
rre1g-trial-1,working tree after d6912d3,"make rre1g-trial: 1.2 synthesis at 1.0 GHz, 1.0 floorplan stages, keep-outs over the 1,368 spare cells of 57 islands, scan swap 1.0 s, global placement 8.8 s, scan stitch 1.3 s, detailed placement 6.3 s, clock trees 64.7 s; path report not yet written",,,,,,,
s2-rebuild-3,working tree of 7cfcc72 (main build on a new machine),"make eco12-final in about 7 min: final DEF MD5 of 1.0 df944dd4, 1.1 8cd096c2, 1.2 8c89a772, equal to the releases (review S2)",,,,,,,rre1g-bench.rst
rre1g-function5,working tree of 9ed0387,"signoff run signoff/rre1g.toml -j 6 --only lock,design,bench,coverage,mutants: all five pass (SIGNOFF PARTIAL, as any --only run); coverage lines 676 of 676, branches 294 of 294; mutants 29 of 30 (survivor 6), control 20 of 20 (110 caught by credit seed 5); workload 0.999 / 0.985, latency 4 and 7",,,,,,,rre1g-bench.rst
rre1g-sweep-1,working tree of 9ed0387,"make rre1g-bench-sweep: 48 of 48 at 0.9, 1.0, 1.1428 and 1.25 ns in 42 s (9.4, 10.2, 11.4, 10.4 s a period)",,,,,,,rre1g-bench.rst
rre1g-errata-1,working tree of 9ed0387,"make rre1g-errata: 6 of 6 cases held their outcomes (D1 to D3 fail on 1.1, all pass on the grade)",,,,,,,rre1g-bench.rst
fix12-rre1g-1,working tree of 9ed0387,"make fix12-mutants ECO12_SRC=rre1g FIX12_SOURCES=: the ten hand mutants of the 1.2 fixes on the grade, 10 of 10 killed by bench cases and unit tests, 5 min 36 s",,,,,,,rre1g-bench.rst
rre1g-mutants-3,working tree of 9ed0387,"make rre1g-mutants: hand mutant of control 110 killed by credit seed 5; mutants 6 and 101 left to the proofs",,,,,,,rre1g-bench.rst
rre1g-proofs-1,working tree of 9ed0387,"make rre1g-proofs (one thread): mutant 6 proved (about 3 min), mutant 101 proved (about 12.5 min), control refuted (about 1 min); 16 min 15 s",,,,,,,rre1g-bench.rst
rre1g-trial-2,6bda610,"make rre1g-synth rre1g-trial rre1g-trial-report: 1.2 synthesis at 1,000 ps (50,768 cells, 17,373 registers), 1.0 stages to clock trees with the 1.2 spare cells, no repair; 42 failing endpoints in 5 unit pairs; SLVT 6.07%; S3 path +41.76 ps; shift hold -60.35 ps",-143.98 (placement estimate),-1470.0,-60.05 (before hold repair),,,"cells 50,768 after synthesis, 32,977.4 um2",rre1g-trial.rst
rre1g-trial-report-3,2619493 (checkpoint of rre1g-trial-2),"make rre1g-trial-report again: worst path of each unit pair with its cells' threshold voltages; other figures as rre1g-trial-2",-143.98 (placement estimate),-1470.0,-60.05 (before hold repair),,,,rre1g-trial.rst
rre1g-baseline-2,2619493,"make rre1g-trial-baseline: the same setup report on the 1.0 clock-tree checkpoint at 875 MHz: 9 failing endpoints, one unit pair (u_ctx to the link's clock gates); SLVT 4.73%",-12.10 (placement estimate),-63.88,,,,,rre1g-trial.rst
rre1g-trial-repro-1,2619493 (second build folder),"make rre1g-trial into an empty build folder: synthesised netlist and every stage DEF (floorplan to clock trees) with the MD5s of rre1g-trial-2; clock-tree DEF 18bfd616",,,,,,,rre1g-trial.rst
ci-rre1g-1,"6bda610 (clean clone, empty HOME)",".ci/run: 27 of 27 steps passed in 19 min 29 s (1.0, 1.1 and 1.2 steps as before, with the grade RTL check and its case, sign-off lock/design/bench on rre1g, bound case, sweep, errata, mutant and grouping cases)",,,,,,,
rre1g-proofs-2,9ed0387,"make rre1g-proofs (one thread): mutant 6 proved in 167 s, mutant 101 proved in 766 s, control refuted in 52 s; 16 min 24 s",,,,,,,rre1g-bench.rst
rre1g-proofs-3,working tree after 14bbe06 (base job added),"make rre1g-proofs with the base job unmerged: mutant 6 proved (292 s); mutant 101 step proved, base refuted (1,245 s: the I1 fields have no reset); control refuted (61 s)",,,,,,,rre1g-bench.rst
rre1g-proofs-4,working tree after 14bbe06 (merged base; 101 relation with i1_valid_q),"make rre1g-proofs: mutant 6 proved in 163 s, mutant 101 proved in 728 s (step and base), control refuted by both in 61 s; 15 min 52 s",,,,,,,rre1g-bench.rst
rre1g-unit-1,working tree of 7cfcc72 (rre1g/tests and rtl as at 9ed0387),"make rre1g-unit: 33 passed, 0 failed in 1 min 30 s",,,,,,,
ci-rre1g-2,"ff08fc4 (clean clone, empty HOME)",".ci/run: 27 of 27 steps passed in 17 min 58 s",,,,,,,
r13-errata-2,57d61c1 (main build),"make r13-errata: 14 of 14 outcomes (d4_order, d5_kept, d5_quick, d6_held fail on 1.2 and pass on 1.3)",,,,,,,errata-1.3.rst
r13-function-2,57d61c1 (main build),"signoff --only lock,design,bench,coverage,mutants on rre-1.3: 5 passed, coverage 100%, mutants 29 of 30, control 20 of 20, 200 s",,,,,,,errata-1.3.rst
r13-slack-4,eee6e11 tree (main build),"make r13-layout to 11_final; signoff --only slack,electrical: 2 passed",+54.1,0,+8.018 (shift +8.048),0,,"utilisation 56.79%",
release-1.3-build,"eee6e11 (clean clone, empty build)","make signoff step r13: final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd, equal to the main build's, in 503 s",,,,,,,
ci-13,"eee6e11 (clean clone, empty HOME)",".ci/run: 32 of 32 steps passed in 24 min 30 s, beside the release run",,,,,,,
release-1.3,"eee6e11 (clean clone, empty build)","SIGNOFF_RECORD=1 make signoff: SIGNOFF PASS rre-1.3: 27 passed, 17 of 17 steps, 1 h 33 min 58 s",+54.1,0,+8.0,0,0,"cells 51,513 (sign-off's count)",release-1.3.rst
ci-14,"1a885e3 (clean clone, empty HOME)",".ci/run: 32 of 32 steps passed in 26 min 6 s, beside the release run's sign-off",,,,,,,
release-1.3-rerun,"e96da0c (clean clone, empty build)","make signoff: SIGNOFF PASS rre-1.3: 28 passed (record 22 of 22 equal to release-1.3), 17 of 17 steps, 2 h 12 min 53 s; final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd",+54.1,0,+8.0,0,0,"cells 64,918 placed, utilisation 56.79%",release-1.3-rerun.rst
r13-shift-clocks-1,e96da0c (main build),"make shift-clocks FINAL_DIR=build/r13/final: 17,455 flops, 14,989 behind 2,357 clock gates untimed in shift, 2,466 on the ungated tree",,,,,,,release-1.3-rerun.rst
ci-15,"ad8e0df (clean clone, empty HOME)",".ci/run: 32 of 32 steps passed in 39 min 34 s, no other run on the machine",,,,,,,
