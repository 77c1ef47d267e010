Release run release-1.1
=======================

Release 1.1 is commit ad6a4e7: the 1.0 layout ``flow-9`` with a ``REVISION`` register and 1,368 spare cells, added by a functional ECO on the routed 1.0 database.
The run took a clean checkout of that commit with an empty build folder and ran ``SIGNOFF_RECORD=1 make signoff`` under ``/usr/bin/time -v``, on a machine of 15 cores and 48 GiB.
It started at 21:20:54 UTC on 2026-12-21 and ended with all 18 steps passing and ``SIGNOFF PASS rre-1.1: 29 passed``.

Run
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - commit
     - ad6a4e7e007ddad70b94002af95749415e2f911e
   * - command
     - ``SIGNOFF_RECORD=1 make signoff`` (layout and ECO stages on 8 threads, sign-off ``-j 6``)
   * - wall time, ``make signoff``
     - 2 h 4 min 24 s (7,464 s), exit 0
   * - wall time, sign-off alone
     - 1 h 21 min 38 s
   * - wall time, ECO (synthesis of the 1.1 sources and the five ECO stages)
     - 124 s
   * - largest process
     - 12,702,324 KiB (sign-off's)
   * - peak memory in use on the machine
     - 41,500 MiB (40.5 GiB) at 21:35:54, with other jobs on the machine (below)
   * - 1.0 final DEF
     - MD5 df944dd4226f5274504b5c0e4e4b7912, equal to ``release-1.0``
   * - 1.1 final DEF
     - MD5 8cd096c2c9cc1d5001e8c81df626b134, equal to the ECO built before it in another folder at the same thread count
   * - verdict
     - ``SIGNOFF PASS rre-1.1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

The driver's summary names the commit "with changes": sign-off's ``--record`` wrote 20 rows for ``rre-1.1`` into ``runs/signoff.csv`` during the run, beside the 1.0 rows, and the file is committed from this run.
Other jobs shared the machine during the views step and sign-off: the views and their cases of another build of the same layout and a partial sign-off of that build (layout and decks), both from 21:21 to 21:43, two timer sessions on it (21:32 to 21:36), its hold breakdown (21:38 to 21:40), and a CI run (21:52 to 22:02).
The memory peak fell at 21:35:54, while the first three ran, so it is not the release run's own.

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
     - 237
     - the 1.0 layout to GDS, byte for byte as in ``release-1.0``
   * - eco
     - PASS
     - 124
     - 1.1 synthesis (50,377 cells, 184 fewer than 1.0, revision check 48 of 48) and the stages ``e1_logic`` to ``e5_final``
   * - views
     - PASS
     - 235
     - views check PASS; 2,434 Liberty arcs within 0.9 ps of the timer at SS and 0.5 ps at FF
   * - signoff
     - PASS
     - 4,899
     - ``SIGNOFF PASS``, 29 checks, ``frozen`` and 11 of 11 goals among them
   * - floorplan
     - PASS
     - 2
     - outline, keep-outs, macros, pins, layers, straps unchanged; 32 chains of 542 to 548 flops, 6 lockup latches, 17,427 scan flops; spares 57 islands, 1,368 cells, 1.31%, tied, kept, none in the link-RAM channel; legal placement
   * - scan-order-cases
     - PASS
     - 15
     - the scan-order stage stops on both wrong chains
   * - scan-flush
     - PASS
     - 3
     - 32 chains flushed, 0 failed, 32 equal to the ECO's chain report
   * - xcheck
     - PASS
     - 0
     - the four-state check on the 1.1 sources, no unknown control output; its broken case fails
   * - slvt
     - PASS
     - 10
     - SLVT 4.02% of logic cells (2,579 of 64,145), limit 32%
   * - withdrawn
     - PASS
     - 10
     - 0 withdrawn shapes in 918,724 instances of the 1.1 synthesised, stitched and final netlists
   * - utilisation
     - PASS
     - 1
     - 56.70%: 64,145 cells, 9,060 taps, 24 macros over 64,403.9 um2
   * - clock-report
     - PASS
     - 100
     - ``clk_core`` insertion 310.4 / 419.3 / 450.7 ps at SS, port registers within 29.6 ps at SS and 35.0 ps at FF (window 57.1 ps), clock-pin slew 51.2 ps at SS
   * - hold-breakdown
     - PASS
     - 123
     - 3,587 repair cells (3,016 inserted, 571 port buffers resized to HB cells); 228 spare delay cells left out
   * - views-cases
     - PASS
     - 1,123
     - all 8 spoilt views fail the check on the item that each case names
   * - handoff
     - PASS
     - 1
     - 11 files and their manifest
   * - ir-map
     - PASS
     - 22
     - VDD 0.97%, VSS 1.01%; register-file cluster 0.84% and 0.87%
   * - correlation
     - PASS
     - 535
     - the flow's extraction of ``e4_hold`` equal to sign-off's on the worst 100 endpoints of each mode and corner (0.000 ps)
   * - revision-check
     - PASS
     - 24
     - 48 of 48 items on the final netlist and DEF; the five wrong cases fail on their items

The ECO
-------

The logic stage compared the register cones of the 1.0 and 1.1 synthesised netlists by simulation and found 16 changed endpoints (``u_regs.core_rdata_q[15:0]``), none added or removed.
It removed 150 cells of the 1.0 cones (76 more feed other logic and stay), copied 178 cells from the 1.1 cones, and expanded the revision cell into 48 cells, a tie-high, a buffer and a tie-low in one row for each bit.
The spares stage placed 57 islands in free sites, kept all 71,738 cells of its start in place, and stitched the 57 spare flops into the chains with 154.0 um of added hop length.
The route stage routed the 818 nets that the two stages had left without wires, with no global-route overflow and no detailed-route violation.

The hold stage timed the whole layout on the flow's extraction of ``e3_route``.
Setup at SS had fallen to +99.5 ps and hold at FF to -17.5 ps, and the stage counted 206 paths under the 8 ps target over both modes' fast scenes.
A separate timer session of the same checkpoint at FF found 90 endpoints under 8 ps in ``func``: 63 on the spare flops' scan hops, the worst at -17.5 ps, and 27 on paths that the ECO did not touch, the worst at +5.9 ps; in ``shift`` it found 6, 3 of each kind.
One round of repair (108 hold buffers, 15 setup buffers, 17 copied cells resized) gave 0 endpoints under 8 ps on a fresh extraction, setup +119.2 ps, and again no overflow and no violation on the 242 rerouted nets.

Sign-off's ``frozen`` check compared the final layout with the 1.0 final DEF: pins, pin order, outline and placement unchanged, 1,701 cells added, 150 removed (the ones that ``frozen.except`` lists), 0 moved, 0 resized, 1,232 nets rerouted.

Timing
------

Sign-off's worst slack by mode and corner, from its report; the worst path of each is in ``runs/release-1.1/`` (``scripts/signoff_excerpt.tcl``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +121.6 ps
     - +19.4 ps
   * - func
     - TT
     - +295.7 ps
     - +14.0 ps
   * - func
     - FF
     - +393.1 ps
     - +8.0 ps
   * - shift
     - SS
     - +4,462.8 ps
     - +19.4 ps
   * - shift
     - TT
     - +4,537.5 ps
     - +14.0 ps
   * - shift
     - FF
     - +4,580.0 ps
     - +8.0 ps

The worst setup path at SS runs from ``u_drain.cand_hot_q[32]`` to ``u_egress.pl_out_q[7]``; the ECO took 1.0's worst path (``u_regs.enable_q[42]`` to a free-list counter) above it.
The worst hold path at FF, in both modes, is the scan hop from ``u_in.sk_data_q[1000]`` into ``spare_56_flop``, at +8.0 ps.

Power, IR drop and goals
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power at the workload (TT, 3,980.4 to 13,116.4 ns of the workload run)
     - 252.2 mW: memories 230.9 mW, clock tree 9.0 mW, flops 7.0 mW, logic 5.3 mW
   * - static IR drop, VDD
     - 6.82 mV, 0.97%, worst over ``g_slice[2].u_slice.g_bank[1]``
   * - static IR drop, VSS
     - 7.04 mV, 1.01%, worst over ``g_slice[3].u_slice.g_bank[3]``
   * - goals
     - 11 of 11: the specification's 6 (``die_area_um2`` 67,184.64 against at most 67,185) and the ECO's 5 (moved 0, removed 150 of at most 226, added 1,701 of at most 3,128, resized 0, rerouted 1,232 of at most 2,005)
   * - bench
     - 16 of 16 on the 1.1 sources; ``regs`` reads ``REVISION`` as 0x0000_0101 before and after writes
   * - equivalence
     - ``equiv`` 17,429 of 17,429 registers against the 1.1 synthesis, ``rtl`` 17,428 of 17,428 against the 1.1 RTL
   * - DRC
     - 0 violations; 100,887 markers in 14 rules that stock blocks break too, not judged by sign-off (100,271 in 1.0)
   * - mutants
     - 2 of 2 items; one control mutant survives (101, the reset of ``u_drain.wb_valid_q``), as in 1.0

Not checked
-----------

The 1.0 release run was repeated after this one as ``check-1.0``: ``make signoff-1.0`` on a clean checkout of f2081d2, which holds this commit and the records and notes written after it.
It rebuilt the 1.0 final DEF byte for byte and ended with ``SIGNOFF PASS rre: 29 passed`` (the record check compared with the 1.0 rows) and all 16 steps passing, in 1 h 46 min 55 s (sign-off 1 h 20 min 45 s), with a CI run beside it from 23:48 to 23:58.
Flat timing with a chip was not run.
