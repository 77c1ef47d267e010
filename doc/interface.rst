Read response engine: ports and registers
=========================================

The read response engine (module ``rre``) stores read-response payload from the
receive transport in a shared store of 1,024 cells of 64 bytes and sends it to
the host DMA write engine on one 512-bit link with two virtual channels.
There is one instance for each network port.
This document specifies what you see at the block's ports and registers.
It is written so that you can verify the block from it.
Internal structure is described in the architecture plan.

Edges in this document are rising edges.
"Edge t" of a clock is the t-th rising edge of that clock.
"Cycle" means a cycle of ``clk_core`` unless another clock is named.
A value "loaded at edge t" is seen on the port after edge t, so a neighbour samples it at edge t+1.

Sizing
------

The parameter ``N_CTX`` sets the number of read contexts.
Its default is 74, set at the first synthesis to come nearest the planned instance count (the architecture plan, Throughput and sizing).
The requirements accept 48 to 96 (the requirements, Function).
Context ID ports are 7 bits wide at every size.
The register ``INFO`` reports ``N_CTX``, so a testbench learns the size from the block itself.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Serves
   * - ``clk_core``
     - 875 MHz
     - 1.1428 ns
     - ingress, store, drain, egress, every register of the register map
   * - ``clk_reg``
     - 100 MHz
     - 10 ns
     - the register port's handshake

The two clocks are asynchronous to each other.
The register map lives in the ``clk_core`` domain.
Every access from the register port crosses into ``clk_core`` and back through two-flop synchronisers.

Ports
-----

Every port is registered in the block, with no logic between the register and the pin.
Pins of the ingress and egress interfaces sit on the long edges in the neighbours' pin order.
The pin-order files give the exact order, one port bit a line, and the floorplan reads them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pin-order file
     - Order
   * - north
     - ingress
     - ``pins/north_ingress.txt``
     - west to east
   * - south
     - egress and credit returns
     - ``pins/south_egress.txt``
     - west to east
   * - west
     - register port, clocks, reset, scan inputs
     - ``pins/west.txt``
     - south to north
   * - east
     - scan outputs
     - ``pins/east.txt``
     - south to north

On the north and south edges, data bits 128s to 128s+127 lie over and under slice s (s = 0 to 3, west to east) in bit order.
The control pins of each of these interfaces lie at the middle of its edge, over the control region between slices 1 and 2.

Clocks, reset and scan (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``clk_reg``
     - in
     - 1
     - register port clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to both clocks
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs (east edge); 0 in the RTL, connected when the chains are stitched

Ingress, from the receive transport (north edge, ``clk_core``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_data``
     - in
     - 512
     - one 64-byte cell of payload, byte 0 in bits 7:0
   * - ``in_ctx``
     - in
     - 7
     - read context
   * - ``in_psn``
     - in
     - 24
     - PSN of the response packet that carries the beat
   * - ``in_bytes``
     - in
     - 7
     - valid bytes of the beat, 1 to 64
   * - ``in_last``
     - in
     - 1
     - last beat of a read
   * - ``in_ready``
     - out
     - 1
     - the block takes a beat on the next edge

Egress, to the DMA write engine (south edge, ``clk_core``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``eg_valid``
     - out
     - 1
     - a beat is sent in this cycle
   * - ``eg_vc``
     - out
     - 1
     - virtual channel: 0 payload, 1 completion
   * - ``eg_data``
     - out
     - 512
     - payload cell, or completion entry in the low bits
   * - ``eg_ctx``
     - out
     - 7
     - read context
   * - ``eg_bytes``
     - out
     - 7
     - valid bytes of a payload beat, 1 to 64; 0 for a completion
   * - ``eg_last``
     - out
     - 1
     - last payload beat of a read
   * - ``eg_crd_pl``
     - in
     - 1
     - one payload credit returned for each cycle high
   * - ``eg_crd_cpl``
     - in
     - 1
     - one completion credit returned for each cycle high

Register port (west edge, ``clk_reg``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request, held high until ``reg_ack`` is seen high
   * - ``reg_we``
     - in
     - 1
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

The module header lists the ports in this order: clocks and reset, ingress, egress, register port, scan.

Reset
-----

``rst_n`` is active low and asynchronous to both clocks.
Each clock domain samples ``rst_n`` through a chain of two plain flops and resets its control registers synchronously from the chain's output.
In ``clk_core`` one more flop follows the chain and resets the domain's logic, and ``in_ready`` is held low while the chain or that flop is in reset.
Datapath registers carry no reset.

Timing of a reset in one domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let L be the first edge of the domain's clock that samples ``rst_n`` low, and H the first later edge that samples it high.

* In ``clk_reg``, the control registers take their reset values on every edge from L+2 to H+1, and the domain works normally from edge H+2.
* In ``clk_core``, the control registers take their reset values on every edge from L+3 to H+2, and the domain works normally from edge H+3.
* A domain whose clock samples ``rst_n`` low on no edge is not reset.

What a reset of ``clk_core`` does
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Every register of the register map returns to its reset value: every context is disabled, both credit limits are 16, every counter is 0.
* The store is emptied: every cell is free, ``FREE_CELLS`` reads 1,024, every context's chain, PSN state and totals are cleared.
* A beat transferred on edge L+2 or earlier and not yet sent is lost. No completion is sent for it.
* ``in_ready`` is 0 after every edge from L+2 to H+2, so no beat transfers on edges L+3 to H+3, and none transfers on an edge on which the logic behind ``in_ready`` is in reset.
* ``eg_valid`` is 0 after every edge from L+3 to H+2. A beat loaded on edges L to L+2 is still sent; the DMA write engine resets its buffers with this block and may discard it.
* Both outstanding-credit counters are 0. The credit input registers are cleared on edges L+3 to H+2, so a credit return sampled on those edges is ignored and is not counted as stray. A return sampled on edge H+3 or later is counted normally.
* A register access that is in flight is handled as the register port section states.

What a reset of ``clk_reg`` does
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The register port's front end returns to idle. ``reg_ack`` is 0 after every edge of ``clk_reg`` from L+2 to H+1 of that clock.
* No register of the register map changes because of it.

Both domains and a short pulse
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The system must hold ``rst_n`` low for at least three periods of ``clk_reg`` (30 ns) to reset the whole block.
A shorter pulse may be sampled by one clock only, and then only that domain resets, with the outcome given above for that domain.
A pulse that ``clk_core`` samples on one edge only still resets the whole ``clk_core`` domain, so every counter reads 0 afterwards and no payload beat or completion is loaded after edge L+2 for the traffic before it.
A reset of ``clk_reg`` alone leaves the traffic on ingress and egress undisturbed.
A reset of ``clk_core`` alone leaves the register port's requester waiting at most for one access, which is then carried out as the register port section states.

Ingress
-------

Transfer
^^^^^^^^

A beat transfers on an edge where ``in_valid`` and ``in_ready`` are both high.
``in_ready`` comes straight from a register.
The transport holds a beat and its fields stable while ``in_valid`` is high and ``in_ready`` is low.
``in_valid`` may fall between beats.

Every 512 bits of ``in_data`` are stored and sent unchanged, including bytes beyond ``in_bytes``.
``in_bytes`` is stored as given. The transport must send 1 to 64.

Every transferred beat ends in exactly one of four ways:

* it is stored in a cell and counted in ``IN_CELLS``,
* it is dropped and counted in ``DROP_CTX``,
* it is dropped and counted in ``DROP_PSN``,
* it is lost to a reset of ``clk_core``.

So, without a reset, a counter clear or saturation, the number of transferred beats equals ``IN_CELLS + DROP_CTX + DROP_PSN`` once ingress is idle and its pipeline has settled.

Context state
^^^^^^^^^^^^^

Each context keeps, on the ingress side:

* its enable bit (from ``CTX_ENABLE0`` to ``CTX_ENABLE2``),
* P, the PSN of its last stored beat (24 bits),
* in_read, set while a read is in progress: a beat was stored and no last beat yet,
* err, set by a PSN drop and cleared when a last beat is stored,
* fresh, set when the context is enabled,
* abort, set when the context is disabled during a read.

Enabling a context (its enable bit written from 0 to 1) sets fresh and clears in_read and err.
On that edge, every beat of the context that the block has taken and not yet stored is dropped and counted in ``DROP_CTX``.
A beat taken before the enable therefore never becomes the first beat of the new sequence.
Writing a bit with its current value changes nothing.

Drop rules
^^^^^^^^^^

The block checks a beat on the edge on which it would store it.
The checks are made in this order:

1. If ``in_ctx`` is ``N_CTX`` or more, the beat is dropped and counted in ``DROP_CTX``.
2. If the context is disabled on that edge, the beat is dropped and counted in ``DROP_CTX``.
   A beat that was enabled when it transferred and is disabled by the time it is stored is dropped.
3. If the context is fresh, the beat waits as the next section states and is then stored with any PSN.
4. If the context's abort flag is set, the beat is dropped and counted in ``DROP_CTX``.
5. If in_read is set, a beat with ``in_psn`` equal to P or P+1 (modulo 2^24) is stored.
6. If in_read is clear, a beat with ``in_psn`` equal to P+1 (modulo 2^24) is stored.
7. Any other beat is dropped, counted in ``DROP_PSN``, and sets err.

``in_psn`` is the PSN of the response packet, shared by all beats of that packet.
The transport drops out-of-sequence packets, so a read arrives as packets with consecutive PSNs.
A 4 KB read sent as four 1 KB packets with PSNs 100 to 103 is 64 beats: 16 with PSN 100, 16 with 101, 16 with 102, 16 with 103, the last with ``in_last``.
The next read on that context starts with PSN 104.

When a beat is stored:

* P takes ``in_psn``,
* in_read takes the inverse of ``in_last``,
* the cell records err as it stands before this beat,
* err clears if ``in_last`` is set,
* fresh clears.

A dropped beat changes nothing but err and the drop counters.
A PSN drop before the first beat of a read therefore marks that read errored.

Fresh contexts
^^^^^^^^^^^^^^

The first beat for a fresh context waits at the head of ingress until all of these hold:

* the context holds no cells,
* the drain is not walking its chain,
* its abort flag is clear,
* its aborted completion, if one is owed, has been loaded into the ``eg_*`` registers.

While it waits, ``in_ready`` falls once the block's input buffer is full, and beats for other contexts wait behind it.
The beat is then stored with any PSN, and its PSN becomes both P and the PSN that the next completion of the context counts from.
A context that is disabled while its first beat waits drops that beat.

Disable during a read
^^^^^^^^^^^^^^^^^^^^^

Disabling a context (its enable bit written from 1 to 0) while in_read is set after that edge's store sets its abort flag.
A beat stored on the same edge as the disable is taken into account first.
From then on, beats for the context are dropped (rule 2) until the context is enabled again.
The context's cells already stored are sent as usual, without ``eg_last``, since no last beat was stored.
When the chain is empty, the block queues a completion with status aborted, counts it in ``ABORTS`` and clears the abort flag.
Disabling a context with in_read clear sets no abort flag; its stored reads are sent and completed as usual.

Stalls
^^^^^^

``in_ready`` falls only for these reasons:

* no free cell in a bank that the allocator may use on that edge,
* the fresh-context wait above,
* the link write buffer is full (two link writes waiting, see "Where requests meet"),
* ``clk_core`` is in reset.

A beat waits on an edge when one of the first three reasons holds for it on that edge.
A beat that the drop rules drop waits for no free cell.
``in_ready`` is 1 after every edge on which no beat waits, outside the reset's edges L+2 to H+2.
So ``in_ready`` is 1 again after the edge that stores or drops the waiting beat, and the next beat can transfer on the edge after it.
When a fresh context's aborted completion is the last of its conditions to hold, its first beat no longer waits on the edge after the one that loads that completion into the ``eg_*`` registers.

Egress
------

Each beat is a payload beat (``eg_vc`` = 0) or a completion beat (``eg_vc`` = 1).
There is no ready: a beat leaves in the cycle in which ``eg_valid`` is high.
While ``eg_valid`` is 0, ``eg_vc``, ``eg_data``, ``eg_ctx``, ``eg_bytes`` and ``eg_last`` are 0, from the fourth edge after the reset's edge L on.

Payload beat
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``eg_vc``
     - 0
   * - ``eg_ctx``
     - the context
   * - ``eg_data``
     - the stored 512 bits of the cell
   * - ``eg_bytes``
     - the stored byte count, 1 to 64
   * - ``eg_last``
     - 1 on the cell that holds a read's last beat

Completion beat
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``eg_vc``
     - 1
   * - ``eg_ctx``
     - the context
   * - ``eg_data[23:0]``
     - PSN of the read's last stored cell
   * - ``eg_data[31:24]``
     - 0
   * - ``eg_data[63:32]``
     - byte total: the sum of ``in_bytes`` over the read's stored cells, modulo 2^32
   * - ``eg_data[65:64]``
     - status: 0 ok, 1 errored, 2 aborted
   * - ``eg_data[511:66]``
     - 0
   * - ``eg_bytes``
     - 0
   * - ``eg_last``
     - 0

Status is 1 when the read's last cell recorded err set, that is, when a beat for the context was dropped for its PSN between the previous stored last beat and this read's last beat.
Status is 2 for the completion of a read ended by a disable. Its PSN and byte total cover the cells of that read that were stored.

Order
^^^^^

* Payload beats of one context leave in the order their beats were stored.
* A read's completion leaves after that read's last payload beat.
* Completions of reads that ended with a last beat leave in the order of their reads' last payload beats, across all contexts.
* An aborted completion leaves after the last payload beat of its context that was stored before the disable, and before any payload of the context that was stored after the next enable.
* The completions of one context leave in the order of its reads.
* Payload of a context may leave before an earlier read's completion of that context, since the two classes have their own credits.
* Order between contexts is otherwise free. The drain serves contexts that hold cells in round robin, at most 64 cells in one walk.
  Each context that holds cells is walked once a round, in rising context number after the one last granted, wrapping round. A context that is still writing back its previous walk when its turn comes waits for the next round.

Credits
^^^^^^^

Each virtual channel has an outstanding-credit counter (8 bits, reset 0) and a limit (``PL_CREDIT_LIMIT``, ``CPL_CREDIT_LIMIT``).

* A beat of class c can be granted only while outstanding_c is less than limit_c. The grant adds one to outstanding_c.
* Each cycle that ``eg_crd_pl`` or ``eg_crd_cpl`` is high returns one credit of that class. The inputs are registered first.
* A return sampled while the counter is 0 is counted in ``STRAY_CRD_PL`` or ``STRAY_CRD_CPL`` and ignored. The counter never goes below 0.
* A limit write takes effect for the next grant. Lowering a limit below outstanding_c reclaims nothing: the class waits until returns bring the count under the new limit.
* A limit of 0 stops the class; with completions stopped, payload stops once 13 completions are queued (Class choice).
  While ``PL_CREDIT_LIMIT`` is 0, the drain passes over contexts that hold cells, so another context's aborted completion is still sent.
  At a limit of 1 or more the drain keeps a context that holds cells until it is granted, so an aborted completion can wait behind it for the next payload credit.

The DMA write engine must return exactly one credit for each beat it has taken from its buffer, and never more than it was sent.
It must return completion credits without waiting for further payload.
Its buffer for class c must hold at least limit_c beats.

Class choice
^^^^^^^^^^^^

The class is chosen for each slot at the drain's grant.
When both classes are ready, they take slots in turn.
When one class has nothing to send or no credit, the other class takes the slot.
A class out of credit never holds the wires.
Serving an aborted completion takes one slot in which no beat is sent.

The completion queue holds 16 entries.
A completion enters it when its read's last cell is walked, or when an abort is served.
A walk ends when the queue has no room for the completions its cells in flight may add.
A walk takes a cell only while the queue holds at most 12 completions, so payload stops while 13 or more wait for a slot.
``CPL_QUEUE_LEVEL`` never exceeds 16.
While no completion is granted (a completion limit of 0, or no completion credit left), at most 16 reads have their last payload beat sent and their completion unsent.

Credit loop and the full-rate minimum
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A beat loaded at edge e is sampled by the DMA write engine at edge e+1.
Let D be the number of cycles that the engine adds between sampling a beat and driving its credit.
With D = 0 it drives ``eg_crd_*`` from a register loaded at edge e+1, and the block samples the return at edge e+2.

A return sampled at edge r is counted at edge r+1, allows a grant at edge r+2 and a beat loaded at edge r+6.
A credit is therefore in use for 8 + D cycles, from one grant to the next grant it allows.

To send one beat of a class in every cycle, limit_c must be at least 8 + D.
One context alone is walked again 3 cycles after its walk ends, so it gets 64 of every 67 cycles; two or more contexts holding cells give every cycle.
This is the block's requirement on the DMA write engine: a buffer of at least 8 + D beats for each virtual channel, with the credit limit set to match.
The reset limit of 16 gives full rate for D up to 8.
With a limit of 8 + D - 1 the payload rate falls to (7 + D) / (8 + D) of the cycles with two or more contexts holding cells, and to (7 + D) / (10 + D) with one.

Register port
-------------

Handshake
^^^^^^^^^

The port uses a four-phase handshake on ``clk_reg``:

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block carries out the access in ``clk_core`` and raises ``reg_ack``. For a read, ``reg_rdata`` holds the value from the rise of ``reg_ack`` until ``reg_req`` falls.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester may then start the next access.

``reg_rdata`` is 0 while ``reg_ack`` is low, during the acknowledge of a write, and from the first ``clk_reg`` edge that samples ``reg_req`` low after an acknowledge.
``reg_ack`` never rises while ``reg_req`` is low.
A write has taken effect in ``clk_core`` when ``reg_ack`` rises, so a read that follows returns the written value.
A read returns the register's value on one ``clk_core`` edge between the rise of ``reg_req`` and the rise of ``reg_ack``.
The time an access takes is not specified. The requester waits for ``reg_ack``, and may hold ``reg_req`` for as long as it needs after ``reg_ack`` rises.
Each access is acknowledged once: ``reg_ack`` stays high until the block samples ``reg_req`` low.
After a write, the block takes the next access no earlier than the third ``clk_reg`` edge after ``reg_ack`` falls. Reads are not delayed.

Reset and the handshake
^^^^^^^^^^^^^^^^^^^^^^^

* While ``clk_reg``'s domain is in reset, ``reg_ack`` is low and no access is taken.
* While ``clk_core``'s domain is in reset, no access is carried out. ``reg_ack`` can still rise then for an access that ``clk_core`` carried out just before the reset, from levels that the port sampled before it, and a read then returns the value it read before the reset.
* After a reset of both domains, or of ``clk_reg`` alone, ``reg_req`` that is still high, or is raised, after the reset ends is a new access. It is carried out and acknowledged normally. This holds when ``reg_req`` rises on the first edge of ``clk_reg`` after ``rst_n`` rises.
* If both domains reset, a write whose ``reg_req`` falls before ``clk_reg``'s domain works again is lost with the other registers, even if ``reg_ack`` rose.
* A reset of ``clk_core`` alone leaves ``reg_ack`` and ``reg_rdata`` as they are. An access that was acknowledged keeps ``reg_ack`` high, and a read keeps its data, until ``reg_req`` falls, and it is not taken as a new access. An access not yet acknowledged is acknowledged once, either early in the reset as above or once ``clk_core`` has carried it out after the reset.
* After a reset of ``clk_core`` alone, a write whose ``reg_req`` is high when ``rst_n`` falls stands, whenever ``reg_req`` falls.
  If ``clk_core`` had carried it out before the reset, the block carries it out once more when ``clk_core`` is up, with no second acknowledge.
  It starts no other access before that, and the next access keeps its own address and data.
* After a reset of ``clk_core`` alone, a write whose handshake had ended before ``rst_n`` fell is not repeated, and its register reads the reset value.
  A write whose ``reg_req`` fell before ``rst_n`` fell, while ``reg_ack`` was still high, may be carried out once more, so its register reads either value.
* After a reset of ``clk_reg`` alone, an access whose ``reg_req`` is still high is carried out again and acknowledged once, with the read data of the new access.
* The port never waits for a ``reg_req`` fall that the requester has no reason to make: a reset in any phase of the handshake leaves the port able to complete the next access.

Register map
------------

``reg_addr`` is a 32-bit word address.
An unmapped address reads 0, ignores writes and is acknowledged normally.
Bits that a register does not define read 0 and ignore writes.
Enable bits of contexts ``N_CTX`` and above read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
     - Rule
   * - 0x00
     - ``INFO``
     - RO
     - ``N_CTX``
     - [7:0]
     - number of contexts
   * - 0x01
     - ``PL_CREDIT_LIMIT``
     - RW
     - 16
     - [7:0]
     - payload credit limit, 0 to 255
   * - 0x02
     - ``CPL_CREDIT_LIMIT``
     - RW
     - 16
     - [7:0]
     - completion credit limit, 0 to 255
   * - 0x03
     - ``REVISION``
     - RO
     - 0x0102
     - [15:0]
     - revision of the block, major in [15:8] and minor in [7:0]; new in 1.1
   * - 0x04
     - ``CTX_ENABLE0``
     - RW
     - 0
     - [31:0]
     - bit i enables context i
   * - 0x05
     - ``CTX_ENABLE1``
     - RW
     - 0
     - [31:0]
     - bit i enables context 32+i
   * - 0x06
     - ``CTX_ENABLE2``
     - RW
     - 0
     - [31:0]
     - bit i enables context 64+i
   * - 0x08
     - ``FREE_CELLS``
     - RO
     - 1024
     - [10:0]
     - free cells that the allocator can reach
   * - 0x09
     - ``PL_OUTSTANDING``
     - RO
     - 0
     - [7:0]
     - payload credits granted and not returned
   * - 0x0A
     - ``CPL_OUTSTANDING``
     - RO
     - 0
     - [7:0]
     - completion credits granted and not returned
   * - 0x0B
     - ``CPL_QUEUE_LEVEL``
     - RO
     - 0
     - [4:0]
     - completions queued and not yet granted a slot, 0 to 16
   * - 0x10
     - ``IN_CELLS``
     - RO, write clears
     - 0
     - [31:0]
     - beats stored in cells; wraps
   * - 0x11
     - ``OUT_CELLS``
     - RO, write clears
     - 0
     - [31:0]
     - payload beats sent; wraps
   * - 0x12
     - ``CPL_SENT``
     - RO, write clears
     - 0
     - [31:0]
     - completion beats sent; wraps
   * - 0x13
     - ``DROP_CTX``
     - RO, write clears
     - 0
     - [15:0]
     - beats dropped for a disabled or out-of-range context or an abort; saturates at 0xFFFF
   * - 0x14
     - ``DROP_PSN``
     - RO, write clears
     - 0
     - [15:0]
     - beats dropped for their PSN; saturates at 0xFFFF
   * - 0x15
     - ``ABORTS``
     - RO, write clears
     - 0
     - [15:0]
     - aborted completions queued; saturates at 0xFFFF
   * - 0x16
     - ``STRAY_CRD_PL``
     - RO, write clears
     - 0
     - [15:0]
     - payload credit returns with none outstanding; saturates at 0xFFFF
   * - 0x17
     - ``STRAY_CRD_CPL``
     - RO, write clears
     - 0
     - [15:0]
     - completion credit returns with none outstanding; saturates at 0xFFFF

``REVISION`` reads 0x0000_0103 (major 1, minor 3) in release 1.3, 0x0000_0102 in release 1.2 and 0x0000_0101 in release 1.1.
In release 1.0, address 0x03 is unmapped and reads 0.
The value is set in metal, so a metal-only revision of the layout can change it.

Counter rules:

* A write of any value to a counter clears it.
* An event on the edge of the clear is counted after the clear, so the counter then reads 1.
* A 32-bit counter wraps from 0xFFFFFFFF to 0.
* A 16-bit counter stops at 0xFFFF until it is cleared.
* ``FREE_CELLS`` reads 1,024 minus the cells that hold stored beats, once the drain and ingress are idle. While cells are in flight it may read lower.
* ``PL_OUTSTANDING`` and ``CPL_OUTSTANDING`` read the counters that the credit rule uses.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Source of the limit
   * - read latency, drain grant to the beat's ``eg_*`` registers
     - 4 cycles
     - 4 cycles
     - the requirements, Targets
   * - end-to-end latency, idle context without contention
     - 7 cycles
     - 10 cycles
     - the requirements, Targets
   * - peak rate, each way
     - 1 cell a cycle (448 Gb/s at 875 MHz) while two or more contexts hold cells (Credit loop)
     - 1 cell a cycle
     - the requirements, Function
   * - sustained workload, each way
     - measured by the workload run
     - at least 0.94 cells a cycle
     - the requirements, Targets
   * - full-rate credit minimum for each virtual channel
     - 8 + D credits
     - none
     - this document, Credit loop

The pipelines behind these figures are given in the architecture plan, Pipelines.

How the figures are measured
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

End-to-end latency: a single-beat read for an idle context, with credits available and no other traffic, transfers on edge t0.
Its payload beat's ``eg_*`` registers load on edge t1.
The figure is t1 - t0, which the design gives as 7.

Read latency is measured by credit release, since the grant is not a port.
A context holds cells and waits only for payload credit: the payload counter equals the limit, its previous walk ended more than 16 cycles before, and the completion queue is empty.
One payload credit is returned, sampled at edge r, which allows the grant at edge r+2.
The context's next payload beat loads its ``eg_*`` registers at edge e.
The figure is e - (r + 2), which the design gives as 4.

Sustained workload: every context is enabled and active.
Each read is 4 KB, sent as four 16-beat packets, 64 cells.
One read in four ends with a partial last cell (1 to 63 bytes).
The transport offers a beat in every cycle, picking the context of each packet at random.
The DMA write engine model has D = 2, and both credit limits are exactly 8 + D = 10.
Beats transferred at the ingress port (every one is stored, since the run drops none) and payload beats sent are counted over a window of 8,000 cycles that starts 3,000 cycles after traffic starts, and each is divided by the window's length in cycles.
The run prints the window's start and end times (``FIGURE workload_window_start_ns`` and ``FIGURE workload_window_end_ns``), which bound the activity used for power.
The same run then lowers both limits to 8 + D - 1 and measures the payload rate again over 4,000 cycles (``FIGURE out_cells_per_cycle_below_minimum``). It must not exceed (7 + D) / (8 + D), which the credit loop allows.
A completion costs one slot for each 64-cell read, so the payload rate cannot exceed 64/65 = 0.985 cells a cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A context's chain is pushed and drained on one edge, and the walk takes its last cell on that edge
     - The pushed cell becomes the chain's only cell and is sent next. No cell is lost, sent twice or sent to another context.
   * - A context's only cell is sent and freed, the cell is reused by another context, and the first context then receives a beat
     - The beat starts a new chain for the first context. The other context's chain is unchanged.
   * - Two cells whose link entries share one link RAM word: one is read by the drain and the other written by ingress on one edge
     - The write waits in a buffer of two entries for a later free edge. A later read of that entry takes the buffered value. Both chains stay intact. Ingress stalls while the buffer is full.
   * - The allocator and the drain want the same bank on one edge
     - The allocator takes another bank. If no other bank has a free cell, ingress waits one cycle.
   * - A free cell is pushed back to its bank's free list on the edge the allocator pops from that list
     - Both are taken. The pushed cell can be popped on a later edge.
   * - A walk would add a completion with the completion queue full
     - The walk ends first. The context is served again when the queue has room.
   * - A credit limit is written during traffic
     - The new limit applies from the next grant. Lowering it reclaims nothing. Outstanding credits never exceed the larger of the old and new limit.
   * - A credit return and a grant of the same class on one edge
     - Both are taken. A return is stray only if the counter is 0 before that edge's grant.
   * - A context is disabled on the edge a beat for it is stored
     - The store is taken first. If in_read is then set, the abort flag is set.
   * - A beat for a context waits in the input buffer (for a free cell) while the context is disabled
     - The beat is dropped when it reaches the store, counted in ``DROP_CTX``. If the context had a read in progress, it is aborted.
   * - A context is enabled again while its abort is pending or its aborted completion is unsent
     - The first new beat waits until the aborted completion has left. The new read starts with that beat's PSN.
   * - A context is disabled and enabled again while one of its beats waits in the block's input registers
     - The enabling edge drops that beat and counts it in ``DROP_CTX``. The first beat taken after the enable starts the new sequence.
   * - A context is enabled again after an abort and disabled once more with no beat in between
     - No second aborted completion is queued, since the enable cleared in_read.
   * - A context is enabled again while it still holds complete reads waiting for credit
     - The first new beat waits until the chain is empty. Completions of the old reads keep their PSNs and totals.
   * - A counter is cleared on the edge of one of its events
     - The counter reads 1 after that edge.
   * - A register access meets a reset
     - As stated under "Reset and the handshake".
   * - A credit return or beat arrives during a reset
     - It is ignored; a beat transfers only while ``in_ready`` is high.
   * - Reads of different contexts finish on one edge, or a completion and a payload beat are both ready
     - Completions keep the order of their reads' last payload beats. The classes take slots in turn. Order between contexts is free.

Modes
-----

In functional mode ``scan_en`` is 0.
In shift mode both clocks run in phase at 100 MHz, ``scan_en`` is 1 and ``rst_n`` is 1.
In shift mode the memories are disabled, and nothing on the functional ports has a meaning.
The scan chains, their lengths and their order are described in the architecture plan, Clock, power, test, Vt.
