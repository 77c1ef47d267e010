First whole sign-off run
========================

``signoff-1`` is the first whole run of ``signoff run signoff/rre.toml -j 4`` on the layout of ``flow-1`` (commit e651a89: the flow of 1488aa2 with four times the tools' time-outs).
It ran both modes (``func``, ``shift``) at the SS, TT and FF corners.
``signoff-2`` repeated the checks that ``signoff-1`` failed, with ``--only crossings,power,ir,slack``, on the layout of ``flow-2`` (commit 102d89d).
Excerpts of the reports are in ``runs/signoff-1/`` and ``runs/signoff-2/``, written by ``scripts/signoff_excerpt.tcl``.

Results
-------

Check results as the runs printed them (``runs/signoff-1/verdict.txt``, ``runs/signoff-2/verdict.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-1``
     - ``signoff-2``
   * - lock, design, size, structure, bench, coverage
     - PASS
     -
   * - crossings
     - FAIL, 3 of 5
     - PASS, 5 of 5
   * - placement, grid, equiv, rtl, lvs, macros, routing, gatesim
     - PASS
     -
   * - parasitics, electrical, corners
     - PASS
     -
   * - slack
     - PASS, 36 of 36
     - PASS, 36 of 36; setup +110.3 ps, hold +0.1 ps
   * - power
     - ERROR (configuration)
     - PASS, 252.9 mW
   * - ir
     - ERROR (configuration)
     - FAIL, VDD 2.10%, VSS 1.70%
   * - antenna
     - N/A (the kit has no antenna rules)
     -

Failures and fixes
------------------

**crossings** (``signoff-1``)::

    fail reset/rst_n: rst_n to u_reset_reg.u_sync.meta_q: stage 1 of 2 (u_reset_reg.u_sync.meta_q)
      must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_15_2, u_reset_reg.u_sync.sync_q
    fail synchroniser/u_regs.req_q*: u_regs.done_q to u_regs.u_sync_reg.meta_q[1]: stage 1 of 2 ...
      feeds scan_lockup_22_31, u_regs.u_sync_reg.sync_q[1]

The scan stitcher had ordered two synchronisers' first stages last in their clock's part of a chain, so their scan output fed a lockup latch.
The stitcher now takes each first stage's second stage next in its chain, so the first stage feeds one flop through D and SI alike.
``signoff-2``: crossings PASS, 5 of 5.

**power and ir** (``signoff-1``) stopped before simulating: the configuration named the power run ``test=workload``, and the bench's run is ``test=workload,seed=1``.
``signoff-2`` with the full name: power PASS (252.9 mW, of which 230.9 mW is macro power), ir FAIL on VDD::

    fail drop/VDD: 2.1041 % (at most 2), 14.7 mV at g_free[3].u_freelist.u_ram.u_macro (280.228, 48.48)
    note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 24 pin shapes on M9

VSS read 1.70%.
The worst point is a free-list RAM in the register-file cluster, the case of design review R11.
The macro power in this figure is the memories' Liberty power from the workload plus the figures of the requirements (8 mW a cell-store macro, 3 mW a register file), which sign-off adds to each instance: 230.9 mW against the 152 mW that the requirements' figures alone give.

The M8 and M9 straps were then placed every 10.8 um instead of 21.6 um (commit 3a0f5cb, layout ``flow-3``).
``signoff-3`` (``--only power,ir,routing,grid`` on ``flow-3``): ir PASS, VDD 0.97%, VSS 1.01%, over 47 and 48 pin shapes on M9; power 253.0 mW; routing and grid PASS.
The layout's other checks were not rerun on ``flow-3``. The flow's own extraction there reads setup +62.0 ps at SS and hold +3.1 ps at FF after the ECO round, against +93.3 ps and +3.2 ps on ``flow-2``. The added M7-to-M8 vias are the likely cause, through a changed M7 routing; the paths were not compared.

Not judged
----------

When this record was written (after 5,000 s of the run), ``signoff-1`` had not finished mutants, drc, clocks, sdc, constrained, exceptions, goals and record, so the record gives no verdict for them. The clock audit and the DRC deck were still running; ``mutants``, ``sdc``, ``constrained`` and ``exceptions`` passed in CI and in the early check on the stitched placement, which is not the same as a verdict on the final layout. ``record`` has no ``runs/signoff.csv`` to compare with yet, because no whole run has ended with ``--record``. The clock tree was measured by the project's own ``clock-report-final`` instead (README).
