Release run release-1.2
=======================

Release 1.2 is commit 013393a: the 1.1 layout with three faults fixed by a metal-only ECO on the routed 1.1 database (design review, findings of release 1.2).
The run took a clean checkout of that commit with an empty build folder and ran ``SIGNOFF_RECORD=1 make signoff`` under ``/usr/bin/time -v``, on a machine of 15 cores and 48 GiB.
It started at 04:47:21 UTC on 2026-12-22 and ended with all 19 steps passing and ``SIGNOFF PASS rre-1.2: 29 passed``.
Two earlier release runs stopped (below).

Run
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - commit
     - 013393a
   * - command
     - ``SIGNOFF_RECORD=1 make signoff`` (layout and ECO stages on 8 threads, sign-off ``-j 6``)
   * - wall time, ``make signoff``
     - 2 h 23 min 47 s (8,627 s), exit 0
   * - wall time, sign-off alone
     - 1 h 31 min 40 s
   * - wall time, 1.2 ECO (synthesis of the 1.2 sources and the four stages)
     - 100 s
   * - largest process
     - 12,827,832 KiB (sign-off's)
   * - peak memory in use on the machine
     - 35,761 MiB (34.9 GiB), with the CI run and a partial sign-off in the main build beside it
   * - 1.0, 1.1 and 1.2 final DEF
     - MD5 df944dd4226f5274504b5c0e4e4b7912 and 8cd096c2c9cc1d5001e8c81df626b134, equal to ``release-1.0`` and ``release-1.1``; 8c89a7720026a42d9d1965b3753f87a6, equal to the ECO built before it in the main build
   * - verdict
     - ``SIGNOFF PASS rre-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

Sign-off's ``--record`` wrote the rows of ``rre-1.2`` into ``runs/signoff.csv`` during the run, beside the 1.0 and 1.1 rows, and the file is committed from this run.
A CI run (``.ci/run`` on a clean clone of 52b9bd0) shared the machine from 04:59 to 05:21.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
     - What it showed
   * - build
     - PASS
     - 283
     - the 1.0 layout to GDS, byte for byte as in ``release-1.0``
   * - eco
     - PASS
     - 134
     - the 1.1 layout, byte for byte as in ``release-1.1``
   * - eco12
     - PASS
     - 100
     - 1.2 synthesis (50,822 cells, revision check 48 of 48 at 0x0102) and the stages ``m1_edit`` to ``m4_final``
   * - views
     - PASS
     - 261
     - views check PASS; 2,434 Liberty arcs within 0.9 ps of the timer at SS and 0.5 ps at FF
   * - signoff
     - PASS
     - 5,500
     - ``SIGNOFF PASS``, 29 checks, ``frozen`` and 11 of 11 goals among them
   * - floorplan
     - PASS
     - 3
     - outline, keep-outs, macros, pins, layers, straps unchanged; 32 chains of 542 to 548 flops, 6 lockup latches, 17,427 scan flops; spares 57 islands, 22 in use, the rest tied and kept; placement legal
   * - scan-order-cases
     - PASS
     - 15
     - the scan-order stage stops on both wrong chains
   * - scan-flush
     - PASS
     - 4
     - 32 chains flushed, 0 failed, 32 equal to the 1.1 chain report
   * - xcheck
     - PASS
     - 0
     - the four-state check on the 1.2 sources, no unknown control output; its broken case fails
   * - slvt
     - PASS
     - 14
     - SLVT 4.02% of logic cells, limit 32%; the over-limit case fails
   * - withdrawn
     - PASS
     - 11
     - 0 withdrawn shapes in 919,169 instances of the 1.2 synthesised, 1.0 stitched and 1.2 final netlists
   * - utilisation
     - PASS
     - 1
     - 56.70%: 64,145 cells, 9,060 taps, 24 macros over 64,403.9 um2
   * - clock-report
     - PASS
     - 116
     - ``clk_core`` insertion 310.4 / 419.3 / 450.7 ps at SS, port registers within 29.6 ps at SS and 35.0 ps at FF (window 57.1 ps), clock-pin slew 51.2 ps at SS
   * - hold-breakdown
     - PASS
     - 175
     - 3,587 repair cells (3,016 inserted, 571 resized to HB cells); 228 spare delay cells left out
   * - views-cases
     - PASS
     - 1,195
     - all 8 spoilt views fail the check on the item that each case names
   * - handoff
     - PASS
     - 1
     - 11 files and their manifest
   * - ir-map
     - PASS
     - 23
     - VDD 0.97%, VSS 1.01%; register-file cluster 0.84% and 0.87%
   * - correlation
     - PASS
     - 766
     - the flow's extraction of ``m3_hold`` equal to sign-off's on the worst 100 endpoints of each mode and corner (0.000 ps)
   * - revision-check
     - PASS
     - 25
     - the revision check at 0x0102 on the final netlist and DEF passes; the five wrong cases fail on their items

The ECO
-------

The edit stage ``m1_edit`` made the named edits of ``eco/flow12/edit.tcl`` on the 1.1 final checkpoint: 22 spares in eight islands, two cut nets (the pick's keep select ``_027891_`` and ``start``, ``_027245_``), the reset tree's root inverter moved to the new stage, and bits 0 and 1 of ``REVISION`` exchanged their ties; 61 nets touched, no cell added, moved or resized.
Each clock gate on a changed enable clocks only registers of that change (the pointer's gate its seven flops; the seven gates on ``start`` the request fields and two lockup latches).
Before any route, sign-off's ``equiv`` on the edit checkpoint against the synthesised 1.2 sources passed, 6 of 6 items (``equiv-edit``, ``make eco12-equiv``).
The route stage routed the 61 nets on M2 to M7 with no global-route overflow and no detailed-route violation.
The hold stage timed the whole layout at FF and SS in both modes on the flow's extraction: 0 endpoints under 8 ps at FF, worst hold +8.04 ps, worst setup at SS +119.1 ps, and the worst path through the new nets at SS +192.5 ps, so no spare delay cell was needed.
The final stage wrote the DEF, netlist and GDS with the 1.1 fill.

Sign-off's ``frozen`` check compared the final layout with the 1.1 final DEF: pins, pin order, outline, placement and base layers unchanged, 0 cells added, 0 removed, 0 moved, 0 resized and 66 nets rerouted (the 61 edited and 5 neighbours that the router moved), within the goals (0, 0, 0, 0 and at most 151).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - spares used, by type
     - none
     - 22: 3 flops (both ``clk_reg`` ones and one ``clk_core``), 5 AND2, 4 OR2, 3 NAND2, 3 NAND3, 2 INV, 1 NOR3, 1 OAI21
   * - spares used, by island
     - none
     - 00 (8), 01 (2), 14 (3), 17 (1), 19 (2), 38 (2), 44 (1), 48 (3)
   * - spares left
     - 1,368 (1,254 gates, delay cells and flops, 114 ties)
     - 1,232 gates, delay cells and flops, and the 114 ties; no ``clk_reg`` flop
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - 1,701, 150, 0, 0 against 1.0
     - 0, 0, 0, 0 against 1.1, base layers and fill unchanged
   * - nets rerouted (sign-off ``frozen``)
     - 1,232 against 1.0
     - 66 against 1.1 (61 edited, 5 neighbours), bound 151
   * - setup at SS, ``func`` / ``shift``
     - +121.6 ps / +4,462.8 ps
     - +120.4 ps / +4,462.8 ps
   * - setup at TT, ``func`` / ``shift``
     - +295.7 ps / +4,537.5 ps
     - +295.7 ps / +4,537.5 ps
   * - setup at FF, ``func`` / ``shift``
     - +393.1 ps / +4,580.0 ps
     - +394.4 ps / +4,581.2 ps
   * - hold at FF, ``func`` / ``shift``
     - +8.0 ps / +8.0 ps
     - +8.0 ps / +8.0 ps
   * - hold at TT and SS, both modes
     - +14.0 ps, +19.4 ps
     - +14.0 ps, +19.4 ps
   * - power at the workload (TT)
     - 252.2 mW (clock tree 9.0, flops 7.0, logic 5.3, memories 230.9)
     - 252.2 mW (clock tree 9.0, flops 7.0, logic 5.3, memories 230.9)
   * - static IR drop, VDD / VSS
     - 0.97% / 1.01%
     - 0.97% / 1.01% (6.82 and 7.04 mV; cluster 0.84% and 0.87%)
   * - wire length, vias
     - 673,411 um, 708,726
     - 673,863 um, 709,003
   * - timed endpoints
     - 81,652
     - 81,658
   * - wall time of the ECO (``make eco`` / ``make eco12``: synthesis and stages)
     - 124 s
     - 100 s
   * - wall time of ``make signoff`` / sign-off alone
     - 2 h 4 min 24 s / 1 h 21 min 38 s
     - 2 h 23 min 47 s / 1 h 31 min 40 s

Sign-off's other checks: the bench 16 of 16 on the 1.2 sources, with the workload figures of 1.1; coverage 100% of lines and branches; ``equiv`` and ``rtl`` 6 of 6 each; DRC 0 violations, with 101,362 markers in the rules that stock blocks break too (100,887 in 1.1); mutants 96.7%, control mutants 95.0%, with two survivors in logic that 1.2 does not change (6, the reset value of ``u_link.fwd_hit_q``, and the control mutant 110 in ``u_egress``'s completion queue).

The worst setup path at SS is 1.1's (``u_drain.cand_hot_q[32]`` to ``u_egress.pl_out_q[7]``), 1.2 ps slower because ``cand_nonzero`` now also drives the AND2 of island 19.
The worst hold path at FF is unchanged.
The excerpts of each mode and corner's worst path are in ``runs/release-1.2/`` (``scripts/signoff_excerpt.tcl``).

Stopped runs
------------

``release-1.2-stop1`` (commit 2e11ffe) built the 1.0, 1.1 and 1.2 layouts, but the driver refused the sign-off step: the configuration names its DEF through a ``[vars]`` entry, so that ``make eco12-equiv`` can point it at the edit checkpoint, and the driver read the entry's name as the path (``signoff/rre_eco12.toml reads ., not build/eco12/final``).
The driver now takes the entry's default (commit 1c8e232).

``release-1.2-stop2`` (commit 1c8e232) was stopped during sign-off after a partial sign-off of the same layout in the main build (``signoff-17``) failed the goals on 2 cells added and 2 removed: each revision bit's buffer had moved onto its own unused tie, which left the freed tie with every pin open, and sign-off's comparison counts such a cell as absent.
A net of its own on each freed tie left the newly used ties counted as added (``signoff-18``); exchanging the ties of bits 0 and 1 gave 0 and 0 (``signoff-19``, commit 013393a; design review, G6).

Not checked
-----------

The release runs of 1.0 and 1.1 (``make signoff-1.0``, ``make signoff-1.1``) were not repeated on this commit; this run rebuilt both layouts byte for byte on the way to 1.2.
Flat timing with a chip was not run.
The eqcheck job on the edited layout netlist did not decide (``tools/README.rst``); sign-off's ``equiv`` proves it.
