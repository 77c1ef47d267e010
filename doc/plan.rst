Read response engine: design plan
=================================

The read response engine (``rre``) is the receive-side payload buffer of one port of a dual-port 400G RDMA NIC.
The NIC has one instance per port.
It stores read-response payload from the receive transport in a shared buffer of 64-byte cells, chains the cells of each read context in arrival order, and drains the chains to the host DMA write engine over one 512-bit link with two virtual channels.
The block runs at 875 MHz in ASAP7 and is closed flat, as one level.

What the neighbours see at the ports and registers is specified in the interface specification (``doc/interface.rst``).
This document gives the structure behind it: units, memories, pipelines, sizing, floorplan, clocking, power and test.

Throughput and rate
-------------------

One cell enters and one cell leaves every cycle.
At 875 MHz and 512 bits a cell, that is 448 Gb/s each way, 12% over the port's payload rate, which covers partial last cells (the requirements, Targets).
A read of 4 KB is 64 cells and one completion entry, so the egress link spends one slot in 65 on completions.
The sustained target is 0.94 cells per cycle each way (the requirements, Targets).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``rre_in``
     - Input register and two-entry skid buffer. ``in_ready`` comes from a flop. Range, enable and PSN checks.
   * - ``rre_alloc``
     - Chooses the bank of each incoming cell. Never the bank that the drain reads on the write edge; prefers the bank with the most free cells.
   * - ``rre_freelist`` (x4)
     - The free list of one bank: a never-used counter, a ring of freed cell indices in a 64x64 register file, a tail word and a prefetch buffer in flops.
   * - ``rre_ctx``
     - The context table in flops. The only place where head, tail and cell count change.
   * - ``rre_drain``
     - Round-robin over eligible contexts, one chain walk at a time, one cell a cycle.
   * - ``rre_link``
     - The four link RAMs, the chain loop and the link write buffer.
   * - ``rre_slice`` (x4)
     - One 128-bit slice of the cell store: four cell macros, write registers, address copies, the 4:1 read select and the egress data register.
   * - ``rre_egress``
     - Credit counters per virtual channel, the completion queue, the class choice per slot and the ``eg_*`` control registers.
   * - ``rre_regs``
     - The register port: the ``clk_reg`` front end, the request and acknowledge crossing, and the registers in ``clk_core``.
   * - ``rre_sync``, ``rre_reset_sync``
     - The two-flop synchroniser and the reset synchroniser, the only crossing cells.

Memories
--------

The macro list is built from the installed kit by ``scripts/macro_list.tcl``, which refuses a withdrawn shape.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Cell store, bank b x slice s
     - ``fakeram_256x128`` (1RW)
     - 16
     - 16.72 x 84.0
     - 22,471.7
   * - Link RAM, one a bank
     - ``fakeregfile_128x64`` (1R1W, bit mask)
     - 4
     - 8.36 x 33.6
     - 1,123.6
   * - Free list, one a bank
     - ``fakeregfile_64x64`` (1R1W, bit mask)
     - 4
     - 8.36 x 28.0
     - 936.3
   * - Total
     -
     - 24
     -
     - 24,531.6

Sizes are the kit's LEF abstracts.
Bank b holds cells 256b to 256b+255.
Slice s holds bits 128s+127 to 128s of every cell.
The 256x256 shape that an earlier plan used is withdrawn from the kit, so each bank takes four 256x128 macros instead of two.

A link entry is 32 bits and describes the successor of its cell: bank (2), index (8), byte count (7), last (1), PSN low bits (13), error (1).
Two entries share a 64-bit word, written under the bit mask.
A link write that meets a read of the same word on one edge waits in a two-entry write buffer per bank and is forwarded to later reads of its entry.

Pipelines
---------

Edges are rising edges of ``clk_core``.

Write: I0 (input register) to I1 (allocate) to W (cell write).
On the edge that ends I1 the free list pops, the slice write registers load and the context table takes the beat.
The cell is written on the next edge.

Read: G (grant) to L (link read) to A (slice address) to C (cell read) to E (egress register).
E loads four edges after G, which is the read latency of the requirements, Targets.
The link read at L gives the successor of the cell, which addresses the next L; this is the one single-cycle loop, and it stays inside the four link RAMs at the centre.
The per-slice address copies load at A, one register hop from the centre.
The allocator reads the bank of the cell at L, one cycle before it must avoid it.

For an idle context, a beat that transfers on edge 0 is counted on edge 2, granted on edge 3 and leaves the E registers on edge 7.
The limit of the requirements, Targets, is 10.

Walk and queue details
----------------------

These rules are not visible at the ports, but the bench's figures and the model depend on them.

- I0 never holds a beat: on every edge it moves to I1 or into the two-entry skid buffer. ``in_ready`` for the next cycle is high when the skid entries after the edge plus the present ``in_ready`` come to at most 1, so it does not depend on ``in_valid``.
- The PSN comparison (last PSN or the next) is made in the cycle before I1, with forwarding from a push of the same context. Enable, fresh, abort and quiet are looked up in I1.
- A payload credit is reserved at each commit of a cell: at G for the first cell of a walk, at the previous L for the others.
- The next walk's G may fall on the current walk's last L edge. The candidate is kept until it is granted; when no other context is eligible, the context of the beat in I1 is taken, which gives the end-to-end latency of 7.
- When payload credit or completion-queue room runs out, the walk ends and writes back. When a completion wins the slot, the walk pauses for that slot.
- The write-back comes two edges after the last L, with the successor captured between. The context stays busy until then.
- The completion queue holds 16 entries. An entry is written two edges after its cell's L. A walk may commit a cell only while the queue holds at most 12, which leaves room for the 4 cells in flight.
- An aborted completion is served as a walk of no cells: it takes one slot, and needs no payload credit.
- The drain rebuilds each cell's 24-bit PSN from the 13 low bits in its descriptor, adding one to the upper 11 bits when the low part wraps. A completion's status is its last cell's error bit.
- Every link write passes through the per-bank write buffer, which drains oldest first. A read takes a buffered entry in place of the RAM's data when one matches, the newest when two match.

Credit loop
-----------

A credit is reserved at G and returned by the DMA write engine after it frees the buffer entry.
The loop is G to E (4 edges), the DMA engine's capture (1), its return register (1), the credit input register (1) and the counter (1): 8 cycles plus the DMA engine's own return latency D.
Full rate therefore needs a credit limit of at least 8 + D per virtual channel.
This figure is the interface's requirement on the DMA engine's buffer.

Sizing
------

The context count ``N_CTX`` may be set from 48 to 96 (the requirements, Function).
Synthesis at the slow corner counts about 414 cells a context: 45,860 cells at 64 contexts and 59,114 at 96, macros aside.
``N_CTX`` is set to 74, which gives 50,087 cells, the nearest to the planned 50,000.
Taps, the clock tree and repair buffers come on top of that count, because they follow the floorplan rather than the logic.
Context ID ports stay 7 bits at every size.

Floorplan
---------

The block abuts the receive transport on the north edge and the DMA write engine on the south edge.
The outline is 4:1, with the long edges north and south.

The core is sized from the synthesised cell area and the macro area at 52% starting utilisation.
With 8,930 um2 of cells and 24,532 um2 of macros, the core is 513.6 x 125.3 um (64,350 um2) inside a die of 518.0 x 129.6 um.

The core is cut into five regions from west to east: slice 0, slice 1, control, slice 2, slice 3.
A slice is 97.2 um wide.
It holds the four cell-store macros of its 128 bits, upright, as two pairs that face each other (one of each pair mirrored), so that their pins on the left edge open into a shared channel.
The channel holds the slice's write registers, address copies, read select and egress data register.
Slice s lies under ``in_data`` and over ``eg_data`` bits 128s+127 to 128s, in bit order, so every data bit's write fanout and read select stay inside its slice.

The control region holds the four link RAMs around one channel, so the chain loop stays local, with the four free-list RAMs beside them.
The channel is 17.28 um wide, and global placement keeps its cells to 30% of its area, so that the link RAMs' read data can reach the chain-loop logic without overflowing M3 there.
The context table, drain, allocator and egress control are placed around them.
The control pins of both wide interfaces sit at the middle of their edges, over the control region.
The register port, the clocks, the reset and the scan inputs sit on the west edge and the scan outputs on the east edge.
The pin orders are the neighbours' and are kept in ``pins/``.

Each macro has a keep-out of 2 um, in which no row is placed.
Macros lie on the site grid with their pins on M4 tracks.

Clocking
--------

``clk_core`` runs at 875 MHz (1.1428 ns) and ``clk_reg`` at 100 MHz (10 ns); they are asynchronous.
Only the register port's handshake crosses between them, through two-flop synchronisers, and ``rst_n`` enters each domain through its own synchroniser.

The ``clk_core`` root is on the west edge and its tree runs along the long axis.
The macros' clock pins are hung on the register tree so that they see the flops' latency, slightly early, because the macros need 50 ps of hold at the fast corner.
The port registers (I0, the egress registers, ``in_ready`` and the credit inputs) are not clock-gated, so that the tree can hold them within sign-off's port-register window of 5% of the period (57 ps).
The other registers that change rarely, such as the context table entries, are gated by the kit's ICG cells.

Timing repair follows the tree in a stage of its own.
Setup is repaired first.
Each input port buffer that misses hold at FF is then sized as one of the kit's HB delay cells, because a zero minimum input delay from the mean arrival leaves the derates of both clock paths and the hold uncertainty to the one port cell.
Hold is then repaired with 5 ps of margin at FF, and the ECO round on the routed layout keeps 8 ps on the same extraction that sign-off runs, so that the chip keeps margin for timing the block flat.

Power
-----

Signals use M1 to M7; M8 and M9 carry power only, and the block's power pins are its M8 and M9 straps.
Every macro has a grid on M5 over its M4 rails.
Each register file has at least two VDD and two VSS M5 straps over it, and M6 and M7 straps cover the register-file cluster.
The limit is 2% static IR drop per rail, with 8 mW for each cell-store macro and 3 mW for each register file (the requirements, Targets).
Macro power alone is 152 mW (16 x 8 mW plus 8 x 3 mW); the register-file cluster draws 24 mW in about 2,060 um2.

Test
----

Every flop is a scan flop, swapped in after the floorplan.
The flops are stitched by location into 32 chains after a first placement, with the longest chain within 5% of the shortest.
Once the clock tree is built, each chain is ordered again by the tree's clock arrivals, so that a hop rarely captures later than it launches, with the same flops, lengths and lockup latches.
A lockup latch is placed where a chain passes from one clock to the other.
No chain ends on the first stage of a synchroniser.
The clock gates take ``scan_en`` on their test input, and the macro enables are held off while ``scan_en`` is high.
In the ``shift`` mode both clocks run in phase at 100 MHz with ``scan_en`` at 1 and ``rst_n`` at 1.

Threshold voltages
------------------

Flops and clock buffers use one flavour (LVT).
Synthesis mixes LVT, RVT and SLVT; SLVT is at most 32% of the cells, measured on the final netlist by ``scripts/slvt_share.tcl``.

Spare cells
-----------

Release 1.1 adds spare cells to the routed 1.0 layout, so that a fix found after the masks are made can be wired in metal alone.
The ECO stage ``eco/flow/spares.tcl`` places them in free sites of the layout without fill, and no 1.0 cell moves.
The stage fails if a 1.0 cell has moved, if the placement is not legal, or if the spares come to less than 1% or more than 2% of the standard-cell area.

The spares stand in 57 islands of 24 cells, 1,368 cells in all.
Every island holds the same mix, in the flops' flavour (LVT):

.. list-table::
   :header-rows: 1

   * - Cells
     - Each
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2``
     - 2
     - gates of a control fix
   * - ``BUFx2``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``NAND3x1``, ``NOR3x1``, ``XOR2x2``, ``XNOR2x2``
     - 1
     - gates of a control fix
   * - ``HB1xp67``, ``HB2xp67``, ``HB3xp67``, ``HB4xp67``
     - 1
     - hold padding for a new register path at FF
   * - ``SDFHx1``
     - 1
     - spare register, stitched into a scan chain
   * - ``TIEHIx1``, ``TIELOx1``
     - 1
     - ties for the island's inputs

An island takes 2.654 um2, and its cells lie within 8 um of its centre.
The 57 islands take 151.3 um2, which is 1.31% of the 11,558.9 um2 of standard cells that the stage finds (62,654 cells, taps aside: the 62,578 cells of 1.0 with the logic stage's changes).
These figures come from the stage's report (``e2_spares`` in the release run ``release-1.1``).

Places
^^^^^^

A base grid covers the standard-cell area at a pitch of 30 um east to west and 27 um south to north.
Its points fall in the north and south strips along the whole die and in the control region.
The units that a control fix is most likely to touch get extra islands on a grid of half that pitch, at the points with the most of their flops within one pitch.
The allocator has no registers of its own, so its islands follow the free lists it reads.
The picture ``doc/spares.png`` (``make spares-picture``) shows every island by its number.

.. list-table::
   :header-rows: 1

   * - Islands
     - Near
     - Centres (x, y in um)
   * - 00, 01
     - register port front end (``clk_reg`` flops)
     - (114.7, 116.9), (99.7, 116.9)
   * - 02 to 05
     - drain
     - (174.7, 22.4), (144.7, 8.9), (174.7, 8.9), (159.7, 8.9)
   * - 06 to 08
     - allocator and free lists
     - (294.7, 49.4), (294.7, 62.9), (219.7, 62.9)
   * - 09 to 13
     - context table
     - (219.7, 22.4), (204.7, 22.4), (309.7, 22.4), (204.7, 8.9), (219.7, 8.9)
   * - 14 to 16
     - credit loops
     - (174.7, 116.9), (189.7, 116.9), (159.7, 116.9)
   * - 17 to 19
     - register port (``clk_core`` registers)
     - (168.7, 110.9), (153.7, 110.9), (219.7, 103.4)
   * - 20 to 35
     - base grid, south strip
     - y 15.7, x from 17.2 to 497.2 every 30 um, except 257.2
   * - 36 to 40
     - base grid, control region
     - (317.2, 42.7), (317.2, 69.7), (227.2, 96.7), (287.2, 96.7), (317.2, 96.7)
   * - 41 to 56
     - base grid, north strip
     - y 123.7, x from 17.2 to 497.2 every 30 um, except 257.2

No island cell lies in the link-RAM channel, where global routing is tightest (x 244.7 to 273.8 um over the core's height, the two link columns' pin edges widened by 6 um).
Nor does one lie within 6 um of a register file's pin edge, within 3 um of a macro, or in a cell-store pin channel, which carries only the slices' datapath.
A fresh global route of the layout with the spares (``make congestion-map`` on the stage's DEF) has no overflow.
Its worst edge is the same as without them (M3 at 222.9, 110.6 um, north of the free lists, 12 wires on 12 tracks), and the spares add 0.23% to the tracks used.

Connections
^^^^^^^^^^^

The inputs of each NAND, AND and OAI gate are tied to the island's ``TIEHIx1``, and every other input to its ``TIELOx1``.
Outputs are left open.
Gates, ties and tie nets are dont_touch, and every spare is placed fixed, so that no later repair resizes, moves or sweeps them.

The spare flop ties only D low.
Its clock comes from the nearest clock-tree leaf of its own domain that no clock gate drives, and its SE pin from the nearest net of the ``scan_en`` buffer tree.
Islands 00 and 01 carry the two ``clk_reg`` flops, beside the register port's front end, and every other island a ``clk_core`` flop.
Each flop is stitched into the chain hop that it lengthens least, between two flops of its own clock that are not a synchroniser pair, so no lockup latch is added.
No chain takes more than four spares, and the 32 chains hold 542 to 548 flops (542 to 545 in 1.0).
The chain report of the stage (``e2_spares.chains``) lists the chains in the 1.0 format, with the spares in their places.

The spare flop is not dont_touch.
It is live in its chain, which keeps it, and its clock, enable and scan nets must stay open to the hold repair after the ECO route.

To use a spare, you must first clear dont_touch on the cell and on its tie net, because the database refuses to disconnect a pin of either.

Metal-only ECO of release 1.2
-----------------------------

Release 1.2 fixes the drain's pick, the register port's replay and the ``clk_core`` reset (the design review, findings of release 1.2) on the routed 1.1 layout, in metal alone.
No cell is added, removed, moved or resized, and the fill stays as it is.
The fixes are first written in RTL (``eco/rre-1.2.patch`` on the 1.1 sources), so that the synthesised 1.2 sources are the reference for the edits.

Each fix is a short list of named edits in ``eco/flow12/edit.tcl``.
A net of the 1.1 netlist that the fix changes is named with its function, such as ``_027891_`` for the pick's keep select (``!(cand_ok && !grant)``) and ``_027245_`` for ``start``.
Each was found by reading the netlist, and the drain's by simulating the 1.1 netlist's cones on random register states against the RTL expression; the equivalence proof below covers every one.
A cut moves the net's driver onto a new net, so that a spare gate can drive the old net and every load on it follows.
Each gate is the nearest free spare of its type to the cells that it joins, and dont_touch is lifted on the spares used alone.

.. list-table::
   :header-rows: 1

   * - Fix
     - Edits
     - Spares
   * - D1
     - Decode ``PL_CREDIT_LIMIT`` = 0 from the limit flops' QN; AND it with ``cand_nonzero``; OR the result into the keep select; OR ``cand_ok`` and the result into the enable of the pointer's clock gate
     - 2 NAND3, NAND2, NOR3, 2 AND2, 2 OR2
   * - D2
     - Replay flag and last acknowledge on the two ``clk_reg`` spare flops; the flag's next state; ``start`` ANDed with the flag's QN; OR the flag into ``req_q``'s request term; AND ``ack_q``'s D with the flag's QN
     - 2 flops, INV, NAND3, OAI21, 2 NAND2, 3 AND2, OR2
   * - D3
     - A ``clk_core`` spare flop takes the synchroniser's output and, through an inverter, drives the root of the reset tree; ``ready_q``'s reset pin takes the OR of both stages
     - flop, INV, OR2
   * - REVISION
     - Bits 0 and 1 exchange their ties: bit 0's buffer moves to bit 1's low tie, a row away, and bit 1's to bit 0's high tie. Each tie keeps one load, because sign-off's layout comparison counts a cell with every pin open as absent, so a buffer moved onto its own unused tie reads as one cell added and one removed
     - none

A spare flop keeps its clock, scan enable and chain place, so the chains and their report stay valid.
Each enable that a fix changes reaches only registers of that change: the pointer's clock gate clocks the seven ``pointer_q`` flops, and the gates on ``start`` clock only request fields and two lockup latches, whose outputs feed scan inputs alone.

The stages are ``m1_edit`` (the edits, and a check that no cell changed), ``m2_route`` (the changed nets on M2 to M7, with the 1.1 route's layer settings), ``m3_hold`` (the whole layout at FF and SS in both modes on the flow's extraction, hold repair on spare HB cells), and ``m4_final`` (supplies, final views and GDS, with the 1.1 fill).
Each writes a checkpoint.
Setup is recovered only by the choice of spares and of the route.

Sign-off's ``[frozen]`` table for 1.2 bounds the rerouted nets.
The edits rewire 61 nets.
Hold repair may take up to 20 spare delay cells, two nets each, and the router moves about half a neighbour for each net that it routes (1.1: 1,232 nets rerouted for 818 routed).
So the bound is (61 + 40) x 1.5, or 151 nets.

Layout of release 1.3
---------------------

Release 1.3 needs two things that the 1.2 layout cannot give in metal: a new ``clk_reg`` flop for the replay flag (both ``clk_reg`` spare flops are used by 1.2), and a second 74-way pick in the drain's candidate loop.
A functional ECO on the 1.2 database would have to copy the new fan-in cones into a netlist whose 1.2 edits live on spare cells under spare names, which the cone copy of 1.1 cannot match by register name, and add flops to the scan chains and clock trees.
The flow from synthesis to GDS takes about four minutes on 8 threads and repeats exactly, so a new run of the same stages costs less, and the release run no longer rebuilds 1.0, 1.1 and 1.2 first.

The run keeps every decision of the 1.0 floorplan: outline, macros, power grid and pins.
The 1,368 spare cells and the 48 cells of the revision cell are fixed at their 1.2 places before placement, from ``flow13/spares13.txt``, which ``flow13/spares13_list.tcl`` wrote from the 1.2 final layout (``make r13-spares-list``).
The spare stage checks the die, the 24 macros and the 1,227 pins against the same list.
The placer's routability target is 0.9, because the fixed islands take space that the 1.0 placement gave to logic, and global routing overflowed at the tool's default (design review, U3).
Hold is held to +8 ps at FF on sign-off's timer by a last stage after the ECO round (U4).

Closure plan of the 1.0 GHz grade
---------------------------------

The grade runs the 1.2 function at ``clk_core`` 1.0 GHz in the same slot, with the same pins, pin order and outline.
This plan follows from the trial placement of the 1.2 RTL at 1.0 GHz (run ``rre1g-trial-2``, recorded in the run record "Trial placement of the 1.0 GHz grade").
That trial ran the 1.0 flow unchanged up to the clock trees, with no repair, and found 42 failing setup endpoints at SS in ``func`` (worst -143.98 ps, total -1,470.0 ps) in five unit pairs.
At the same stage 1.0 at 875 MHz had 9 endpoints (worst -12.10 ps), all in the second group below.

Changes are preferred in this order:

1. Constraints that the project owns, each with its reason.
2. Logic restructured between the same registers, so that every register keeps its next-state function.
   Each such change is proved by sign-off's ``equiv`` and ``rtl`` against the synthesised 1.2 sources (design review, S4).
3. Clock tree, placement and floorplan settings.
4. Threshold voltage and sizing, by the flow's repair, within the SLVT limit of 32% (the trial has 6.07%).
5. Registers moved, listed under ``[[retimed]]``.
   Such a change is not proved: sign-off checks it by random runs only.
   It is used only for a group that nothing above closes.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Group (trial)
     - Needs
     - Fix
     - Check
   * - 1 and 3: ``scan_in`` to the SI pins of the ``clk_reg`` flops that begin 8 chains, 8 endpoints, worst -143.98 ps
     - constraints
     - In ``func`` the chip holds ``scan_in`` still and ``scan_en`` is 0, so no data crosses here.
       The ``func`` budget of ``scan_in`` is the project's own: 400 ps counted from the ``clk_core`` edge at the port, not from the registers' mean arrival, so that the paths stay bounded; now the budget starts after 494 ps of clock latency that the crossing's bound, which ignores the capture clock's latency, does not give back.
       The ``shift`` budget stays as it is.
       No chain starts on a synchroniser if the path into ``u_reset_reg.u_sync.meta_q`` still fails after that.
     - The trial report's ``scan_in`` group and the S3 line; sign-off ``sdc``, ``constrained`` and ``slack``.
   * - 2: ``u_ctx`` to the enables of the clock gates of the link's write buffers (``u_link.g_bank[*].entry_q``, ``index_q``), 32 endpoints, worst -47.95 ps, 19 to 20 cells
     - restructure, then clock
     - The enable is the link write ``push && !empty``, and ``empty`` takes the drain's pop of the same cycle.
       The gate takes an early superset of it (the push into a context whose count was not 0, without the pop), and the exact write condition becomes a hold mux on the registers' D input.
       Every register keeps its next-state function, and the late term then ends at a register, clocked about 130 ps after the gate, with about 40 ps less setup.
       Vt can't help, since all 19 cells of the worst path are SLVT.
       If the group is still short, the tree builder places the link's gates nearer the leaves, so that they are clocked closer to their registers.
     - ``equiv`` and ``rtl`` against the synthesised 1.2 sources; the trial report's group 2.
   * - 4: the drain's pick loop, ``cand_hot_q`` to ``cand_hot_q``, 1 endpoint, -16.14 ps, 18 cells
     - Vt and sizing, then restructure
     - The worst path has 9 LVT and 4 RVT cells, an INVx1 with 10 loads and an AND3x1 of 89.9 ps: the flow's repair should close it.
       If it can't, ``pick_after`` becomes a parallel-prefix pick between the same registers.
       Computing the select a cycle early (the S4 case) moves registers, so it is the last resort and goes under ``[[retimed]]``.
     - ``equiv`` and ``rtl`` for a restructure; slack after repair.
   * - 5: the candidate's count into ``u_egress.cpl_out_q``, 1 endpoint, -1.91 ps, 19 cells
     - Vt and sizing
     - The flow's repair: 11 of the 19 cells are LVT.
     - Slack after repair.
   * - Hold at FF: worst -60.05 ps, 1,789 endpoints below 0 in ``func`` and 604 in ``shift``, before repair
     - hold repair
     - The flow's hold repair to the grade's goal of +6 ps at FF in both modes, as in 1.0.
       The worst class is the ingress inputs with a minimum input delay of 0.
     - Sign-off ``slack`` and the hold goal of ``signoff/rre1g.toml``.
   * - Ports
     - none
     - Every budget of the specification is met at the trial.
       The least margin is on the credit returns (+146.19 ps, against +204.73 ps at 875 MHz).
     - Sign-off ``slack``, ``sdc`` and ``constrained``.

No group needs registers moved on the trial's figures, so ``[[retimed]]`` starts empty.
The floorplan, the macro places and the spare islands stay as in 1.2; the trial gives no reason to move them.
Ideas are judged at placement or global route, with the trial report, before detailed routing.
