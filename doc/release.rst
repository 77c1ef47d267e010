Releases
========

Release 1.3
-----------

Release 1.3 of the read response engine (``rre``) is commit eee6e11.
It fixes three faults of 1.2 and reads ``REVISION`` 0x0000_0103.
The register-port fixes need ``clk_reg`` registers and 1.2 used the last spare ``clk_reg`` flops, so 1.3 is a new layout run of the 1.0 flow on the 1.3 sources rather than an ECO.
The outline, the macros and the pins are those of 1.2, and the 1,368 spare cells and the revision cell stand where 1.2 has them, all spares unused again.
The cells in between are placed and routed anew, so both NIC instances take new base layers.
``make signoff`` is the release run of 1.3 (17 steps); ``make signoff-1.2``, ``signoff-1.1`` and ``signoff-1.0`` run the earlier release runs.
The release run ``release-1.3`` rebuilt the layout from a clean checkout with an empty build folder (final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd), built the views, and ended with ``SIGNOFF PASS rre-1.3: 27 passed`` and all 17 steps passing (1 h 33 min 58 s at ``-j 6`` on 15 cores, of which sign-off 47 min 52 s).
Its record is ``runs/release-1.3.rst``; the views are in ``build/r13/handoff/`` with the manifest of that run.

Changes since 1.2
^^^^^^^^^^^^^^^^^

- Drain: the next candidate is picked after the context being granted, or the one passed over while ``PL_CREDIT_LIMIT`` is 0, so contexts that hold cells are walked in round robin, each once a round (interface specification, Egress, Order). In 1.2 the pick started after the context granted before, and the order could stay permuted, with one context walked twice while another waited.
- Register port: a reset of ``clk_core`` alone leaves ``reg_ack`` and ``reg_rdata`` as they are until ``reg_req`` falls, so every access is acknowledged once however long the requester holds ``reg_req``. In 1.2 ``reg_ack`` could fall while ``reg_req`` was high and rise again after ``reg_req`` fell (errata G2).
- Register port: a write whose ``reg_req`` is high when ``rst_n`` falls stands after a reset of ``clk_core`` alone, whenever ``reg_req`` falls (Register port, Reset and the handshake). In 1.2 such a write was lost when the requester dropped ``reg_req`` on the first edge it saw ``reg_ack``, in 14 to 42 of 48 pulse placements. After a write the block takes the next access no earlier than the third ``clk_reg`` edge after ``reg_ack`` falls, so that a requester that starts at once does not overwrite the write to be carried out again. Reads are not delayed.
- The first-edge rule for dropping ``reg_req`` is gone from the interface specification and the integration notes.
- ``REVISION`` reads 0x0000_0103. The revision cell keeps the crossed ties of bits 0 and 1; bit 0 takes bit 1's high tie, and ``bit1_tie_lo`` has no load in 1.3.
- Scan: 32 chains of 542 to 547 flops with 10 lockup latches (1.2: 6), because the spare flops are now stitched by place with the other flops.

Rebuilding
^^^^^^^^^^

Check out commit eee6e11 or later, leave ``build/`` empty (or link it to an empty folder), and run ``make signoff``.
It applies ``eco/rre-1.1.patch``, ``eco/rre-1.2.patch`` and ``eco/rre-1.3.patch`` in that order to a copy of the sources, synthesises them with the 0x0103 revision cell, runs the layout stages into ``build/r13/final/``, writes the views into ``build/r13/views/``, signs off with ``signoff/rre13.toml`` and runs the project's checks on the 1.3 layout.
The layout does not need the 1.1 or 1.2 ECO scripts (``eco/flow/``, ``eco/flow12/``), which stay in the tree for ``make signoff-1.1`` and ``make signoff-1.2``.
The layout stages run on 8 threads, and a second run into an empty folder gave the same stage DEFs; the final DEF MD5 of the main build is 87f0f5c24eb270ef5576ab71ab3dafdd.

Targets
^^^^^^^

Figures come from runs on the main build of eee6e11 (``r13-slack-4``, ``r13-function`` and the project's checks), and hold in ``shift`` from ``release-1.3-rerun``; the release run ``release-1.3`` gave the same timing, and its sign-off passed every check.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (``release-1.2``)
     - 1.3
   * - setup at SS, ``func``
     - slack >= 0 at 875 MHz
     - +120.4 ps
     - +54.1 ps (``u_drain.walk_ctx_q`` to ``u_ctx`` count, a nine-stage count update)
   * - hold at FF, ``func`` / ``shift``
     - slack >= 0, 6 ps kept for the chip
     - +8.0 ps / +8.0 ps
     - +8.018 ps / +8.018 ps
   * - slew and capacitance
     - Liberty limits
     - 13 of 13
     - 13 of 13
   * - read latency, end-to-end latency
     - 4 cycles, at most 10
     - 4, 7
     - 4, 7
   * - sustained workload in / out
     - at least 0.94
     - 0.999 / 0.985
     - 0.9998 / 0.985
   * - coverage, lines and branches
     - 100%
     - 100%
     - 100% (679 of 679, 298 of 298)
   * - mutants, control
     - as the limits
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - utilisation
     - (reported)
     - 56.70%
     - 56.79%
   * - SLVT share
     - at most 32%
     - 4.02%
     - 4.09%
   * - scan chains
     - 32, within 5%
     - 542 to 548, 6 lockup latches
     - 542 to 547, 10 lockup latches, 17,431 scan flops
   * - global-route overflow, router violations
     - 0
     - 0, 0
     - 0, 0
   * - extraction correlation
     - within 1 ps
     - 0.000 ps
     - 0.000 ps
   * - synthesised cells
     - about 50,000
     - 50,822
     - 51,506

Open items
^^^^^^^^^^

- Sign-off's mutant draw on the 1.3 sources leaves mutant 6, the reset value of ``u_link.fwd_hit_q``, which an induction proof on the same RTL shows no port can see (``make rre1g-proofs``).
- The replay reaches a write whose ``reg_req`` falls within the port's input budget of 4.5 ns after a ``clk_reg`` edge: ``clk_core``'s reset then reaches the ``clk_reg`` synchroniser about 0.9 ns before the next edge. A requester that drops ``reg_req`` later in the cycle is outside the budget, and a synchroniser that resolves late can still miss the write (design review, G3). No run covers that margin.
- The memories ship typical Liberty views only, so timing through them, their power and IR drop are estimates.
- The flow's own ``shift`` sessions leave the flops behind test-enabled clock gates untimed (OpenSTA), and sign-off times ``shift`` in full.
- Flat timing with a chip was not run. The block leaves +8.0 ps of hold at FF for it.

Errata of 1.2
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 20 20

   * - Id
     - Releases
     - Fault
     - Shown by
     - Workaround
   * - T1
     - 1.0 to 1.2
     - The drain picks the next candidate after the context granted before, not after the one being granted, so the walks can stay out of round robin: one context is walked twice while another waits with cells.
     - ``d4_order`` on 1.2: context 66 walked a second time while context 60 waited with 136 cells
     - none; service stays bounded
   * - T2
     - 1.0 to 1.2
     - A write acknowledged just before a short reset of ``clk_core`` alone is lost when the requester drops ``reg_req`` on the first edge on which it sees ``reg_ack``, or starts its next access at once.
     - ``d5_kept`` on 1.2: lost at 42 of 48 placements; ``d5_quick``: 38 of 48
     - Hold ``rst_n`` low for at least 30 ns, so that both domains reset together.
   * - T3 (G2)
     - 1.0 to 1.2
     - A requester that holds ``reg_req`` a few edges after ``reg_ack`` can lose ``reg_ack`` while ``reg_req`` is high and get a second ``reg_ack`` after ``reg_req`` fell, when a short reset of ``clk_core`` alone lands in that time.
     - ``d6_held`` on 1.2: a second ``reg_ack`` after an edge that sampled ``reg_req`` low; unit test ``regs_held``
     - As for T2.

Release 1.2
-----------

Release 1.2 of the read response engine (``rre``) is commit 013393a.
It is the 1.1 layout with three faults of 1.1 fixed by a metal-only ECO, and ``REVISION`` at 0x0000_0102.
No cell was added, removed, moved or resized, and the fill of 1.1 is unchanged, so both NIC instances take the 1.1 base layers.
The release run ``release-1.2`` rebuilt the 1.0 and 1.1 layouts from a clean checkout with an empty build folder, applied the 1.2 ECO, built the views, and ended with ``SIGNOFF PASS rre-1.2: 29 passed`` and all 19 steps passing (2 h 23 min 47 s at ``-j 6`` on 15 cores, of which sign-off 1 h 31 min 40 s).
Its record is ``runs/release-1.2.rst``.

Changes since 1.1
^^^^^^^^^^^^^^^^^

- D1, drain: while ``PL_CREDIT_LIMIT`` is 0, a candidate that holds cells is passed over and the round-robin pointer moves past it, so an aborted completion is sent with the payload class stopped (interface specification, Egress, Credits).
  In 1.0 and 1.1 the drain keeps such a context at a limit of 0 too, as errata D1 states.
- D2, register port: a write acknowledged from levels sampled before a reset of ``clk_core`` alone cleared it is carried out once more when ``clk_core`` is up, without a second acknowledge, and no other access starts before that (Register port, Reset and the handshake).
- D3, reset: a third ``clk_core`` reset stage drives the ``clk_core`` logic, and ``in_ready`` is held low by both stages, so the ``clk_core`` domain resets on edges L+3 to H+2 and no beat transfers while the logic behind ``in_ready`` is in reset (Reset).
  In 1.0 and 1.1 ``clk_core`` resets on edges L+2 to H+1 and works normally from edge H+2, as ``clk_reg`` does. ``in_ready`` is 0 after edges L+2 to H+1, ``eg_valid`` after edges L+2 to H+1 (a beat loaded on edge L or L+1 is still sent, and the ``eg_*`` fields are 0 from the third edge after L), and the credit input registers are cleared on edges L+2 to H+1, so a return is counted from edge H+2.
- ``REVISION`` reads 0x0000_0102: bits 0 and 1 exchanged their ties.
- The fixes use 22 spares in eight islands, listed with the spares left in the integration notes (Spares after release 1.2), and shown in ``doc/spares12.png`` and ``doc/spares12_control.png`` (``make eco12-picture``).
- Nothing changed at the ports, in the pin orders, the outline, the placement or the scan chains.

Rebuilding
^^^^^^^^^^

Check out commit 013393a or later, leave ``build/`` empty (or link it to an empty folder), and run ``make signoff``.
It builds the 1.0 layout (final DEF MD5 df944dd4226f5274504b5c0e4e4b7912) and the 1.1 layout (8cd096c2c9cc1d5001e8c81df626b134), applies ``eco/rre-1.2.patch`` after ``eco/rre-1.1.patch`` to a copy of the sources, synthesises them, runs the edit, route, hold and final stages into ``build/eco12/final/`` (final DEF MD5 8c89a7720026a42d9d1965b3753f87a6), writes the views into ``build/eco12/views/``, signs off with ``signoff/rre_eco12.toml`` and runs the project's checks on the 1.2 layout.
``make signoff-1.1`` and ``make signoff-1.0`` run the release runs of 1.1 and 1.0.

Views
^^^^^

The sizes and SHA-256 sums are those of the release run's manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``rre.gds``
     - 147,043,978
     - ``8a534a808213711a027d8c387e321ecaaa862d453bcbf94987ae929cd3b6d235``
   * - ``rre.lef``
     - 199,055
     - ``1a56e73308cf4ee10ebf9f3e79f611662d7e9559b43a264d3a09fcbc3f05602b``
   * - ``rre_slow.lib``
     - 3,200,058
     - ``acf9f52c434703eff0dfdab959797eb5f732fb9ad882ecd581c49ac9e9e5f7e3``
   * - ``rre_fast.lib``
     - 3,267,115
     - ``d68a3ffd121b3ecbf0879e524ac4ffc5f43a17d3dab71fc6e632bb696c9745f4``
   * - ``rre.v``
     - 8,952,018
     - ``6a1c1b62c0dff3bdaf5bc5d5c46d69a17e54ec79d52ad0a03fc1b75292ae3ff0``
   * - ``rre_slow.spef``
     - 94,289,297
     - ``6267d634a808bd48bfb8beba70d66048403f7647f2761379444812e5585175dd``
   * - ``rre_fast.spef``
     - 94,289,441
     - ``ce89da8857b876a9d7bdf596bb200a406e581d4076d04c4a81ba905f1080425b``
   * - ``rre.sdc``
     - 538,834
     - ``2e4b8c06dc0f8557c2ef55655629609de59866eac7ff03219f9274f3648645d3``
   * - ``rre_shift.sdc``
     - 538,408
     - ``dcbb9035dda19990ee162f0a7b4f3c3a7a342a89daa497a8e42425ff8ea89642``
   * - ``north_ingress.txt``
     - 7,245
     - ``b8fc6769beba6dac035f82cdb08b53e84c5a0504b5ab658469717d30158f321e``
   * - ``south_egress.txt``
     - 7,018
     - ``8602d01ddaed8b027a13a622ebcc009da27d0d160088cdce1b7fa9dc5c582a3d``

Targets
^^^^^^^

Every figure comes from the release run ``release-1.2`` unless the row names another.
The limits are the specification's, unchanged from 1.0, and the ECO's own goals stand in ``signoff/rre_eco12.toml``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
     - 875 MHz, slack >= 0
     - +120.4 ps (1.1: +121.6 ps)
     - ``release-1.2`` slack
   * - hold at FF (and SS), 10 ps uncertainty
     - slack >= 0; the block keeps 6 ps for flat timing at the chip
     - +8.0 ps at FF in ``func`` and ``shift`` (+19.4 ps at SS)
     - ``release-1.2`` slack
   * - flow's parasitics against sign-off's, worst 100 hold endpoints at FF
     - within 1 ps
     - 0.000 ps in ``func`` and ``shift``
     - ``release-1.2`` correlation
   * - shift mode at 100 MHz
     - slack >= 0
     - setup +4.46 ns at SS, hold +8.0 ps at FF
     - ``release-1.2`` slack
   * - slew, capacitance
     - Liberty limits (0.32 ns at SS)
     - met, 13 of 13 items
     - ``release-1.2`` electrical
   * - port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns)
     - as the limits
     - slack passes; sdc 21 of 21, constrained 19 of 19
     - ``release-1.2`` slack, sdc, constrained
   * - read latency, grant to first egress beat
     - 4 cycles
     - 4
     - ``release-1.2`` bench (``latency``)
   * - end-to-end latency, idle context
     - <= 10 cycles
     - 7
     - ``release-1.2`` bench (``latency``)
   * - sustained workload, cells a cycle in / out
     - >= 0.94
     - 0.999 / 0.985
     - ``release-1.2`` bench (``workload``, D = 2, limits 10)
   * - outline
     - 4:1, die_area_um2 at most 67,185
     - 518.400 x 129.600 um (4.000:1), die 67,184.64 um2, unchanged
     - ``release-1.2`` goals (11 of 11), frozen ``outline``
   * - pins and pin order
     - unchanged from 1.0
     - 0 changes
     - ``release-1.2`` frozen ``pins``, ``pin_order``
   * - base layers and fill
     - unchanged from 1.1 (metal-only)
     - 0 changes
     - ``release-1.2`` frozen ``base_layers``, ``placement``
   * - cells added, removed, moved, resized
     - 0 each (the ECO's goals)
     - 0, 0, 0 and 0
     - ``release-1.2`` frozen, goals
   * - nets rerouted
     - at most 151 (the ECO's goal)
     - 66
     - ``release-1.2`` frozen, goals
   * - spare cells
     - 1% to 2% of the standard-cell area
     - 1,368 cells in 57 islands, 151.3 um2, 1.31%; 22 in use
     - ``release-1.2`` floorplan check ``spares``
   * - revision register
     - reads 1.2 from a metal-programmable cell
     - 0x0000_0102; 16 bits from kept buffers on ties, not folded (48 of 48 items)
     - ``release-1.2`` bench (``regs``), revision check
   * - global-route overflow
     - 0
     - 0 after the route of the edits
     - ECO stage ``m2_route`` of ``release-1.2``
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - met; router violations 0, DRC violations 0
     - ``release-1.2`` floorplan check, routing, drc
   * - static IR drop per rail
     - <= 2%
     - VDD 0.97%, VSS 1.01%; in the register-file cluster 0.84% and 0.87%
     - ``release-1.2`` ir, IR-drop map
   * - SLVT share of cells
     - <= 32%
     - 4.02% (2,579 of 64,145 logic cells)
     - ``release-1.2`` SLVT share
   * - scan chains, longest within 5% of shortest
     - 32 chains
     - 32 chains of 542 to 548 flops (1.1%), 6 lockup latches, 17,427 scan flops; flush passes
     - ``release-1.2`` floorplan check, scan flush
   * - port-register skew (design review R9)
     - 57.1 ps from the mean
     - sign-off: 16.8 ps at SS, 21.8 ps at TT, 23.8 ps at FF; own report: spread 29.6 ps at SS, 35.0 ps at FF
     - ``release-1.2`` clocks, clock report
   * - register clock-pin slew
     - 60 ps (sign-off's ASAP7 figure, at typical)
     - sign-off: 35.1 ps at TT; own report: clk_core 51.2 ps at SS, 31.4 ps at FF, clk_reg 42.7 ps at SS
     - ``release-1.2`` clocks, clock report
   * - withdrawn shape in the netlist
     - none
     - 0 of 919,169 instances (1.2 synthesised, 1.0 stitched and 1.2 final netlists)
     - ``release-1.2`` withdrawn-shape check
   * - instances
     - about 50,000
     - 50,822 synthesised cells of the 1.2 sources (50,781 by sign-off's count), not placed; the layout keeps 1.1's 64,145 cells, 9,060 taps and 24 macros; utilisation 56.70%
     - ``release-1.2`` size, utilisation
   * - power at the workload (TT)
     - (reported)
     - 252.2 mW, of which memories 230.9 mW
     - ``release-1.2`` power

1.1 against 1.2
^^^^^^^^^^^^^^^

Both columns come from their release runs (``release-1.1``, ``release-1.2``).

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

Open items
^^^^^^^^^^

- A requester that holds ``reg_req`` three or more ``clk_reg`` edges after ``reg_ack`` can get a second ``reg_ack`` after ``reg_req`` fell (errata, G2).
- A short reset of ``clk_core`` alone within the ``clk_reg`` cycle in which a slow requester drops ``reg_req`` can still lose a write (errata, G3), by reasoning; no run covers it.
- Both ``clk_reg`` spare flops are used, so a later fix that needs a ``clk_reg`` register cannot be made in metal.
- Sign-off's mutant draw on the 1.2 sources leaves two survivors in logic that 1.2 does not change: 6, the reset value of ``u_link.fwd_hit_q``, and the control mutant 110, the select of bit 12 of a completion-queue total entry in ``u_egress``. Mutants pass at 96.7% (control 95.0%); no test was added for these two in this release.
- The memories ship typical Liberty views only, so timing through them, their power and IR drop are estimates.
- The flow's own ``shift`` sessions leave the flops behind test-enabled clock gates untimed (OpenSTA), and sign-off times ``shift`` in full.
- Flat timing with a chip was not run. The block leaves +8.0 ps of hold at FF for it.


Errata
------

These faults were found after release 1.1 by reading the RTL against the interface specification.
Each was first shown by a directed bench case on the 1.1 sources (``runs/errata-1.2.rst``; ``make errata`` runs the cases on 1.1 and 1.2), and the 1.0 RTL shares every one of them.
You can tell the releases apart by ``REVISION``: 0 in 1.0, 0x0000_0101 in 1.1, 0x0000_0102 in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 20 20

   * - Id
     - Releases
     - Fault
     - Shown by
     - Workaround
   * - D1
     - 1.0, 1.1
     - With ``PL_CREDIT_LIMIT`` at 0, a context that holds cells stays the drain's candidate, so the aborted completion of a context disabled in mid-read is never sent. When that context is enabled again, its first beat waits at the head of ingress and ``in_ready`` falls for every context. At a non-zero limit the completion waits for the next payload credit.
     - ``d1_abort`` on 1.1: completion of context 1 not sent after 1,001 cycles, ``in_ready`` low for 997
     - Disable a context in mid-read only while ``PL_CREDIT_LIMIT`` is not 0, and raise the limit again before you disable one.
   * - D2
     - 1.0, 1.1
     - A write that ``clk_core`` carried out just before a reset of ``clk_core`` alone is acknowledged from levels sampled before the reset cleared it, so the write is lost although ``reg_ack`` rose.
     - ``d2_replay`` on 1.1: the write lost at 26 of 62 reset positions
     - Hold ``rst_n`` low for at least 30 ns, as the interface specification asks, so that both domains reset together and no reset of ``clk_core`` alone occurs.
   * - D3
     - 1.0, 1.1
     - ``in_ready`` is high on the edge on which ``clk_core``'s logic enters reset (L+2), so a beat that transfers on that edge is taken and lost.
     - ``d3_ready`` on 1.1: a beat transferred on edge L+2
     - Count the beats offered on the edges of a reset as lost, which a reset of the DMA write engine with this block does anyway, or drop ``in_valid`` while ``rst_n`` is low.
   * - G2
     - 1.0, 1.1, 1.2
     - A requester that holds ``reg_req`` three or more ``clk_reg`` edges after it sees ``reg_ack`` can get a second ``reg_ack`` after ``reg_req`` fell, when a short reset of ``clk_core`` alone lands in that time.
     - unit test ``regs_held`` (``make eco12-unit-misses``), a listed miss on every release
     - Drop ``reg_req`` on the first ``clk_reg`` edge on which you see ``reg_ack``.
   * - G3
     - 1.2
     - A short reset of ``clk_core`` alone that begins and ends within the ``clk_reg`` cycle in which a slow requester drops ``reg_req`` after a write's ``reg_ack`` is seen too late, and the write is not replayed. Found by reasoning; no run shows it.
     - none
     - As for G2, or hold ``rst_n`` low for at least 30 ns.

Release 1.1
-----------

Release 1.1 of the read response engine (``rre``) is commit ad6a4e7.
It is the 1.0 layout with two additions made by a functional ECO on the routed 1.0 database: a read-only ``REVISION`` register at address 0x03, which reads 0x0000_0101, and 1,368 spare cells in 57 islands for a later metal-only fix.
No 1.0 cell moved or changed size.
The release run ``release-1.1`` rebuilt the 1.0 layout from a clean checkout with an empty build folder, applied the ECO, built the views, and ended with ``SIGNOFF PASS rre-1.1: 29 passed`` and all 18 steps passing (2 h 4 min 24 s at ``-j 6`` on 15 cores, of which sign-off 1 h 21 min 38 s).
Its record is ``runs/release-1.1.rst``.

Changes since 1.0
^^^^^^^^^^^^^^^^^

- ``REVISION`` (0x03): major 1 in bits [15:8], minor 1 in bits [7:0], from a revision cell of 16 kept buffers on tie cells, each with the opposite tie placed beside it (interface specification, Register map; integration notes, Revision).
  The ``regs`` run reads it against the specification, and ``make revision-mutants`` shows that run failing on five hand mutants of the register, since sign-off's mutant draw has none there.
- Spare cells: 57 islands of 24 cells (18 gates, 4 HB delay cells, a scan flop and two ties), 151.3 um2 or 1.31% of the standard-cell area, placed in free sites and kept out of the link-RAM channel (design plan, Spare cells; ``doc/spares.png``).
- The 57 spare flops are stitched into the 32 scan chains on their own clocks, which now hold 542 to 548 flops.
- The read-data cones of ``u_regs.core_rdata_q[15:0]`` were rebuilt from the 1.1 netlist (150 cells out, 178 in), and 123 buffers repaired hold and setup after the ECO route.
- Nothing changed at the ports, in the pin orders or in the outline.

Rebuilding
^^^^^^^^^^

Check out commit ad6a4e7 or later, leave ``build/`` empty (or link it to an empty folder), and run ``make signoff``.
It builds the 1.0 layout (final DEF MD5 df944dd4226f5274504b5c0e4e4b7912), applies ``eco/rre-1.1.patch`` to a copy of the sources, synthesises them, runs the ECO stages into ``build/eco/final/`` (final DEF MD5 8cd096c2c9cc1d5001e8c81df626b134 at 8 threads), writes the views into ``build/eco/views/``, signs off with ``signoff/rre_eco.toml`` and runs the project's checks on the 1.1 layout.
``make handoff`` with the ECO's folders (as ``make signoff`` calls it) collects the views below into ``build/eco/handoff/``.

Views
^^^^^

The sizes and SHA-256 sums are those of the release run's manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``rre.gds``
     - 147,011,764
     - ``9c9eb1d0a152264c7eed381ab83d5ccfae4ff324571de1ea9f4ca731d76080f3``
   * - ``rre.lef``
     - 199,055
     - ``1a56e73308cf4ee10ebf9f3e79f611662d7e9559b43a264d3a09fcbc3f05602b``
   * - ``rre_slow.lib``
     - 3,200,192
     - ``d142410f89779812e6202588d60ed964259607c6c6b6bea3ddd62e983428f4da``
   * - ``rre_fast.lib``
     - 3,266,972
     - ``273ea6bcb3031cb3b4067e8600e9c901454a252dee2f5ef231f42bf2cc7ba62e``
   * - ``rre.v``
     - 8,951,035
     - ``ec84ac1b6e4cbe7c762816625076c6e1c010dd099633960f9b6466dcbaf6a5b3``
   * - ``rre_slow.spef``
     - 94,237,176
     - ``e62b4699d8f37f072912aa16ca6bc2f4b8671760e0c7736463beedca496f80f9``
   * - ``rre_fast.spef``
     - 94,237,320
     - ``a8e984893ba9d0d888fbaa856b77613fe1cfb38d2385e5cb52d47007b3bd9677``
   * - ``rre.sdc``
     - 536,538
     - ``a1466b035a26fbe447842fae9039a3d49e47e2c0fb1d12f5b2a03125e428d5b5``
   * - ``rre_shift.sdc``
     - 536,112
     - ``652eeb3b89175a38690a1e24a2c8cbd5fb1ae8563949fb2ee3ce20e6108f1393``
   * - ``north_ingress.txt``
     - 7,245
     - ``b8fc6769beba6dac035f82cdb08b53e84c5a0504b5ab658469717d30158f321e``
   * - ``south_egress.txt``
     - 7,018
     - ``8602d01ddaed8b027a13a622ebcc009da27d0d160088cdce1b7fa9dc5c582a3d``

Targets
^^^^^^^

Every figure comes from the release run ``release-1.1`` unless the row names another.
The limits are the specification's, unchanged from 1.0, and the ECO's own goals stand in ``signoff/rre_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
     - 875 MHz, slack >= 0
     - +121.6 ps (1.0: +109.7 ps)
     - ``release-1.1`` slack
   * - hold at FF (and SS), 10 ps uncertainty
     - slack >= 0; the block keeps 6 ps for flat timing at the chip
     - +8.0 ps at FF in ``func`` and ``shift`` (+19.4 ps at SS)
     - ``release-1.1`` slack
   * - flow's parasitics against sign-off's, worst 100 hold endpoints at FF
     - within 1 ps
     - 0.000 ps in ``func`` and ``shift``
     - ``release-1.1`` correlation
   * - shift mode at 100 MHz
     - slack >= 0
     - setup +4.46 ns at SS, hold +8.0 ps at FF
     - ``release-1.1`` slack
   * - slew, capacitance
     - Liberty limits (0.32 ns at SS)
     - met, 13 of 13 items
     - ``release-1.1`` electrical
   * - port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns)
     - as the limits
     - slack passes; sdc 21 of 21, constrained 19 of 19
     - ``release-1.1`` slack, sdc, constrained
   * - read latency, grant to first egress beat
     - 4 cycles
     - 4
     - ``release-1.1`` bench (``latency``)
   * - end-to-end latency, idle context
     - <= 10 cycles
     - 7
     - ``release-1.1`` bench (``latency``)
   * - sustained workload, cells a cycle in / out
     - >= 0.94
     - 0.999 / 0.985
     - ``release-1.1`` bench (``workload``, D = 2, limits 10)
   * - outline
     - 4:1, die_area_um2 at most 67,185
     - 518.400 x 129.600 um (4.000:1), die 67,184.64 um2, unchanged
     - ``release-1.1`` goals (11 of 11), frozen ``outline``
   * - pins and pin order
     - unchanged from 1.0
     - 0 changes
     - ``release-1.1`` frozen ``pins``, ``pin_order``
   * - 1.0 cells moved, resized
     - 0 (the ECO's goals)
     - 0 and 0
     - ``release-1.1`` frozen, goals
   * - cells added, removed, nets rerouted
     - at most 3,128, 226 and 2,005 (the ECO's goals)
     - 1,701, 150 and 1,232
     - ``release-1.1`` frozen, goals
   * - spare cells
     - 1% to 2% of the standard-cell area
     - 1,368 cells in 57 islands, 151.3 um2, 1.31%
     - ``release-1.1`` floorplan check ``spares``
   * - revision register
     - reads 1.1 from a metal-programmable cell
     - 0x0000_0101; 16 bits from kept buffers on ties, not folded (48 of 48 items)
     - ``release-1.1`` bench (``regs``), revision check
   * - global-route overflow
     - 0
     - 0 after the ECO route and after the hold round
     - ECO stages ``e3_route`` and ``e4_hold`` of ``release-1.1``
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - met; router violations 0, DRC violations 0
     - ``release-1.1`` floorplan check, routing, drc
   * - static IR drop per rail
     - <= 2%
     - VDD 0.97%, VSS 1.01%; in the register-file cluster 0.84% and 0.87%
     - ``release-1.1`` ir, IR-drop map
   * - SLVT share of cells
     - <= 32%
     - 4.02% (2,579 of 64,145 logic cells)
     - ``release-1.1`` SLVT share
   * - scan chains, longest within 5% of shortest
     - 32 chains
     - 32 chains of 542 to 548 flops (1.1%), 6 lockup latches, 17,427 scan flops; flush passes
     - ``release-1.1`` floorplan check, scan flush
   * - port-register skew (design review R9)
     - 57.1 ps from the mean
     - sign-off: 16.8 ps at SS, 21.8 ps at TT, 23.8 ps at FF; own report: spread 29.6 ps at SS, 35.0 ps at FF
     - ``release-1.1`` clocks, clock report
   * - register clock-pin slew
     - 60 ps (sign-off's ASAP7 figure, at typical)
     - sign-off: 35.1 ps at TT; own report: clk_core 51.2 ps at SS, 31.4 ps at FF, clk_reg 42.7 ps at SS
     - ``release-1.1`` clocks, clock report
   * - withdrawn shape in the netlist
     - none
     - 0 of 918,724 instances (1.1 synthesised, stitched and final netlists)
     - ``release-1.1`` withdrawn-shape check
   * - instances
     - about 50,000
     - 50,377 synthesised cells (50,336 by sign-off's count); 64,145 cells, 9,060 taps and 24 macros after the ECO; utilisation 56.70%
     - ``release-1.1`` size, utilisation
   * - power at the workload (TT)
     - (reported)
     - 252.2 mW, of which memories 230.9 mW
     - ``release-1.1`` power

1.0 against 1.1
^^^^^^^^^^^^^^^

Both columns come from their release runs (``release-1.0``, ``release-1.1``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - cells (placed, taps and macros aside)
     - 62,578
     - 64,145
   * - spare cells, area
     - none
     - 1,368 in 57 islands, 151.3 um2 (1.31% of the standard-cell area)
   * - standard-cell area
     - 11,553.9 um2
     - 11,718.4 um2
   * - utilisation
     - 56.44%
     - 56.70%
   * - setup at SS, ``func`` / ``shift``
     - +109.7 ps / +4,461.0 ps
     - +121.6 ps / +4,462.8 ps
   * - hold at FF, ``func`` / ``shift``
     - +7.95 ps / +7.95 ps
     - +8.0 ps / +8.0 ps
   * - hold at SS, ``func`` / ``shift``
     - +23.6 ps / +23.6 ps
     - +19.4 ps / +19.4 ps
   * - power at the workload (TT)
     - 252.1 mW
     - 252.2 mW (clock tree 9.0, flops 7.0, logic 5.3, memories 230.9)
   * - static IR drop, VDD / VSS
     - 0.97% / 1.01%
     - 0.97% / 1.01%
   * - hold-repair cells
     - 3,479
     - 3,587
   * - SLVT share
     - 4.09%
     - 4.02%
   * - scan flops, chain lengths
     - 17,370, 542 to 545
     - 17,427, 542 to 548
   * - wire length, vias
     - 667,957 um, 700,493
     - 673,411 um, 708,726
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - \-
     - 1,701, 150, 0, 0
   * - nets rerouted (sign-off ``frozen``)
     - \-
     - 1,232
   * - wall time of the ECO (``make eco``: synthesis of the 1.1 sources and the five stages)
     - \-
     - 124 s
   * - wall time of ``make signoff`` / sign-off alone
     - 2 h 31 min 42 s / 1 h 55 min 45 s
     - 2 h 4 min 24 s / 1 h 21 min 38 s

Open items
^^^^^^^^^^

- The memories ship typical Liberty views only, so timing through them, their power and IR drop are estimates.
- Mutant 101 (the reset of ``u_drain.wb_valid_q``) still survives; no stimulus that the interface specification allows shows it.
- The flow's own ``shift`` sessions leave the flops behind test-enabled clock gates untimed (OpenSTA), and sign-off times ``shift`` in full.
- The ECO's logic stage finds the changed registers by simulation on 2,048 random patterns, which is no proof; sign-off's ``equiv`` and ``rtl`` checks prove the 1.1 netlist against the 1.1 synthesis and RTL.
- Flat timing with a chip was not run. The block leaves +8.0 ps of hold at FF for it.

Release 1.0
-----------

Release 1.0 of the read response engine (``rre``) is commit 3c44df8.
Its layout is ``flow-9``: the frozen RTL of commit 45200ce, 24 macros and 62,578 cells on a die of 518.400 x 129.600 um, closed at 875 MHz.
The release run ``release-1.0`` rebuilt it from a clean checkout of that commit with an empty build folder, ran ``make signoff`` end to end and ended with ``SIGNOFF PASS`` and all 16 steps passing (2 h 31 min 42 s at ``-j 6`` on 15 cores, peak 21.2 GiB in use).
Its record is ``runs/release-1.0.rst``.

Rebuilding
^^^^^^^^^^

Check out commit 3c44df8, leave ``build/`` empty (or link it to an empty folder), and run ``make signoff``.
On a later commit, ``make signoff-1.0`` runs the same 16 steps on the 1.0 layout, which make still rebuilds exactly.
Its run ``check-1.0`` on a clean checkout of f2081d2 (after 1.1) rebuilt the same final DEF and ended with ``SIGNOFF PASS rre: 29 passed`` and all 16 steps passing in 1 h 46 min 55 s; the record check, which ``release-1.0`` wrote rather than compared, passed against its rows.
The layout stages run on 8 threads, so the final DEF repeats exactly (MD5 df944dd4226f5274504b5c0e4e4b7912).
``make handoff`` then collects the views below into ``build/handoff/`` with their manifest.

Views
^^^^^

The sizes and SHA-256 sums are those of the release run's manifest.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``rre.gds``
     - 146,282,956
     - ``cae12ef7ea2898d7d371c59e717aa0055b821769e203b68b3f0514d9033b4b0b``
   * - ``rre.lef``
     - 199,055
     - ``1a56e73308cf4ee10ebf9f3e79f611662d7e9559b43a264d3a09fcbc3f05602b``
   * - ``rre_slow.lib``
     - 3,202,823
     - ``5d5c009bf0e9a184dec9ec7adddb1a1966481b61650d0dd94c206bcc38ab4d7d``
   * - ``rre_fast.lib``
     - 3,266,488
     - ``9a00afa59e30c54eef9abb829f2cab118857b50d99f0d5e741641ad5246aad39``
   * - ``rre.v``
     - 8,807,771
     - ``1e1d647c94653d1c8be0a4115ddc4cb93df27fa8b74f111e04b820bd8b13c149``
   * - ``rre_slow.spef``
     - 93,124,670
     - ``08ffaa4ac0f10e5f83e35c477333819986c1ec0a51e40b6fcd39b01450271218``
   * - ``rre_fast.spef``
     - 93,124,813
     - ``50ebd924af150bd12766c10a62d858e16c99b00b5c92c755da041b2e884dc74b``
   * - ``rre.sdc``
     - 539,134
     - ``3f6a4d3bbe1e1dbd25aee4fa73d035edf74be45d2dd1987833cf1b60d4ac77a8``
   * - ``rre_shift.sdc``
     - 538,708
     - ``5de7b409774a6d6d8c94436eec71939cf4b9d2564de63289ee631465a389ebee``
   * - ``north_ingress.txt``
     - 7,245
     - ``b8fc6769beba6dac035f82cdb08b53e84c5a0504b5ab658469717d30158f321e``
   * - ``south_egress.txt``
     - 7,018
     - ``8602d01ddaed8b027a13a622ebcc009da27d0d160088cdce1b7fa9dc5c582a3d``

The integration notes (``doc/integration.rst``) describe each view and how to place, connect, time, power and test the two instances.

Targets
^^^^^^^

Every figure comes from the release run unless the row names another.

.. list-table::
   :header-rows: 1

   * - Target (the requirements, Targets)
     - Limit
     - Measured
     - Run
   * - clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty
     - 875 MHz, slack >= 0
     - +109.7 ps
     - ``release-1.0`` slack
   * - hold at FF (and SS), 10 ps uncertainty
     - slack >= 0; the block keeps 6 ps for flat timing at the chip
     - +7.95 ps at FF in ``func`` and ``shift`` (+23.6 ps at SS)
     - ``release-1.0`` slack
   * - flow's parasitics against sign-off's, worst 100 hold endpoints at FF
     - within 1 ps
     - 0.000 ps in ``func`` and ``shift``
     - ``release-1.0`` correlation
   * - shift mode at 100 MHz
     - slack >= 0
     - setup +4.46 ns at SS, hold +7.95 ps at FF
     - ``release-1.0`` slack
   * - slew, capacitance
     - Liberty limits (0.32 ns at SS)
     - met, 13 of 13 items
     - ``release-1.0`` electrical
   * - port budgets (in 400 ps, in_ready 515 ps, eg 460 ps, credits 515 ps, reg 4.5 ns)
     - as the limits
     - slack passes; sdc 21 of 21, constrained 19 of 19
     - ``release-1.0`` slack, sdc, constrained
   * - read latency, grant to first egress beat
     - 4 cycles
     - 4
     - ``release-1.0`` bench (``latency``)
   * - end-to-end latency, idle context
     - <= 10 cycles
     - 7
     - ``release-1.0`` bench (``latency``)
   * - sustained workload, cells a cycle in / out
     - >= 0.94
     - 0.999 / 0.985
     - ``release-1.0`` bench (``workload``, D = 2, limits 10)
   * - outline
     - 4:1, die_area_um2 at most 67,185
     - 518.400 x 129.600 um (4.000:1), die 67,184.64 um2
     - ``release-1.0`` goals (6 of 6), floorplan check
   * - starting utilisation
     - 52%
     - 51.97% (final 56.44%)
     - ``release-1.0`` floorplan check, utilisation
   * - hold-repair cells
     - fewer than ``flow-4``'s 6,528
     - 3,479 (ingress 1,155, scan hops 1,971, macro inputs 173, credit and register ports 15, crossings 4, other 161)
     - ``release-1.0`` hold breakdown
   * - global-route overflow
     - 0
     - 0
     - route stage of ``flow-9``, rebuilt in ``release-1.0``
   * - signal layers
     - M1 to M7, M8 and M9 power only
     - met; router violations 0, DRC violations 0
     - ``release-1.0`` floorplan check, routing, drc
   * - static IR drop per rail
     - <= 2%
     - VDD 0.97%, VSS 1.01%; in the register-file cluster 0.84% and 0.87%
     - ``release-1.0`` ir, IR-drop map
   * - SLVT share of cells
     - <= 32%
     - 4.09% (2,560 of 62,578 logic cells)
     - ``release-1.0`` SLVT share
   * - scan chains, longest within 5% of shortest
     - 32 chains
     - 32 chains of 542 to 545 flops (0.6%), 6 lockup latches; flush passes
     - ``release-1.0`` floorplan check, scan flush
   * - port-register skew (design review R9)
     - 57.1 ps from the mean
     - sign-off: 15.9 ps at SS, 21.0 ps at TT, 23.1 ps at FF; own report: spread 30.1 ps at SS, 34.3 ps at FF
     - ``release-1.0`` clocks, clock report
   * - clock insertion, clk_core
     - (own figure)
     - mean 419.3 ps at SS, 254.9 ps at FF; skew 140.3 ps over all 17,312 pins at SS
     - ``release-1.0`` clock report
   * - register clock-pin slew
     - 60 ps (sign-off's ASAP7 figure, at typical)
     - sign-off: 31.2 ps at TT; own report: clk_core 51.2 ps at SS, 29.7 ps at FF, clk_reg 42.7 ps at SS
     - ``release-1.0`` clocks, clock report
   * - withdrawn shape in the netlist
     - none
     - 0 of 922,939 instances (synthesised, stitched and final netlists)
     - ``release-1.0`` withdrawn-shape check
   * - instances
     - about 50,000
     - 50,561 synthesised cells at N_CTX 74 (50,537 by sign-off's count); 62,578 cells, 9,060 taps and 24 macros after layout
     - ``release-1.0`` size, utilisation
   * - power at the workload (TT)
     - (reported)
     - 252.1 mW, of which memories 230.9 mW
     - ``release-1.0`` power

Open items
^^^^^^^^^^

- The memories ship typical Liberty views only. Timing through them carries a 10% derate at both corners, and their power and IR drop rest on the requirements' figures, so these are estimates.
- One mutant survives the testbench: the reset of ``u_drain.wb_valid_q`` (mutant 101). No stimulus that the interface specification allows shows it (``runs/mutants-b2.rst``).
- The flow's own timing sessions in ``shift`` leave the 14,988 flops behind test-enabled clock gates untimed, because OpenSTA passes no rising edge through such a gate (``make shift-clocks``). Their scan inputs are timed in ``func`` by the flow, and sign-off times ``shift`` in full.
- Flat timing with a chip was not run. The block leaves +7.95 ps of hold at FF for it, against the 4 to 6 ps that flat timing can take.
