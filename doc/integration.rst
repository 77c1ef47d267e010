Integration notes
=================

These notes are for you if you place ``rre`` in the NIC.
The NIC has two ports and one instance of the block for each port.
The behaviour at the ports is specified in the interface specification (``doc/interface.rst``); the structure behind it is in the design plan (``doc/plan.rst``).

Instance
--------

The module is ``rre``.
Its one parameter, ``N_CTX``, is 74 in the hardened block and must not be overridden: the layout, the views and the sign-off are for that size.
The register ``INFO`` reads back the context count.

Abutment and pins
-----------------

The block abuts the receive transport on its north edge and the DMA write engine on its south edge.
The pin order of every edge is kept in ``pins/``, one port bit a line, and the floorplan places the pins from these files:

.. list-table::
   :header-rows: 1

   * - File
     - Edge
     - Ports
   * - ``pins/north_ingress.txt``
     - north, west to east
     - ``in_*``
   * - ``pins/south_egress.txt``
     - south, west to east
     - ``eg_*``, with the credit returns ``eg_crd_pl`` and ``eg_crd_cpl``
   * - ``pins/west.txt``
     - west, south to north
     - ``clk_core``, ``clk_reg``, ``rst_n``, ``reg_*``, ``scan_en``, ``scan_in``
   * - ``pins/east.txt``
     - east, south to north
     - ``scan_out``

Data bits 128s to 128s+127 lie over slice s (s = 0 to 3, west to east) on both long edges, and the control pins of each interface lie at the middle of its edge.
Your neighbours' pins must follow the same order, so that the 512-bit buses run straight across the abutment.

Signals use M1 to M7.
M8 and M9 carry power only, and the block's supply pins are its M9 straps.

Timing budgets
--------------

Every port is driven from, or captured by, a register with no logic between the register and the pin.
The budgets below are those of the requirements, Targets, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``in_*`` inputs
     - ``clk_core``
     - input delay 400 ps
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

``clk_core`` is 875 MHz and ``clk_reg`` 100 MHz, asynchronous to each other.
``rst_n`` is asynchronous to both clocks and is synchronised in each domain.

The DMA write engine's buffer
-----------------------------

Each virtual channel has its own credit loop.
The loop is 8 cycles of ``clk_core`` plus D, the cycles that the DMA engine adds between sampling a beat and raising its credit return.
The DMA engine must hold at least 8 + D entries for each channel, and software must set both credit limits to at least 8 + D, or the channel runs below one beat a cycle.
The DMA engine's buffers must be reset with this block, because the block's outstanding-credit counters reset to 0.

Power
-----

Static IR drop is held to 2% per rail inside the block (the requirements, Targets).
The drop in the NIC's own grid comes on top of that and must be budgeted at that level.
The memories draw 152 mW at the figures of the requirements (16 x 8 mW and 8 x 3 mW); the register-file cluster draws 24 mW in about 2,060 um2.

Scan
----

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``.
The scan flops have an inverting output, so a chain inverts once per flop; the chain list of the build gives each chain's length.
In the ``shift`` mode drive both clocks in phase at 100 MHz, hold ``scan_en`` at 1 and ``rst_n`` at 1.
The memories are held disabled while ``scan_en`` is 1.

Views
-----

``make views`` writes the hand-off views into ``build/views``: the abstract LEF, Liberty timing models at the slow (SS) and fast (FF) corners, SPEF, the final netlist and the SDC.
``make gds`` writes the GDS into ``build/final``.
The memories ship a typical Liberty view only, so the views' figures on paths through them rest on that view with a 10% derate and are estimates.

Hold margin
-----------

The worst hold slack inside the block is +0.9 ps at FF with 10 ps of hold uncertainty, on a scan-chain hop (sign-off run ``signoff-6``, layout ``flow-4``).
Flat timing at the chip can read hold inside a block some picoseconds worse than the block alone, which this margin does not cover: time the block through its hand-off views.
