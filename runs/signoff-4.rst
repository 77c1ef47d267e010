Whole sign-off runs on the final layouts
========================================

``signoff-4`` is a whole run of ``signoff run signoff/rre.toml -j 6 --record`` on the layout of commit 9c36bbf (``flow-3``, built again from a clean checkout: the same DEF, byte for byte).
``signoff-5`` and ``signoff-6`` are runs of ``--only electrical,slack`` on two ECO rounds that followed it.
``signoff-7`` is a whole run of ``signoff run signoff/rre.toml -j 6 --record`` on the layout of commit 677f52e (``flow-4``); ``signoff-8`` and ``signoff-9`` are partial runs on the same layout and RTL.
Excerpts of the reports are in ``runs/signoff-4/`` and ``runs/signoff-7/``, written by ``scripts/signoff_excerpt.tcl``.

signoff-4
---------

Check results as the run printed them (``runs/signoff-4/verdict.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, size, structure, crossings
     - PASS
   * - equiv, lvs, placement, rtl, grid
     - PASS
   * - electrical
     - FAIL, 11 of 13: 14 pins over the slew limit at SS in both modes
   * - parasitics, corners, power, macros, gatesim (24 of 24), ir, routing
     - PASS
   * - slack
     - PASS, 36 of 36; setup +74.5 ps at SS, hold +0.9 ps at FF (worst paths in ``runs/signoff-4/``)
   * - drc
     - PASS, 3 of 3 (the deck ran on 136 of the die's 676 windows)
   * - mutants
     - PASS, 2 of 2 (survivors 12, 16, 101; this run used the bench of 9c36bbf)
   * - clocks, sdc, constrained, exceptions, goals, record
     - not judged: the run was stopped after 2 hours, with the per-register clock audits of ``func`` and ``shift`` at SS still running after 80 minutes, to give memory to ``signoff-7``

**electrical** (``signoff-4``)::

    fail slew/func/SS: 14 pins over; worst _055057_/A 0.4583 ns (at most 0.32), _054902_/A 0.4583 ns (at most 0.32)
    fail slew/shift/SS: 14 pins over; worst _055057_/A 0.4583 ns (at most 0.32), _054902_/A 0.4583 ns (at most 0.32)

The 14 pins are one net of the inverted ``scan_en`` tree, which gates the memories' enables: ``scan_en_inverted_buf_0_0`` drives 13 gates over 230 um (55 fF).
The scan stitching stage placed a BUFx4 there; the repair in the clock-tree stage made it a BUFx2.
Case analysis holds ``scan_en`` constant in both modes, so the flow's timer gave the net no transition, and no repair saw it; sign-off bounds the slew of every net.

The ECO stage now lifts that case analysis for its ``repair_design`` (commit 677f52e).

signoff-5 and signoff-6
-----------------------

``signoff-5`` judged an ECO round that read ``signoff-4``'s parasitics in place of the router's extraction (the Makefile's behaviour before 677f52e)::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 8 pins over; worst clockgate$_417/ENA 0.508 ns (at most 0.32), clockgate$_414/ENA 0.4981 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.1428 setup_slack_ns=0.074542 hold_slack_ns=0.004724

The parasitics described the final layout of ``signoff-4``, whose ECO nets differ from those of the routed checkpoint that the ECO stage starts from.
On one clock-gate enable net the load buffer of the earlier round was missing, and the parasitics read for the net were those of its shorter, buffered part: the repair saw no slew miss there.
The ECO stage now takes the router's own extraction only, so a build depends on committed files alone (commit 677f52e).

``signoff-6`` judged the layout of 677f52e (``flow-4``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.1428 setup_slack_ns=0.074534 hold_slack_ns=0.000911

Hold at FF stays at +0.9 ps on a scan-chain hop (``g_slice[3].u_slice.eg_data_q[33]`` to ``eg_data_q[86]``, QN to SI), with the ECO's hold margin raised from 3 to 5 ps.
The same path timed at FF on the final layout of ``flow-4``, once on the flow's own extraction (in memory, ``-for_timing``) and once on sign-off's ``FF.spef``:

.. list-table::
   :header-rows: 1

   * - Point
     - Own extraction (ps)
     - Sign-off's SPEF (ps)
   * - launch clock at ``eg_data_q[33]/CLK``
     - 219.8
     - 223.2
   * - data at ``eg_data_q[86]/SI``
     - 265.5
     - 266.6
   * - capture clock at ``eg_data_q[86]/CLK``
     - 261.9
     - 267.3
   * - hold slack
     - +5.1
     - +0.9

Sign-off's parasitics script in its run folder sets the cut layers' resistance and extracts without ``-for_timing``, then writes and reads a SPEF; the ECO round extracts in memory for timing only.

signoff-7
---------

``signoff-7`` is the whole run on ``flow-4`` (commit 677f52e), with the bench of bffca4d.
Check results as the run printed them (``runs/signoff-7/verdict.txt``; timing excerpts beside it):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (16 of 16), coverage, size, structure, crossings (5 of 5)
     - PASS
   * - lvs, equiv, placement, rtl, grid, parasitics, corners
     - PASS
   * - electrical
     - PASS, 13 of 13
   * - slack
     - PASS, 36 of 36; ``func``: setup +74.5 ps at SS, hold +0.9 ps at FF; ``shift``: setup +4.47 ns at SS, hold +0.9 ps at FF
   * - gatesim
     - PASS, 24 of 24 (the reset run's new shift phase included)
   * - macros, power, routing, ir
     - PASS; ir VDD 0.97%, VSS 1.01% (drop map: ``doc/ir_map.png``, ``runs/signoff-7/ir_map.txt``)
   * - mutants
     - PASS, 2 of 2; survivor 101 only
   * - drc
     - PASS, 3 of 3 (136 of the die's 676 windows)
   * - clocks, sdc, constrained, exceptions
     - no verdict when this record was written: they wait on the clock audit
   * - record, levels, faults
     - no verdict: they follow the others

The clock audit runs in one openroad session a mode, on one thread.
It traces the paths of each of the 1,223 data ports twice, before and after the exceptions.
Both audits started 30 minutes into the run. In ``func`` the first pass ended about two hours later; ``shift`` had then traced 553 of 1,223 ports in its second pass, at about nine ports a minute.
Three hours and a quarter after the audits started, the second pass had traced 908 of 1,223 ports in ``func`` and 1,067 in ``shift``; the run was then still going, and no verdict of these checks is recorded here.
``signoff-4``'s audits were stopped after 80 minutes; ``signoff-1``'s had not ended after 50.
The four checks stand in ``signoff/pending`` as ``tool:`` rows, each with its stand-in:

- clocks: ``make clock-report-final`` on ``flow-4`` with ``signoff-7``'s parasitics: the trees are built; port-register spread 26.7 ps at SS and 25.1 ps at FF in a window of 57.1 ps; register clock-pin slew at most 51.4 ps at SS against sign-off's 60 ps (held at SS and FF, where sign-off holds it at typical). The slew item was seen to fail on ``tests/cases/clock_report_weak_leaf.tcl``.
- sdc, constrained, exceptions: sign-off's early checks on the stitched placement, which CI runs (``make early-placed``): 21 of 21, 19 of 19 and 3 of 3 on 677f52e.

The rows were removed (commit f046bb1), and the whole run ``signoff-10`` on the same layout judged the four checks: all pass (``runs/signoff-10.rst``).

signoff-8 and signoff-9
-----------------------

``signoff-8`` is ``signoff run signoff/rre.toml --only size,bench,coverage,placement,routing,slack,power,ir --record`` on ``flow-4``.
Its eight checks passed, and it wrote ``runs/signoff.csv`` with 16 figures (setup +74.5 ps, hold +0.9 ps, power 253.0 mW, die 67,184.6 um2, core 64,403.9 um2, cell area 11,861 um2, wire 641,429 um, 50,537 synthesised cells, and the bench's).
Its record check failed only because the pending list still held ``rre:record``::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rre:record: remove the row

The row was removed (commit c8a4c09).
``signoff-9`` (``--only bench,goals`` on the RTL and bench of 677f52e): goals PASS, 5 of 5.
