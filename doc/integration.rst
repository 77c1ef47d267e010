Integration notes
=================

These notes are for you if you place ``rre`` in the NIC.
The NIC has two ports and one instance of the block for each port, so the chip holds two copies of the same hardened layout.
The behaviour at the ports is specified in the interface specification (``doc/interface.rst``), and the structure behind it in the design plan (``doc/plan.rst``).
Figures below are those of release 1.3 (commit eee6e11), whose layout has the final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd.
They come from runs of that layout: its release run ``release-1.3``, and ``release-1.3-rerun``, the same release run repeated on a clean checkout of e96da0c, which rebuilt the layout byte for byte and gave the same sign-off figures.
The figures of earlier releases are in the release notes (``doc/release.rst``).

Instance
--------

The module is ``rre``.
Its one parameter, ``N_CTX``, is 74 in the hardened block and must not be overridden, because the layout, the views and the sign-off are for that size.
The register ``INFO`` reads back the context count.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 518.400 x 129.600 um (67,184.6 um2)
   * - core
     - 514.080 x 125.280 um, 2.16 um inside the die on each side
   * - macros
     - 16 cell-store RAMs (256x128), 4 link RAMs (128x64), 4 free-list RAMs (64x64)
   * - cells
     - 64,918 standard cells (1,368 of them spares), 9,060 taps, 24 macros; utilisation 56.79%
   * - signal layers
     - M1 to M7
   * - supply
     - pins ``VDD`` and ``VSS`` on the M8 straps (11 and 12, running east to west) and the M9 straps (47 and 48, running south to north), all 1.6 um wide at a pitch of 10.8 um

Placement and abutment
----------------------

The block abuts the receive transport on its north edge and the DMA write engine on its south edge.
The pin order of every edge is kept in ``pins/``, one port bit a line, and the floorplan places the pins from these files:

.. list-table::
   :header-rows: 1

   * - File
     - Edge
     - Ports
   * - ``pins/north_ingress.txt``
     - north, west to east
     - ``in_*`` (553 pins)
   * - ``pins/south_egress.txt``
     - south, west to east
     - ``eg_*``, with the credit returns ``eg_crd_pl`` and ``eg_crd_cpl`` (531 pins)
   * - ``pins/west.txt``
     - west, south to north
     - ``clk_core``, ``clk_reg``, ``rst_n``, ``reg_*``, ``scan_en``, ``scan_in`` (111 pins)
   * - ``pins/east.txt``
     - east, south to north
     - ``scan_out`` (32 pins)

Data bits 128s to 128s+127 lie over slice s (s = 0 to 3, west to east) on both long edges, and the control pins of each interface lie at the middle of its edge.
The neighbours' pins must follow the same order, so that the 512-bit buses run straight across the abutment.
The abstract LEF blocks every layer from M1 to M9 over the whole die, so the chip routes nothing over the block.
On M8 and M9 the obstruction stops 1.0 um short of the supply pins (the kit's spacing for metal 1 um wide and more), so the chip's grid can join the straps on either layer.

Orientation
^^^^^^^^^^^

Place each instance upright (R0) or mirrored about its vertical axis (MY).
Never rotate it or mirror it about its horizontal axis, because that would turn the ingress edge away from the receive transport.

Mirrored, the block keeps its edges north and south, but every edge reads in the other direction.
The north and south orders in ``pins/`` then run east to west, and the west and east pins swap edges, so the register port, clocks and reset face east.
The neighbours of a mirrored instance must take the reversed orders.
The M9 straps also move: upright, the ``VDD`` straps start 8.56 um and the ``VSS`` straps 5.36 um from the west edge, and mirrored they start 0.64 um and 3.84 um from it, both at the same 10.8 um pitch.
The M8 straps keep their heights (``VDD`` from 8.56 um and ``VSS`` from 5.36 um above the south edge, at 10.8 um), and only their ends move: ``VDD`` runs from 3.976 to 506.960 um upright and from 11.440 to 514.424 um mirrored, ``VSS`` from 2.888 to 514.560 um and from 3.840 to 515.512 um.
Place the two instances so that the chip's grid lands on both sets.
The timing views are the same for both orientations.

Clocks
------

``clk_core`` runs at 875 MHz (1.1428 ns) and ``clk_reg`` at 100 MHz (10 ns); they are asynchronous to each other.
Both enter on the west edge.
The tree is built inside the block, and the timing views carry its insertion delay, so the chip must balance its own registers to the block's clock pins with the latencies below (the clock report of ``release-1.3-rerun``, on sign-off's parasitics).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, min / mean / max
     - Port registers, mean (spread)
   * - ``clk_core``
     - SS
     - 285.3 / 396.1 / 424.5 ps
     - 392.5 ps (28.2 ps over 1,084 registers)
   * - ``clk_core``
     - FF
     - 180.3 / 239.2 / 261.0 ps
     - 242.2 ps (31.3 ps)
   * - ``clk_reg``
     - SS
     - 408.4 / 418.3 / 431.1 ps
     - 418.9 ps (22.7 ps over 75 registers)
   * - ``clk_reg``
     - FF
     - 242.2 / 248.8 / 255.6 ps
     - 249.0 ps (13.4 ps)

The port budgets count from the mean arrival at the block's port registers, so balance the neighbours' launch and capture registers to that mean.
The block's timing assumes 35 ps of setup uncertainty and 10 ps of hold uncertainty on ``clk_core`` (300 ps and 10 ps on ``clk_reg``), and 5% on-chip variation on cells and wires at both corners.
The clock-pin slew inside the block is at most 52.7 ps at SS and 30.8 ps at FF, both at the clock pin of a free-list RAM.

Timing budgets
^^^^^^^^^^^^^^

Every port is driven from, or captured by, a register, with only a buffer between the register and the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``in_*`` inputs
     - ``clk_core``
     - input delay 400 ps, minimum 0
   * - ``in_ready``
     - ``clk_core``
     - output delay 515 ps
   * - ``eg_*`` outputs
     - ``clk_core``
     - output delay 460 ps
   * - ``eg_crd_pl``, ``eg_crd_cpl``
     - ``clk_core``
     - input delay 515 ps
   * - ``reg_*``
     - ``clk_reg``
     - 4.5 ns in and out

The Liberty views hold each port's setup, hold and clock-to-output arcs at SS and FF, and the views check holds them to the timer within 5 ps (``make views``).

Reset
-----

``rst_n`` is active low and asynchronous to both clocks.
Each clock domain samples it through a chain of two flops and resets its control registers synchronously from that chain, so drive ``rst_n`` from any domain.
Hold ``rst_n`` low for at least three periods of ``clk_reg`` (30 ns) to reset both domains.
The DMA write engine's buffers must be reset with this block, because its outstanding-credit counters reset to 0.
The interface specification, Reset, gives the exact edges.

Registers
---------

The register port runs on ``clk_reg`` with a request and acknowledge handshake.
The register map and the handshake are in the interface specification, Register port.
Your requester may hold ``reg_req`` as long as it needs after ``reg_ack`` rises, and gets one acknowledge an access, also across a reset of ``clk_core`` alone.
After a write the block takes the next access no earlier than the third ``clk_reg`` edge after ``reg_ack`` falls.

Revision
^^^^^^^^

``REVISION`` (address 0x03) reads 0x0000_0103 in release 1.3, 0x0000_0102 in release 1.2 and 0x0000_0101 in release 1.1, with the major number in bits [15:8] and the minor number in bits [7:0].
In release 1.0 the address is unmapped and reads 0, so software can tell the releases apart and apply the errata of the release notes to each.

Each of the 16 bits comes from a kept buffer whose input sits on a tie-high or tie-low cell, with the opposite tie placed beside it in the same row (instances ``u_regs.u_revision.bit<i>_buf``, ``bit<i>_tie_hi`` and ``bit<i>_tie_lo``).
A metal-only revision changes a bit by moving its buffer's input from one tie to the other, a connection within the three cells' span.
Sign-off's ``[frozen]`` comparison counts a cell whose pins are all open as absent, so a buffer moved onto its own unused tie reads as one cell added (that tie) and one removed (the tie it leaves).
Where two bits change in opposite directions, exchange their ties instead, as release 1.2 does for bits 0 and 1, whose cells lie a row apart: every tie then keeps one load.
In release 1.3 bits 0 and 1 keep 1.2's crossed ties and bit 0 takes bit 1's high tie, so ``bit1_tie_lo`` has no load.
``make revision-check`` holds the final netlist and DEF to this structure: every bit reaches the read data register ``u_regs.core_rdata_q[i]`` from its buffer, each buffer sits on the tie of the released value, the spare tie exists, and the three cells lie within 5 um.

Spare cells
-----------

The block carries 1,368 spare cells in 57 islands, 1.30% of the area of the other standard cells, so that a logic fix found after the masks are made can be made in metal alone, on both instances.
Every spare is unused, with its inputs tied.
The design plan (``doc/plan.rst``, Spare cells) gives the mix, the pitch and every island's place, and ``doc/spares.png`` shows them.

Every island holds 18 gates (NAND2, NOR2 and INV twice; BUF, AND2, OR2, AOI21, OAI21, AOI22, OAI22, NAND3, NOR3, XOR2 and XNOR2 once), the four HB delay cells for hold on a new register path at FF, one scan flop, and its own tie-high and tie-low cells.
Gate inputs are tied and outputs are open.
Islands lie more densely near the drain, the allocator, the context table, the credit loops and the register port, and none lies in the link-RAM channel, where global routing is tightest.
Islands 00 and 01, beside the register port's front end, carry the two ``clk_reg`` spare flops; every other spare flop is on ``clk_core``.

Each spare flop is live in test: its clock comes from a leaf of its own clock tree that no clock gate drives, its scan enable from the ``scan_en`` tree, and it is stitched by place into a scan chain with the other flops, with D tied low.

To use spares in a metal-only change:

1. Clear dont_touch on the spare cells and on their island's tie nets (``spare_NN_one``, ``spare_NN_zero``), because the database refuses to disconnect a pin of either.
2. Move the gate inputs from the tie nets to the fix's nets, and connect the outputs.
3. For a spare flop, connect D only. Its clock, scan enable and scan chain stay as they are, so the chains and the chain report (``8_scan_order.chains`` of the layout run) stay valid.
4. Route only the changed nets on M1 to M7 without moving a cell, time the whole layout at FF and SS in both modes, and pad any new register path that misses hold at FF with the island's HB cells.
5. Check that the base layers are unchanged (sign-off's ``[frozen]`` table with ``keep = ["base_layers"]``).

``eco/flow12/edit.tcl`` is a worked example of the procedure above, on the layout of release 1.1.

The DMA write engine's buffer
-----------------------------

Each virtual channel has its own credit loop.
The loop is 8 cycles of ``clk_core`` plus D, the cycles that the DMA engine adds between sampling a beat and raising its credit return.
The DMA engine must hold at least 8 + D entries for each channel, and software must set both credit limits to at least 8 + D, or the channel runs below one beat a cycle.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total power at the sustained workload (TT)
     - 252.4 mW
   * - standard cells
     - 21.5 mW (clock tree 9.2 mW, flops 7.0 mW, logic 5.2 mW)
   * - memories
     - 230.9 mW: 152 mW from the requirements' figures (16 x 8 mW and 8 x 3 mW), which sign-off adds to each macro, and 78.9 mW from the macros' typical Liberty views
   * - static IR drop, VDD
     - 0.97% (6.81 mV), 0.84% in the register-file cluster
   * - static IR drop, VSS
     - 1.01% (7.03 mV), 0.87% in the register-file cluster

Both rails carry the same current.
The block takes its drop inside its own grid, from the M9 straps down, and the requirements give it 2% per rail.
Sign-off feeds the grid over all of its M9 straps at the ideal supply, so these figures assume that the chip's grid reaches every ``VDD`` and ``VSS`` strap of the block.
The drop in the chip's own grid and bumps, up to the block's M8 or M9 pins, comes on top of the block's share and must be budgeted at the chip.

Hold margin
-----------

The worst hold slack inside the block at FF is +8.0 ps (8.018 ps) with 10 ps of hold uncertainty, in both modes, on sign-off's parasitics, and +22.6 ps at SS.
Flat timing at the chip can read hold inside a block 4 to 6 ps worse than the block alone, and that margin is left for it.
Time the block through its views, or flat with the block's SPEF, and expect the worst inner paths to come out between +2 and +4 ps.

Scan
----

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 542 to 547 flops each, with 17,431 scan flops in all, the 57 spare flops among them.
Ten lockup latches sit where a chain passes from one clock to the other.
The scan flops have an inverting output, so a chain inverts once per flop.
In the ``shift`` mode drive both clocks in phase at 100 MHz, hold ``scan_en`` at 1 and ``rst_n`` at 1; the ``shift`` SDC in the views sets exactly that, with 5 ns in and out budgets on ``scan_in`` and ``scan_out``.
The memories are held disabled while ``scan_en`` is 1.

Note that OpenSTA passes no rising edge through a clock gate whose test enable is held at 1.
If you time the ``shift`` mode with it on the netlist and SPEF, the 14,989 flops behind the block's 2,357 clock gates go untimed (``make shift-clocks FINAL_DIR=build/r13/final``), and only the 2,466 flops on the ungated tree, the 57 spare flops among them, are checked.
Time the scan paths behind the gates in ``func``, where the timer checks those flops' scan inputs too, as the block's own flow does.
``make scan-flush`` shifts a pattern through every chain of the final netlist.

Views
-----

``make views`` writes the hand-off views into ``build/views`` and checks them, and ``make handoff`` collects them with the GDS and the pin files into ``build/handoff`` with a manifest of sizes and SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rre.gds``
     - the filled layout
   * - ``rre.lef``
     - abstract: pins in the pin files' order, every layer blocked, supply pins on the M8 and M9 straps
   * - ``rre_slow.lib``, ``rre_fast.lib``
     - timing models at SS and FF, each written in a session of its own corner, without port drivers
   * - ``rre.v``
     - netlist without fill and tap cells
   * - ``rre_slow.spef``, ``rre_fast.spef``
     - parasitics
   * - ``rre.sdc``, ``rre_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
   * - ``north_ingress.txt``, ``south_egress.txt``
     - the neighbours' pin orders

Memory views
------------

The memories ship a typical Liberty view only.
The constraints derate it by 10% at both corners, so every figure on a path through a memory (the read data into the chain loop and the egress data, the macros' input hold) is an estimate.
Power and IR drop rest on the requirements' memory figures and the typical views, not on characterised ones.

Open items
----------

The README, State, lists what stays open and why.
For integration the relevant one is the typical-only memory views.
