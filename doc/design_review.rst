Design review
=============

The plan was reviewed before design work by reading it against the requirements.
Each accepted finding below has a failing case, a fix that is now in the plan, and a bench run or flow run that shows the fix holds.
Runs are the bench's ``+test=`` names (``design.json``) or the flow's stages.
A second set of cases (C1 to C6) came from a later reading of the plan and is handled the same way.

Accepted findings
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A context's only cell is drained and reused by another context; a later push to the first context writes the link entry of its stale tail, which now belongs to the other chain.
     - high
     - With R = count - pop on the push edge, R = 0 makes the pushed cell the head and writes no link entry.
     - ``chain`` (cell reuse across contexts, owner check in the model)
   * - R2
     - A push lands on the edge of the walk's last L of a one-cell chain; the chain ends up with two heads.
     - high
     - "Cells remain" is decided as R = count - pop before the push; R = 0 takes the head from the push only.
     - ``chain`` (push swept across the last L)
   * - R3
     - The read select is loaded at A, one edge early, so a walk that changes bank sends the wrong payload.
     - high
     - The per-slice read select loads at C from the A copy.
     - ``chain`` (chains alternating banks), ``workload``
   * - R4
     - A completion takes its PSN from the ingress side, already advanced by the next read.
     - high
     - Link entries carry 13 PSN bits and an error bit; the drain side keeps the read PSN and byte total.
     - ``chain``, ``psn`` (back-to-back reads, errored read)
   * - R5
     - A walk over many one-cell reads overflows the completion queue while completion credit is withheld.
     - high
     - The walk checks room for the cells in flight every cycle and ends when there is none.
     - ``credit`` (one-cell reads, completion credit withheld)
   * - R6
     - A context disabled in mid-read never sends a completion and keeps a stale byte total.
     - high
     - Disable sets an abort flag; the drain queues an aborted completion when the chain empties.
     - ``abort``
   * - R7
     - Lowering a credit limit below the outstanding count wraps the difference.
     - medium
     - Count outstanding credits (never below 0, stray returns counted); send while outstanding < limit.
     - ``credit`` (limits lowered and raised in traffic, stray returns, limit 0)
   * - R8
     - A cell pushed into the word that the free-list prefetch has read is lost or given twice.
     - high
     - Pushes collect in a tail word in flops; only full words are written; the free count counts reachable cells.
     - ``store`` (store full, fill and drain; 1,024 free at the end); free-list unit test
   * - R9
     - Port registers on a gated trunk spread beyond sign-off's window of 57 ps (5% of 1.1428 ns).
     - medium
     - Port registers are ungated; skew is measured after the clock tree.
     - clock tree stage, ``scripts/clock_report.tcl``, sign-off ``clocks``
   * - R10
     - With 7 credits the payload rate is 0.86 cells a cycle, under 0.94.
     - high
     - The specification states the full-rate minimum (8 + D credits); the workload runs at exactly that figure.
     - ``workload``: 0.985 cells a cycle out at the minimum, 0.895 one credit below
   * - R11
     - One strap pair per register file drops about 1.9% at 0.63 V over the register-file cluster.
     - medium
     - Two VDD and two VSS M5 straps over each register file, M6 and M7 straps over the cluster; M8 and M9 straps every 10.8 um.
     - power grid stage, floorplan check ``register_file_straps``, sign-off ``ir``, drop map ``make ir-map`` (``doc/ir_map.png``; ``signoff-7``: cluster VDD 0.83%, VSS 0.75%)

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Two cells share a link word; a walk reads one entry while a push writes the other on the same edge, so the read data is corrupt.
     - high
     - A link write that meets a read of its word waits in a two-entry buffer per bank and is forwarded to later reads; ingress stalls when the buffer is full. The macro model returns unknowns and stops the run on a same-word collision.
     - ``chain``, ``workload``, ``random`` (macro model check)
   * - C2
     - The PSN check had no advance rule; a packet of 16 beats shares one PSN.
     - high
     - ``in_psn`` is the packet's PSN. Within a read the last accepted PSN or the next is accepted; after a last beat the next is required.
     - ``psn``
   * - C3
     - Re-enabling a context while its aborted completion is pending drops the start of the next read.
     - high
     - The first beat after an enable waits until the context is empty, not busy and its aborted completion has left the egress port.
     - ``abort``
   * - C4
     - A beat that passed the enable check waits for a cell while the context is disabled; it is then pushed and never aborted.
     - high
     - The enable check is repeated on the push edge; the abort flag is set from the partial-read state after that edge's push.
     - ``abort``
   * - C5
     - A context re-enabled with cells queued takes a new PSN sequence; the drain reads the wrap of 13 low bits wrongly.
     - high
     - The first beat after an enable waits until the context is empty and not busy, then loads all 24 bits of the drain-side read PSN.
     - ``abort``
   * - C6
     - A register access interrupted by reset hangs the handshake or is carried out unexpectedly.
     - medium
     - ``reg_req`` still high after reset is a new access, carried out and acknowledged normally.
     - ``regs``, ``reset``

Cases from model checking
-------------------------

The message model (``doc/model.rst``) found three faults in the ingress rules as first written.
Each is fixed in the rules and the RTL, and each has a directed case in the ``abort`` run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Enable then a second disable with no beat in between sends a second aborted completion for a read already closed.
     - high
     - Enabling a context clears its read-in-progress and error flags.
     - ``abort``; message model variant 6
   * - F2
     - A PSN drop inside an aborted read marks the first read after the re-enable as errored.
     - medium
     - The same fix as F1.
     - ``abort``; message model variant 7
   * - F3
     - A beat held in the ingress registers across a disable and an enable becomes the first beat of the new sequence, with its stale PSN.
     - high
     - The enabling edge drops the context's beats still held in the ingress registers, counted in ``DROP_CTX``.
     - ``abort``; message model variant 8

Findings from layout closure
----------------------------

These came from the layout runs after ``flow-4`` and are recorded in ``runs/flow-8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The ECO round repaired hold on the router's own extraction, which read the worst scan hop at FF 4.2 ps better than sign-off's parasitics (+5.1 against +0.9 ps), so the block kept less hold than a chip needs for flat timing.
     - high
     - The ECO round times on OpenROAD's extraction of the routed checkpoint with the kit's rules and cut resistances, the extractor that sign-off runs, and keeps 8 ps of hold at FF.
     - ``make correlation`` (flow against sign-off within 1 ps on the worst 100 hold endpoints at FF in each mode); sign-off ``slack``, +8.0 ps (``signoff-12``)
   * - L2
     - Ingress ports missed hold at FF by up to 74 ps before repair, and most of ``flow-4``'s 6,528 hold-repair buffers sat on their paths. The zero minimum input delay counts from the mean arrival, and the derates of both clock paths, the capture register's later clock and the uncertainty all fall on the one port cell.
     - medium
     - Each input port buffer that misses is sized from HB1xp67 to HB4xp67 before hold repair runs, and hold repair may use the HB cells.
     - ``make hold-breakdown`` (ingress class), repair stage report ``repair_port_buffers.txt``
   * - L3
     - Scan chains stitched by location before the tree left 2,353 hops under 5 ps of hold at FF, because a hop often captured later than it launched.
     - medium
     - The stage ``8_scan_order`` orders each chain again on the tree's arrivals, keeping lengths within 5%, lockup latches and synchroniser pairs.
     - ``make scan-order-cases``, floorplan check ``scan``, ``scan-flush``; 589 hops under 5 ps on ``flow-7``
   * - L4
     - Global routing overflowed in the link-RAM channel on M3 (17 tracks at 12.96 um), where the four link RAMs' read data meet the chain-loop logic packed between them.
     - medium
     - The channel is 17.28 um wide, and global placement caps the cells in it at 30% of its area. One track stayed over, on M6 over the east upper link RAM (see L5).
     - route stage, ``make congestion-map`` (``doc/congestion_map.png``)
   * - L5
     - The last overflow track lay on M6 over a link RAM, the only free horizontal layer over a macro, where the router held 3 of 9 tracks back for the layer adjustment of 0.25 and 7 wires crossed.
     - low
     - M6 and M7 hold no pin, so the router keeps back 0.15 there and 0.25 on M2 to M5. ``flow-9`` routes with no overflow and no detailed-route violation.
     - route stage of ``flow-9``, ``make congestion-map``
   * - L6
     - The abstract writer pins the supply straps on the top layer only and blocks M8 whole, so a chip grid could not join the block's M8 straps.
     - medium
     - The views stage adds each net's M8 straps to its pin and cuts the M8 and M9 obstructions 1.0 um back from the straps.
     - views check ``lef_supply_pins`` and its two cases
   * - L7
     - In ``shift`` the clock gates' test enables are held at 1, and OpenSTA passes no rising edge through such a gate, so the flow's own shift-mode sessions leave the 14,988 gated flops untimed.
     - low
     - None in the layout. Their scan inputs are timed in ``func`` by the flow, and sign-off times ``shift`` in full. The integration notes warn a chip that times ``shift`` in OpenSTA.
     - ``make shift-clocks``; sign-off ``slack`` in ``shift``

Not accepted
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Reason
   * - One reset per clock domain
     - The requirements name no per-domain reset. One ``rst_n`` with a synchroniser per domain stays, and the interface specification states what the reset does to each domain.
   * - A 1% share of the IR-drop budget
     - The requirements give this block 2% per rail, and the limit stays there. The block's power density is given in the integration notes.

Findings of release 1.1
-----------------------

Release 1.1 adds a revision register and spare cells to the signed-off 1.0 layout by a functional ECO.
The first row is the hand-off finding that called for it.
Rows E1 to E5 are the faults found in the ECO plan before it was built, and rows E6 to E10 came up while it was built.
The run record is ``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A functional fix found after the masks are made needs a new base-layer set for both NIC instances, because 1.0 holds no spare cells, and software cannot tell one revision of the block from another.
     - high
     - 1,368 spare cells in 57 islands and a ``REVISION`` register from a metal-programmable revision cell, added by ECO on the 1.0 layout without moving a 1.0 cell.
     - ``regs`` run and unit test (``REVISION``), ``make revision-mutants`` (five hand mutants, since sign-off's draw has none there), ``make revision-check``, floorplan check ``spares``, sign-off ``frozen`` (``release-1.1``)
   * - E1
     - A spare flop outside the scan chains, on a gated clock or with its scan enable tied fails the scan check's every-flop-in-a-chain item, and one stitched across the two clocks without a lockup latch corrupts shift.
     - high
     - Each spare flop takes its clock from the nearest ungated leaf of its own tree and SE from the ``scan_en`` tree, and is stitched between two flops of its own clock; the chain report is written again.
     - floorplan check ``scan`` and ``spares`` with the cases ``check_floorplan_spare_flop_gated_clock`` and ``check_floorplan_spare_input_open``; ``scan-flush`` on the ECO's chain report
   * - E2
     - Synthesis folds a constant from a kept tie cell into the register read mux, so no gate input is left for a metal change to move.
     - high
     - The revision cell is a black box in synthesis, and its kit-cell netlist (tie, kept buffer and spare tie a bit) is added after it.
     - ``make revision-check`` on the synthesised and final netlists, with five failing cases; ``make eco-eqcheck-case``
   * - E3
     - The added clock loads and the rerouted clock leaves, scan hops and neighbours take paths that the ECO did not touch below the hold floor, where 1.0 kept only 1.95 ps above it.
     - high
     - After the route the whole layout is timed at FF and SS in both modes, and every endpoint under 8 ps at FF is repaired.
     - ECO stage ``e4_hold`` (0 endpoints under 8 ps after one round); sign-off ``slack`` (``release-1.1``)
   * - E4
     - The interface specification is edited in place, so a rebuild of 1.0 from the same checkout reads a register map that lists a register 1.0 lacks.
     - low
     - The ``REVISION`` row is marked new in 1.1, and the specification states that 1.0 reads 0 at address 0x03.
     - 1.0 ``regs`` run and unit test (0x03 reads 0); 1.1 ``regs`` run and unit test (0x0000_0101)
   * - E5
     - A spare that shares a tie net with another gate, lies in the congested link-RAM channel or under a macro halo, or has a flop without a clock cannot be used by a metal-only change.
     - medium
     - Each island has its own ties, keeps out of the channel, the halos and the register files' pin edges, and its flop is clocked and stitched; the integration notes give the procedure.
     - floorplan check ``spares``; ``make congestion-map`` on the spares stage (no overflow, same worst edge)
   * - E6
     - A structural comparison of the 1.0 and 1.1 netlists' register cones flagged 13,429 of 42,550 endpoints, because a second synthesis builds unchanged logic from other gates.
     - medium
     - The logic stage compares the cones by function, on 2,048 random patterns with each cell's Liberty function, and finds the 16 ``core_rdata_q`` bits; sign-off's equivalence check proves the result.
     - logic stage on the 1.0 netlist against itself (0 endpoints); sign-off ``equiv`` and ``rtl`` (``release-1.1``)
   * - E7
     - The spares stage named each tie net as its tie cell, and sign-off's netlist reader refused the final netlist (a net and a cell of one name).
     - medium
     - The tie nets are ``spare_NN_one`` and ``spare_NN_zero``.
     - sign-off ``structure`` and ``frozen`` (``release-1.1``)
   * - E8
     - An incremental global route of the touched nets left 7 gcell edges over the adjusted capacity, and three reroutes changed nothing.
     - medium
     - The route stage runs a plain global route, which routes only the nets without wires (the touched ones) and leaves none over capacity.
     - ECO stage ``e3_route`` (overflow 0, 818 nets, no detailed-route violation)
   * - E9
     - The new read-mux cones load ``u_regs.enable_q``, so 1.0's worst setup path (``enable_q[42]`` to a free-list counter) fell from +109.7 to +99.5 ps on the flow's extraction.
     - low
     - The hold stage sizes and buffers only the copied cells, with every 1.0 cell held, until setup at SS is back above 105 ps.
     - ECO stage ``e4_hold`` (+119.2 ps); sign-off ``slack`` (``release-1.1``)
   * - E10
     - The hold breakdown counted the spare delay cells, whose outputs are open, as hold-repair cells and failed, since they reach no endpoint.
     - low
     - Spare delay cells are left out while their outputs are open; a wired spare is classed like any repair cell.
     - ``make hold-breakdown`` on the 1.1 layout; case ``hold_breakdown_eco_spare_wired``

Findings of release 1.2
-----------------------

Release 1.2 fixes three faults of 1.1 by a metal-only ECO on the 1.1 layout.
Rows D1 to D3 are the faults found by reading the 1.1 RTL against the interface specification, and each was first shown by a directed bench case on the 1.1 sources (``runs/errata-1.2.rst``).
Rows M1 to M5 are the faults found in the plan of the fixes before they were built.
Rows G1 to G6 came up while they were built and verified.
The run record is ``runs/release-1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``PL_CREDIT_LIMIT`` 0, a context that holds cells stays the drain's candidate, so a context disabled in mid-read that owes only its aborted completion is never picked; when it is enabled again its first beat blocks ingress for every context.
     - high
     - While ``PL_CREDIT_LIMIT`` is 0, a candidate that holds cells is passed over and the round-robin pointer moves past it.
     - ``d1_abort`` (fails on 1.1, passes on 1.2; ``credit`` run), unit test ``drain``, mutants ``fix12_mutant_pass_removed`` and ``fix12_mutant_pointer_held``
   * - D2
     - A write carried out in ``clk_core`` is acknowledged from levels sampled before a reset of ``clk_core`` alone cleared it; ``reg_ack`` falls with ``reg_req`` high, the requester drops ``reg_req`` and the write is lost.
     - high
     - A ``clk_reg`` replay flag on a spare flop, set on the first edge that sees ``clk_core`` down while a write is acknowledged; the held write is carried out once more when ``clk_core`` is up, without a second acknowledge.
     - ``d2_replay`` (fails on 1.1, passes on 1.2; ``regs`` run), unit tests ``regs`` and ``regs_sweep``, mutants ``fix12_mutant_replay_never_set`` and ``fix12_mutant_second_ack``
   * - D3
     - ``ready_q`` is loaded on the edge after the synchronised ``clk_core`` reset rises, so a beat that transfers on edge L+2 is taken and cleared while the logic behind ``in_ready`` is in reset.
     - low
     - A third ``clk_core`` reset stage on a spare flop drives the whole ``clk_core`` reset tree, and ``ready_q`` is held in reset by both stages.
     - ``d3_ready`` (fails on 1.1, passes on 1.2; ``reset`` run), mutants ``fix12_mutant_ready_late_only`` and ``fix12_mutant_late_stage_removed``
   * - M1
     - The 1.1 logic stage cannot make these fixes: D2 and D3 add registers, D1 changes the pick select of 81 registers with cell types that the spares lack, and D3 changes the reset of every ``clk_core`` register.
     - high
     - Each fix is a short list of named edits on the 1.1 netlist, on named nets and the nearest free spare of each type; the edited netlist is proved equal to the synthesised 1.2 sources before the route.
     - ECO stage ``m1_edit``; ``make eco12-equiv`` (sign-off ``equiv`` on the edit checkpoint, 6 of 6 items); sign-off ``equiv`` and ``rtl`` (``release-1.2``)
   * - M2
     - Passing over a credit-less candidate at any limit lets two contexts swap every cycle and starves one of them for every second limit.
     - high
     - Pass over only while ``PL_CREDIT_LIMIT`` is 0.
     - ``d1_limits`` (limits 1 to 8), unit test ``drain``, mutant ``fix12_mutant_pass_any_limit``
   * - M3
     - While the flag waits for ``clk_core``, a second write reloads the request fields, and the replay writes it instead of the lost one.
     - high
     - ``start`` is held off while the flag is set.
     - ``d2_replay`` (second write queued), unit test ``regs``, mutant ``fix12_mutant_start_not_held``
   * - M4
     - A flag that remembers any last write replays one whose handshake ended before the reset.
     - medium
     - The flag is set only while the write is still acknowledged (see G1 for the edge before).
     - ``d2_ended``, unit test ``regs``, mutant ``fix12_mutant_replay_without_ack``
   * - M5
     - Resetting only the ingress one edge later lets the register map clear one edge before it on a one-edge reset, so contexts in a read raise aborts and drop counts after the reset.
     - medium
     - The added stage drives the whole ``clk_core`` reset; only ``ready_q`` also takes the earlier stage.
     - ``d3_short`` (``reset`` run)
   * - G1
     - The first 1.2 RTL set the flag only while ``reg_ack`` was high; a write acknowledged on the ``clk_reg`` edge before the clear lost ``reg_ack`` before ``clk_reg`` saw ``clk_core`` down, and was lost at 8 of 61 positions of ``d2_replay``.
     - high
     - A second ``clk_reg`` spare flop holds ``ack_q`` for one more edge, and the flag is also set from it.
     - ``d2_replay``, unit test ``regs_sweep`` (0 writes lost), mutant ``fix12_mutant_replay_ack_now_only``
   * - G2
     - A requester that holds ``reg_req`` three or more ``clk_reg`` edges after ``reg_ack`` can get a second ``reg_ack`` after ``reg_req`` fell, when a short reset of ``clk_core`` alone lands in that time: the held request is taken as a new access and acknowledged late. The same holds in 1.0 and 1.1.
     - medium
     - None in 1.2, since a fix changes the acknowledge again and no spare ``clk_reg`` flop is left. The requester drops ``reg_req`` on the first ``clk_reg`` edge on which it sees ``reg_ack``, as the reference requester does (erratum in the release notes).
     - unit test ``regs_held``, a listed miss (``make eco12-unit-misses``)
   * - G3
     - With the replay taken from ``ack_q`` and one delayed copy, a reset of ``clk_core`` alone that begins and ends within the ``clk_reg`` cycle in which a slow requester drops ``reg_req`` is seen too late, so the write is not replayed. No run covers it: the bench's requester drops ``reg_req`` within a nanosecond of the edge.
     - low
     - None in 1.2 (it needs a second delayed copy, and no spare ``clk_reg`` flop is left). The same workaround as G2 closes it.
     - reasoning only, listed as open
   * - G4
     - Equivalence of the edited layout netlist with the 1.2 RTL by the flow's own equivalence tool found no relation between the registers (inconclusive), where the 1.1 check had compared the synthesised netlist.
     - low
     - The edit checkpoint is proved by sign-off's ``equiv`` check on its DEF before the route.
     - ``make eco12-equiv``
   * - G5
     - The floorplan check's ``spares`` item fails on every spare that the ECO put to use (82 faults: not dont_touch, inputs off their ties, outputs loaded).
     - low
     - The check reads the ECO's list of used spares, holds them to their island and clock only, and fails on a listed name that is no spare.
     - ``make check-final`` on the 1.2 layout with and without the list
   * - G6
     - Moving each revision bit's buffer onto its own unused tie left the freed tie with every pin open, and sign-off's ``[frozen]`` comparison counts such a cell as absent: 2 cells added and 2 removed against the goal of 0, with the base layers unchanged. A net of its own on each freed tie still left the newly used ties counted as added.
     - medium
     - Bits 0 and 1, which change in opposite directions and lie a row apart, exchange their ties, so every tie keeps one load.
     - sign-off ``frozen`` and ``goals`` on the 1.2 layout; ``make revision12-check``

Findings of release 1.3
-----------------------

Release 1.3 fixes three faults of 1.2 in the RTL and is laid out by a new run of the flow.
Rows T1 to T3 are the faults of 1.2, each first shown by a directed bench case that fails on the 1.2 sources and passes on the 1.3 sources (``make r13-errata``).
Rows U1 to U5 came up while the fixes and the layout were built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The drain picks after ``pointer_q``, which takes the candidate only on the grant edge, so the pick made on that edge starts after the context granted before. A candidate that is not the one after the pointer leaves the order permuted: with contexts 57, 60, 63 and 66 waiting, 66 is walked twice while 60 waits.
     - medium
     - Two picks, one after ``pointer_q`` and one after ``cand_q``; on a grant or pass edge the pick after ``cand_q`` is taken. The late grant term selects between finished picks and never reaches the comparators.
     - ``d4_order`` (``credit`` run), unit test ``drain`` (strict round robin), mutant ``fix13_mutant_pick_after_pointer``
   * - T2
     - A write acknowledged just before a short reset of ``clk_core`` alone: ``clk_reg`` first sees ``clk_core`` down up to three edges after ``rst_n`` falls, after ``ack_q`` and ``ack_last_q`` have cleared, so the replay flag is not set and the write is lost.
     - high
     - A second delayed copy of the acknowledge (``ack_earlier_q``, a new ``clk_reg`` flop) also sets the flag.
     - ``d5_kept`` (``regs`` run, 48 placements), unit test ``regs_sweep``, mutant ``fix13_mutant_second_copy_removed``
   * - T3
     - ``ack_q`` and the read data clear on every edge that sees ``clk_core`` down, so an acknowledged access held by the requester loses ``reg_ack`` with ``reg_req`` high and is taken as a new access once ``clk_core`` is up, with a second ``reg_ack`` after ``reg_req`` fell (1.2's G2).
     - high
     - ``ack_q`` and the read data clear only on the ``clk_reg`` reset or when ``reg_req`` falls, and load on ``finish`` only while the replay flag is clear.
     - ``d6_held`` (``regs`` run), unit test ``regs_held``, mutants ``fix13_mutant_ack_cleared_core_down``, ``fix13_mutant_rdata_cleared_core_down`` and ``fix13_mutant_second_ack``
   * - U1
     - With T2's fix, the flag can be set one edge later than before, on the edge on which a requester that starts its next access at once loads that access's fields, so the rerun carries out the next access instead of the write, which is lost (39 of 48 placements on the first 1.3 sources, 38 on 1.2).
     - high
     - ``start`` also waits while ``req_we_q`` and either delayed acknowledge are set, so after a write the next access starts no earlier than the third ``clk_reg`` edge after ``reg_ack`` falls. Reads are not delayed.
     - ``d5_quick`` (``regs`` run, a requester that raises ``reg_req`` at once), unit test ``regs_quick``, mutant ``fix13_mutant_start_after_write``
   * - U2
     - Control mutant 110 of sign-off's draw (a select bit of a completion-queue total entry) survived the 1.2 and first 1.3 benches.
     - low
     - The ``credit`` run takes the grade's case of a 16,385-cell read whose byte total passes 2^20, queued behind a one-cell read in completion-queue entry 12.
     - ``r13-function``: control 20 of 20
   * - U3
     - With the spare islands fixed before placement (1.1 placed them into free space after routing), the 1.0 placement settings overflowed global routing by 2 to 7 tracks on 2 to 7 gcell edges, worst at the north-west corner of slice 2 beside island 40.
     - medium
     - The placer's routability target is 0.9 for the 1.3 run (``PLACE_ROUTE_TARGET``; 1.0 keeps the tool's default).
     - stage ``9_route``: no overflow, 0 router violations
   * - U4
     - The 1.0 ECO round left a free-list macro's write-data pin at +7.845 ps of hold at FF, which the repair reads about 2 ps better than sign-off's timer on the same parasitics.
     - low
     - Stage ``10_hold`` times hold at FF in each mode with sign-off's timer and puts one delay cell before each pin under 8 ps (2 cells).
     - ``release-1.3-rerun``: hold +8.018 ps at FF in ``func`` and ``shift``
   * - U5
     - The revision cells named ``u_regs.u_revision/bitN...`` by synthesis left their nets without parasitics in sign-off, and the correlation check failed.
     - low
     - The spare stage renames them to ``u_regs.u_revision.bitN...``, as 1.2 has them.
     - correlation 0.000 ps, revision check

G3 of release 1.2 is narrowed by T2's fix to a requester that drops ``reg_req`` outside the port's 4.5 ns input budget, or a ``clk_reg`` synchroniser that resolves late within the 0.9 ns that the budget leaves, by reasoning. No run covers it.

Findings of the 1.0 GHz grade
-----------------------------

The grade runs the 1.2 function at ``clk_core`` 1.0 GHz in the same slot and pins.
Rows S1 to S5 are the faults found in the plan of the grade before work began.
Rows R1 to R6 came up while its tree, bench, proofs and trial placement were built.
The run records are "Bench of the 1.0 GHz grade" and "Trial placement of the 1.0 GHz grade" under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 1.2 bench hangs at 1.0 GHz: ``clk_reg`` at exactly ten ``clk_core`` periods rises 0.87 ns after a ``clk_core`` edge every time, so the search for a ``clk_reg`` edge 0.35 ns clear of ``clk_core`` never ends. ``regs`` seed 8 and ``reset`` seed 9 stopped at the 2 ms watchdog (run ``rre1g-base``, bench 14 of 16).
     - high
     - The grade's bench starts ``clk_reg`` at a per-seed phase and runs it 40 to 100 ppm off 10 ns, so the phase moves at any ratio; every search and wait is bounded and fails with a message.
     - Sign-off bench 16 of 16 at 1.0 ns (``rre1g-bench-3``, ``rre1g-function5``); ``make rre1g-bench-sweep`` 48 of 48 at 0.9, 1.0, 1.1428 and 1.25 ns (``rre1g-sweep-1``); ``make rre1g-bench-bound-case``, 2 of 2 runs with no drift stop on their bound
   * - S2
     - Moving the main line to the grade breaks the rebuild of 1.0, 1.1 and 1.2, and a shared SDC or design JSON at 1.0 GHz would time the 875 MHz layouts at 1.0 GHz.
     - high
     - The grade is a tree of its own (``rre1g/``) with its own design JSON, SDC and sign-off configuration; the 1.0 tree, the patches and the ECO scripts are unchanged.
     - ``s2-rebuild``, ``s2-rebuild-2`` and ``s2-rebuild-3`` (``make eco12-final``; final DEF MD5s of 1.0, 1.1 and 1.2 equal to the releases); ``make rre1g-rtl-check`` and its failing case; CI's 1.0 steps
   * - S3
     - ``scan_in`` into the ``clk_reg`` reset synchroniser fails in ``func`` at 1.0 GHz: the input budget counts from the registers' clock arrival and the crossing is bounded to one ``clk_core`` period without the capture latency (estimate -18 ps).
     - medium
     - In the closure plan: the ``func`` budget of ``scan_in``, which nothing drives in ``func``, counts from the port's clock edge; no chain starts on a synchroniser if that is not enough. Not applied in part 1.
     - Trial ``rre1g-trial-2``: the path into ``u_reset_reg.u_sync.meta_q`` (chain 15) passes at +41.76 ps, since the flop lies beside its pin's buffer; the same class fails on other chains (R5)
   * - S4
     - Equivalence cannot prove a change that moves registers, such as computing the pick's select a cycle early.
     - medium
     - The closure plan prefers changes that keep every register and its next state, proved by ``equiv`` and ``rtl`` against the synthesised 1.2 sources; a register-moving change goes under ``[[retimed]]``, said to be unproved, and only where nothing else closes.
     - The trial's pick group (-16.14 ps, 13 of 18 cells LVT or RVT) and link-gate group (restructure with the same registers) need no register moved; ``[[retimed]]`` starts empty. The proofs come with the changes in part 2
   * - S5
     - If sign-off read a locked pending row ``*`` as a project key, a first layout that misses setup could list nothing and end in FAIL, not OPEN.
     - medium
     - The grade's locked limits as delivered hold no pending row, so the case does not arise in them; the grade's configuration lists none.
     - Sign-off ``lock`` 2 of 2 on the grade (``rre1g-function5``). A layout run that misses a target was not made in part 1
   * - R1
     - The first bench waited for the register port's handshake phase in a ``join_none`` process, and every run crashed under Verilator with a null pointer (run ``rre1g-bench-1``).
     - medium
     - The wait is a bounded loop in the calling process.
     - Sign-off bench at 1.0 ns (``rre1g-bench-3``, ``rre1g-function5``)
   * - R2
     - With a slow phase drift, a reset of ``clk_reg`` alone landed after a held request had ended: at ``+reg_start_ns=0.2`` and 1.0 ns the search took 1,556 edges and ``regs`` failed (``read held through a reset of clk_reg alone: 1 acknowledges, data 12``).
     - medium
     - The two handshakes of ``regs`` that such a reset must meet start only once a clear ``clk_reg`` edge lies within the next 3 and then one in every 10 up to 40 edges ahead (``wait_reg_clear``, bounded).
     - ``regs`` and ``reset`` at four periods with offsets of -100 to +100 ppm and four starts (128 runs, recorded in the bench record); the sweep
   * - R3
     - ``d1_limits`` counted payload beats only after both limit writes had ended, and counted the beats sent during the writes as one run: at 0.9 ns ``credit`` failed with the 1.2 bench as well (``context 21 sent 68 payload beats in a row``).
     - low
     - The case follows the beats while the limits are written; a drain that passes over a candidate at every limit still fails it (65 beats at limit 2).
     - ``make rre1g-bench-sweep`` at 0.9 ns; ``make rre1g-errata`` 6 of 6 (``rre1g-errata-1``)
   * - R4
     - Mutants 6 (reset value of ``u_link.fwd_hit_q``) and 101 of the 1.0 draw (no reset on ``u_drain.wb_valid_q``) survive every run, and control 110 (a select bit of completion-queue total entry 12) survived the 1.2 draw, since no read had a byte total of 2^20.
     - low
     - The ``credit`` run queues a read whose byte total sets bit 20 behind a one-cell read in entry 12. Mutants 6 and 101 are proved unobservable at every port by induction, with their relations and assumptions stated.
     - ``make rre1g-mutants`` (110 killed); ``make rre1g-proofs`` (6 and 101 proved, the control refuted); sign-off ``mutants`` on the grade, control 110 caught by ``credit`` seed 5 (``rre1g-function5``)
   * - R5
     - Beyond S3: 8 of the 32 chains begin on ``clk_reg`` flops (``u_regs.reg_rdata_q``, ``u_regs.req_wdata_q``, a spare flop), and their ``scan_in`` paths in ``func`` fail by up to 143.98 ps, where they passed at 875 MHz by +43.51 ps; a slew buffer of 103.5 ps on the worst.
     - medium
     - The same fix as S3, for every ``scan_in`` path in ``func`` (closure plan, groups 1 and 3).
     - Trial report's ``scan_in`` group (``rre1g-trial-2``); its grouping cases (``make rre1g-paths-cases``)
   * - R6
     - The first proof of mutant 101 showed only the inductive step, so it held only from a state of its relation. The added base job refuted that relation: the ingress stage's fields ``i1_hot_q``, ``i1_ctx_q`` and ``i1_range_q`` have no reset and load only on a take, so after a reset edge they can disagree (run ``rre1g-proofs-3``).
     - low
     - The relation asks the fields to agree only while ``i1_valid_q`` is set, which the reset clears; the base runs with both copies' equal logic merged.
     - ``make rre1g-proofs``: step and base proved for mutants 6 and 101, both refuted for the control (``rre1g-proofs-4``)
