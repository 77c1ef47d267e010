Release 1.2 errata runs
=======================

Release 1.2 fixes three faults that a reading of the 1.1 RTL against the interface specification found (D1 to D3 below).
Each fault has a directed case in the bench, written from the specification, and each case was run first on the 1.1 RTL to show the fault and then on the 1.2 RTL.
Three more cases guard the fixes against faults of candidate fixes that the review of the 1.2 plan found (M2, M4 and M5), so they pass on 1.1 as well.
The first 1.2 RTL passed five of the six cases and failed the D2 case in a narrower window than 1.1 (see D2).
The released 1.2 RTL adds a last-acknowledge flop to the replay and passes all six.

Runs
----

Every case was run alone with ``+test=NAME +seed=1``, in a folder that holds copies of ``rtl/`` and ``tb/``, with the simulator command of ``make revision-mutants``.
The bench is the 1.2 bench in every run.
On the 1.1 RTL it runs with ``+release=1.1``, which selects the rules of 1.1 where 1.2 changes them: ``clk_core`` resets one edge earlier, and ``REVISION`` reads 0x0000_0101.
Without it, every run on the 1.1 RTL stops at the end of the first reset, because 1.1 raises ``in_ready`` one edge before 1.2 may::

    ERROR at 44.0 ns, edge 38: in_ready high after edge 37 (L+37 and H+2, L = 0, H = 35), must be 0 after edges L+2 to H+2

``make errata`` (``tools/errata.mk``) runs the six cases on both source sets and compares each outcome with its own table.
On the first 1.2 RTL it ended ``errata: 5 of 6 cases held their outcomes`` and failed on the D2 case.
On the released 1.2 sources (the CI run ``ci-2e11ffe``, a clean clone with an empty HOME) it ended ``errata: 6 of 6 cases held their outcomes``.
Seeds 1 to 8 of every case gave the same outcomes on both RTL sets.

D1, aborted completion with the payload class stopped
------------------------------------------------------

With ``PL_CREDIT_LIMIT`` at 0, a context that holds cells stays the drain's candidate, so a context that was disabled in mid-read and owes only its aborted completion is never served.
The case ``d1_abort`` grants the aborted context last, then stores complete reads on the two contexts that follow it, so the round robin must pass both.
It then enables the aborted context again and offers 48 beats on it and on a fourth context.
On 1.1 the completion never leaves, and the re-enabled context's first beat blocks ingress for every context::

    ERROR at 2298.3 ns, edge 2012: PL_CREDIT_LIMIT 0 for 1001 cycles: aborted completion of context 1 not sent,
      46 of 48 beats still to transfer, in_ready low for the last 997 cycles with in_valid high

This breaks the rules that a limit of 0 stops only its class (Egress, Credits) and that an aborted completion is queued once the chain is empty (Ingress, Disable during a read).
On 1.2 the completion leaves with no payload credit, and ingress is idle 50 cycles after the enable.
At limits 1 and 2 the abort waits behind one context that holds cells, as in 1.1, and leaves on edge r+12 after the payload credit sampled on edge r (the bound is r+24).

The guard ``d1_limits`` (M2) stores three 40-cell reads on each of two contexts and releases them at each limit from 1 to 8, with D = 2.
The round robin with at most 64 cells a walk (Egress, Order) means that neither context may send more than 64 payload beats in a row while the other holds cells.
On 1.1 and 1.2 alike, the longest such run was 6 beats at limit 1, 6 more for each further credit up to 42 at limit 7, and 52 at limit 8.
A copy of the 1.2 RTL that passes over at every limit fails the case at limit 2 (``context 20 sent 65 payload beats in a row while context 21 held 120 cells``).

D2, write lost to a reset of ``clk_core`` alone
-----------------------------------------------

The case ``d2_replay`` places a reset of ``clk_core`` alone on every ``clk_core`` edge of a write's handshake, from the edge after ``reg_req`` rises to the edge after the requester sees ``reg_ack`` fall.
The pulse covers one edge, and four edges in a second sweep, and no ``clk_reg`` edge samples it.
A second write, to another register, is queued behind the first.
Each write is judged from the port's times by the rules of Register port, Reset and the handshake.
A write whose ``reg_req`` is still high after the reset ends (edge H+3 in 1.2) must stand, and a write whose handshake ended before ``rst_n`` fell must read the reset value.
Between the two, either value is accepted.
Each write must also be acknowledged exactly once.

On 1.1 the first write (``CTX_ENABLE1``) was carried out at 6758.9 ns, and ``rst_n`` was low from 6763.2 to 6763.8 ns, which cleared the register on edge L+2 at 6765.8 ns.
``reg_ack`` then rose at 6785.4 ns from the done level sampled before the reset, and fell at 6795.4 ns with ``reg_req`` still high, so the requester dropped ``reg_req`` and the write was lost::

    ERROR at 6985.4 ns, edge 6117: first write, reset 15 edges after reg_req: register 05 reads 00000000, written a50f013c;
      reg_req fell at 6795.9 ns, after the reset of clk_core ended (edge H+2 at 6766.9 ns), so the write must be carried out after it

On the first 1.2 RTL the replay covered the acknowledges that were still high when ``clk_reg`` first saw ``clk_core`` down.
It missed a write acknowledged on the ``clk_reg`` edge just before the clear.
``clk_reg`` sees the reset three of its edges after the clear, and by then the requester has dropped ``reg_req`` and ``reg_ack`` has fallen.
In the failing run, ``reg_ack`` rose at 13925.4 ns, the registers were cleared on edge L+3 at 13926.2 ns, ``reg_req`` fell at 13935.9 ns, and ``reg_ack`` fell at 13945.4 ns, on the edge that first reads ``clk_core`` down, so the replay flag was never set::

    ERROR at 14145.4 ns, edge 12386: first write, reset 32 edges after reg_req: register 05 reads 00000000, written a520013c;
      reg_req fell at 13935.9 ns, after the reset of clk_core ended (edge H+3 at 13927.3 ns), so the write must be carried out after it

A copy of the case that reports every position in place of stopping found the window below.
In every other position both writes held the values that the rules allow, and the second write always stood with its own data.

.. list-table::
   :header-rows: 1

   * - Sweep (seed 1)
     - Positions
     - Write lost on 1.1
     - Write lost on 1.2
   * - one-edge reset
     - 62 (1.1), 61 (1.2)
     - 26, edges 15 to 40
     - 8, edges 32 to 39
   * - reset of up to four edges
     - 62 (1.1), 61 (1.2)
     - 23, edges 15 to 37
     - 4, edges 32 to 35

The released 1.2 RTL also sets the flag from ``ack_q`` as it was one ``clk_reg`` edge earlier, held by the second ``clk_reg`` spare flop (design review, G1).
With it no position loses a write, in either sweep, on seeds 1 to 8, and the unit test ``regs_sweep`` reads ``lost 0`` in each of its four phases.

The guard ``d2_ended`` (M4) writes ``PL_CREDIT_LIMIT`` (0 first, as in the review's case), lets the handshake end, and resets ``clk_core`` alone 0 to 11 edges later.
The register must read 16 every time, and it does on 1.1 and 1.2.
Inside the ``regs`` run this guard comes after ``d2_replay``, so on 1.2 it is reached only in its own run.

D3, a beat taken on the edge its logic enters reset
----------------------------------------------------

The case ``d3_ready`` offers a beat on every edge and resets ``clk_core`` alone for one to seven edges (14 times), then both domains (twice).
The bench stops on any transfer on an edge on which the logic behind ``in_ready`` is in reset, and on ``in_ready`` high after edges L+2 to H+2.
After each reset, the counters must account for every beat taken since.
On 1.1 the first one-edge reset let a beat in on L+2, the edge on which 1.1's ingress resets::

    ERROR at 352.3 ns, edge 308: beat transferred on edge 308 (L+2 and H+1, L = 306, H = 307), on which ingress is in reset (edges L+2 to H+1)

This breaks the requirement that no port accepts a transfer while the logic behind it is in reset.
On 1.2 every one of the 16 resets took its last beat on L+2, before the logic resets on L+3, and the next on H+4, and the counters matched.

The guard ``d3_short`` (M5) runs traffic on 16 contexts and resets ``clk_core`` on one edge, six times.
Afterwards no payload beat or completion may leave in 400 cycles, and every register must read its reset value (every counter 0, ``FREE_CELLS`` 1,024).
It passes on 1.1 and 1.2.

Outcomes
--------

.. list-table::
   :header-rows: 1

   * - Case (run that calls it)
     - Rule
     - 1.1 RTL
     - 1.2 RTL
   * - ``d1_abort`` (``credit``)
     - Credits, Disable during a read
     - fails, completion never sent, ingress stops
     - passes
   * - ``d1_limits`` (``credit``)
     - Order, round robin
     - passes, no pass-over in 1.1
     - passes
   * - ``d2_replay`` (``regs``)
     - Reset and the handshake
     - fails, write lost at 26 of 62 positions
     - passes (the first 1.2 RTL lost the write at 8 of 61 positions)
   * - ``d2_ended`` (``regs``)
     - Reset and the handshake
     - passes, no replay in 1.1
     - passes
   * - ``d3_ready`` (``reset``)
     - What a reset of ``clk_core`` does
     - fails, beat taken on L+2
     - passes
   * - ``d3_short`` (``reset``)
     - Both domains and a short pulse
     - passes, one reset stage in 1.1
     - passes

Sign-off runs on 1.2
--------------------

The twelve runs of ``eco/design12.json`` pass on the released 1.2 sources: sign-off's ``bench`` check, 16 of 16 items, in 23 s (``make eco12-function``), with the workload figures of 1.1 (0.999 and 0.985 cells a cycle, read latency 4, end-to-end latency 7).
On the first 1.2 RTL, ``regs`` failed at the D2 window, and the other eleven passed in 8.1 s together.

Open and unchecked
------------------

* The D2 sweeps use a requester that drops ``reg_req`` within a nanosecond of the edge on which it sees ``reg_ack``. A requester that drops it late in that ``clk_reg`` cycle, after a short reset of ``clk_core`` alone that began and ended in the same cycle, is not covered, and by reasoning its write is not replayed (design review, G3).
* A requester that holds ``reg_req`` three or more edges after ``reg_ack`` is covered by the unit test ``regs_held``, which fails on every release (design review, G2).
* The bound of 1,000 cycles for an abort at a limit of 0 is not derived from the specification, which gives no time for the drain's round robin. A drain that served the abort after a long wait would pass.
* ``d1_limits`` runs at D = 2 with two contexts only, and ``d1_abort`` at limits 0, 1 and 2.
