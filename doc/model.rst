Model checking
==============

The ordering rules of the block are checked by two small Murphi models.
``model/rre_protocol.m`` holds the messages at the ports.
``model/rre_pipeline.m`` holds the context pipeline cycle by cycle.
Both are checked with Rumur.
You run them with ``make model`` (the target is in ``model/model.mk``, outside CI).
Each model is generated to C, compiled with ``cc -O2 -mcx16`` and run on 2 threads.
The target fails on any assertion, invariant, deadlock or liveness failure, and on a run longer than 300 s.

Each model also carries variants that remove one fix, selected by the constant ``VARIANT``.
``make model`` requires the design (variant 0) to pass and every variant to fail with its own message.
This shows that each check can fail.

Message model
-------------

The message model holds the block at the level of its port messages.
Every rule is one message or one internal step.

.. list-table::
   :header-rows: 1

   * - Message or step
     - Rule
   * - transport beat (context, packet PSN, last)
     - ``transport first beat``, ``transport last beat``, ``transport bad beat``
   * - context enable and disable, payload credit limit write
     - ``enable``, ``disable``, ``write payload credit limit``
   * - push edge (enable, abort, fresh and PSN checks, then append or drop)
     - ``push``
   * - payload beat, with its completion queued on a read's last cell
     - ``drain payload``
   * - aborted completion queued when the chain is empty
     - ``drain abort completion``
   * - completion beat
     - ``send completion``
   * - credit returns, and a payload credit return with none outstanding
     - ``return payload credit``, ``return completion credit``, ``stray payload credit``

The receiver checks each beat against the reads that the transport sent.
A message that its state does not expect is an error.
A payload beat must continue the open read in order, or start a read at its first beat.
A completion must match the oldest read whose last beat has arrived, with the PSN of that read's last cell, its cell count as byte total, and status errored exactly when a beat of that read was dropped for its PSN.
An aborted completion must close an open read that has no last beat.
In a quiescent state no read is left without a completion, unless its context is enabled and still inside the read.
A state with work left and no enabled rule is a deadlock.

Sizes of the message model:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - contexts
     - 2 (a symmetric set)
   * - cells in the pool
     - 3
   * - PSN
     - 2 bits, of which the descriptor keeps the low bit
   * - read
     - 1 or 2 beats, the second in the same packet or the next
   * - completion queue
     - 2 entries
   * - payload credit limit
     - 2 at reset, written to 1 or 2; DMA buffer 2 beats
   * - completion credit limit
     - 1
   * - transport beats
     - 4, plus 1 beat with a wrong PSN inside a read
   * - register writes
     - 3 (both contexts start enabled and fresh)
   * - stray credit returns
     - 1

The message model leaves out the timing of the pipeline.
A walk takes one cell at a time with no cells in flight, so the busy flag, the walk snapshot and the completion-queue room for cells in flight are not in it.
Out-of-range contexts are not in it, because they are dropped like disabled ones.
The transport sends a beat with a wrong PSN only inside a read, never between reads.
The transport starts a read only on an enabled context, and an enable abandons the transport's read in progress.

Pipeline model
--------------

The pipeline model takes one rule per rising edge of ``clk_core``.
The rule's parameters are the inputs of that cycle: the beat (none, or a context with its last flag), the credit returns, the write bank where two banks are allowed, and the granted context where two are eligible.
It holds every table of the design:

* the context table (count, head and its descriptor, tail, busy),
* the link RAM entries, two to a word, and one link write buffer of 2 entries per bank,
* the free list of each bank,
* the I1 register and the cell write register (W),
* the grant register, the walk, and the L, A and C stage registers,
* the completion queue and the credit counters with their input registers.

The model checks these rules on every edge:

* no cell is allocated while it is owned, and only its owner frees it,
* the free cells, the cells counted in chains and the cells in flight add up to the pool,
* every cell that reaches E holds the data written for its context, with a matching last flag,
* every cell of a context reaches E in acceptance order,
* a completion reaches E only after its read's last payload beat,
* no link entry is read on the edge it is written,
* no link word is read and written on one edge (the macro model flags this),
* no cell-store bank is written and read on one edge,
* the completion queue and the link write buffers never overflow,
* from every state the block can drain (a liveness property; it stands for deadlock).

Sizes of the pipeline model:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - contexts
     - 2 (a symmetric set)
   * - banks
     - 2 of 2 cells, one link word of 2 entries per bank
   * - link write buffer
     - 2 entries per bank
   * - completion queue
     - 2 entries
   * - payload credit limit
     - 2
   * - completion credit limit
     - 1
   * - ingress beats
     - 3

The pipeline model leaves out PSN, enables and aborts, which the message model holds.
It leaves out the burst limit of 64 cells, because no chain reaches it.
It holds the free list as a queue of cells and leaves out its words, its prefetch buffer and its never-used counter.
It leaves out the ingress register and skid buffer: the I1 register takes a beat on any edge on which it pushes, which stands for a full-rate ingress.
So a beat is pushed one edge after it arrives, and the model does not check latency.
With liveness the model runs at 3 ingress beats, because at 4 beats the liveness check does not end within 300 s.
``make model`` also runs the model at 4 beats with the liveness property removed, which checks every other rule there.

Decisions
---------

The models had to settle these points, which the specification must state.

Ingress and abort:

* Enabling a context clears its read-in-progress and error flags, as it sets the fresh flag.
* Enabling a context drops every beat of that context still held in the ingress registers.
* The first beat after an enable waits until the context holds no cells, is not busy, has no abort pending and its aborted completion has left on the egress port. A beat of a context that is disabled while it waits is dropped.
* A beat dropped for its PSN sets the error flag only while the context is enabled and has no abort pending.
* The drain rebuilds the PSN of each cell from the descriptor's low bits, adding 1 when they change. This holds because the accepted PSNs of one context step by 0 or 1 between enables.

Egress order:

* The next read's payload may leave before the completion of a read that ended with ``eg_last``. The completions of one context leave in read order.
* After an aborted read, which has no ``eg_last``, the next read's payload leaves only after the aborted completion. The fresh-context wait provides this.
* A read's last cell is taken only while the completion queue has room for its completion. The aborted completion also waits for room.

Pipeline:

* A slot goes to a completion only on an edge on which no walk cell passes L.
* The payload credit of a cell is reserved on the edge on which it passes L.
* A walk ends on the first edge on which it cannot take a cell (snapshot taken, no payload credit, or no completion-queue room for a last cell). The head is written back on that edge when R was at least 1 on the walk's last L.
* A granted walk that cannot take its first cell ends with no write-back.
* A context is eligible for a grant when its count is at least 1, it is not busy, a payload credit is free and the completion queue is not full. The grant register loads on an edge on which it is free after that edge.
* The allocator avoids the bank of the cell in the L register, which is read at C on the write edge.
* A link write goes to the write buffer only when its word is read on the same edge. The oldest buffered write is written on an edge on which that bank has no push write and does not read that word. A link read takes the youngest buffered entry of its cell. Ingress stalls when the buffer of the bank that the push would write is full.

Results
-------

The runs below were made by ``make model`` with Rumur 2025.02.02 on 2 threads.
The whole target took 8 min 26 s.
The state counts of the message model vary slightly between runs, because its symmetry reduction runs on 2 threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Result
     - States
     - Time
   * - message
     - 0, the design
     - no error
     - 22,781,074
     - 226 s
   * - pipeline
     - 0, the design
     - no error, drain always reachable
     - 90,289
     - 6 s
   * - pipeline, 4 beats, no liveness
     - 0, the design
     - no error
     - 2,152,005
     - 52 s

Each variant below removes one fix, and the model finds its counterexample.

.. list-table::
   :header-rows: 1

   * - Model
     - Variant
     - Error found
     - Shortest sequence
   * - message
     - 1, no completion-queue room check (design review R5)
     - completion queue overflow
     - an aborted completion and a read's completion are queued before either is sent; the last cell of a further one-beat read is taken
   * - message
     - 2, disable sets no abort flag (design review R6)
     - read left open with no completion to come
     - first beat of a 2-beat read pushed, disable, cell drained
   * - message
     - 3, fresh beat dropped while an abort is pending
     - payload of two reads under one completion
     - beat 0 of read A pushed, disable, enable, beat 0 of read B offered, A's cell drained, aborted completion queued, B's beat pushed and sent ahead of the aborted completion
   * - message
     - 4, enable checked only before the push edge
     - read left open with no completion to come
     - beat 0 of a 2-beat read offered, disable, beat pushed, cell drained
   * - message
     - 5, fresh beat not held and drain PSN not loaded
     - completion PSN is not its read's last PSN
     - first read of a context starts at PSN 2; the drain keeps its reset PSN 0
   * - message
     - 6, enable keeps the read-in-progress flag
     - aborted completion with no read open
     - beat 0 of a 2-beat read pushed, disable, enable, cell drained, aborted completion queued, disable, a second aborted completion queued and sent
   * - message
     - 7, enable keeps the error flag
     - errored completion for a read with no drop
     - beat 0 pushed, a beat with a wrong PSN dropped, disable, enable, a one-beat read pushed; its completion is errored
   * - message
     - 8, enable keeps a held beat
     - beat with a bad PSN accepted
     - beat 0 of a read offered, disable, beat dropped, a beat with a wrong PSN offered, enable, that beat accepted as the fresh first beat
   * - pipeline
     - 1, push decides on the count before the pop (design review R1)
     - link entry read on the edge it is written
     - one beat pushed and granted; a second beat for that context pushed on the edge of the walk's only L
   * - pipeline
     - 2, no link write buffer
     - link word read and written on one edge
     - three beats for one context; its first two cells share bank 0's link word; the walk reads the first cell's entry on the edge that the third beat writes the second cell's entry
   * - pipeline
     - 3, link write buffer without forwarding
     - head written back from a link entry never written
     - one beat for context A, two for context B; B's link write is buffered because A's walk reads that word; B's walk then reads the entry from the macro and writes back an undefined head

Findings
--------

The message model found three faults in the ingress and abort rules as first written.
The design variant holds the fix of each, listed under Decisions.

* An abort leaves the read-in-progress flag set. After an enable and a second disable with no beat between, a second aborted completion with no cells is sent for a read that is already closed.
* An abort leaves the error flag set. The first read after the enable is reported errored, although none of its beats was dropped.
* A beat held in the ingress registers across a disable and an enable is taken as the fresh first beat of the new sequence, with any PSN.

The pipeline model found no fault in the design variant at the sizes above.
