Whole sign-off run signoff-10 on the final layout
=================================================

``signoff-10`` is a whole run of ``signoff run signoff/rre.toml -j 6 --record`` on the layout of ``flow-4`` (commit 677f52e), from a clean checkout of commit e017241 built again with ``make all gds`` (final DEF byte-identical to ``flow-4``'s: MD5 efd17e9ecfa18dd4c7f0c1d0991f1444).
Changes against ``signoff-7``'s inputs: the pending list is empty (commit f046bb1), and ``patience`` is 8 (commit e017241), so that each tool's time-out is 8 hours.
Excerpts of the reports are in ``runs/signoff-10/``, written by ``scripts/signoff_excerpt.tcl``.

Run
---

- Cores: ``-j 6``.
- Wall time: 4 h 0 min 53 s (``/usr/bin/time``); exit status 0.
- Peak memory: 25.4 GB used on the machine, sampled every 30 s with ``free``, 1 h 1 min into the run while gatesim, ir, routing, mutants and drc ran (from 1 h 23 min on, a partial sign-off run of a trial build ran beside it, and later samples include it); the largest single process 10.6 GB (``/usr/bin/time``, maximum resident set size).
- The clock audit (one openroad session a mode, on one thread) started 27 minutes into the run; ``shift``'s ended 3 h 34 min into it and ``func``'s 4 h 0 min into it, after which exceptions, clocks, constrained and sdc were judged (at 14,422 to 14,433 s).

Checks
------

Check results as the run printed them (``runs/signoff-10/verdict.txt``; timing excerpts beside it).
The verdict line::

    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench (16 of 16), coverage, size, structure, crossings (5 of 5)
     - PASS
   * - equiv, lvs, rtl, grid, placement, parasitics, corners
     - PASS
   * - electrical
     - PASS, 13 of 13
   * - slack
     - PASS, 36 of 36; setup +74.5 ps at SS, hold +0.9 ps at FF (``func`` and ``shift``)
   * - macros, power, ir, routing
     - PASS; power 253.0 mW
   * - gatesim
     - PASS, 24 of 24
   * - mutants
     - PASS, 2 of 2; survivor 101 only
   * - drc
     - PASS, 3 of 3 (136 of the die's 676 windows)
   * - exceptions, clocks, constrained, sdc
     - PASS: 3 of 3, 16 of 16, 19 of 19, 21 of 21
   * - goals
     - PASS, 5 of 5
   * - frozen, antenna, rebuilt, levels, faults
     - N/A, with the reasons that the run printed (nothing frozen; the kit has no antenna rules; no rebuilt view; no hardened block; no fault listed)
   * - record
     - N/A: with ``--record`` the run wrote its 20 figures to ``runs/signoff.csv`` and compared none

Items of clocks, as the report gives them (``report.json``):

- tree: 17,400 clock pins in each mode.
- Port-register skew of clk_core in ``func``: 14.7 ps at SS, 12.1 ps at TT, 13.2 ps at FF, against 57.1 ps; 0 of 1,116 port registers over. clk_reg: 9.7 ps at SS against 500 ps; 0 of 75 over.
- Register clock-pin slew at TT: 31.5 ps against 60 ps; 0 of 17,376 pins over, in both modes.

Figures of the run: 81,538 timed endpoints, 9 exceptions covering 696 endpoints, wire 641,429 um, cell area 11,861 um2, 50,537 synthesised cells (``runs/signoff.csv``).

Extraction probe
----------------

``make extract-probe`` (commit a4dd306) on ``flow-4``: the place-and-route tool's own extraction of the final checkpoint, with the kit's cut resistances set and coupling kept, written as SPEF and timed by the final report, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Probe SPEF
     - Sign-off's SPEF (``make final-report``)
   * - ``func`` setup at SS (ps)
     - +63.0
     - +74.5
   * - ``func`` hold at FF (ps)
     - +5.1
     - +0.9
   * - ``shift`` hold at FF (ps)
     - +5.1
     - +0.9

The probe reads the same +5.1 ps of hold as the ECO round's in-memory extraction (``flow-4``), so neither the cut resistance nor the written SPEF closes the gap: it lies in the extractor.
