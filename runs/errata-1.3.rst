Release 1.3 fault runs
======================

Release 1.3 fixes three faults of 1.2 (T1 to T3 in the design review).
Each has a directed case in the bench, written from the interface specification, that was run on the 1.2 RTL to show the fault and on the 1.3 RTL to show the fix.
A fourth case, ``d5_quick``, came from a fault of the first 1.3 fix (U1) and was shown on that draft before the mend.
``make r13-errata`` runs the four cases on both source sets, each against the error its 1.2 run must stop on, and the six 1.2 cases on 1.3.
On the 1.3 sources of 57d61c1 it ended ``r13-errata: 14 of 14 outcomes held``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Input
     - 1.2
     - 1.3
   * - ``d4_order`` (credit)
     - ``PL_CREDIT_LIMIT`` 0, 200 beats each to contexts 57, 60, 63 and 66, limit back to 16; a second set that wraps round
     - walks 60 66 63 57 66, "context 66 walked a second time while context 60 waited with 136 cells"
     - walks 63 66 57 60, repeated
   * - ``d5_kept`` (regs)
     - write 40, ``rst_n`` low 1.3 to 2.2 ns between the write's ``reg_ack`` edge and the next, requester drops ``reg_req`` on the first edge it sees ``reg_ack``, read back; 48 placements
     - write lost at 42 of 48 placements
     - 48 of 48 read 40
   * - ``d5_quick`` (regs)
     - as ``d5_kept``, with a requester that raises the read right after the edge on which it sees ``reg_ack`` low
     - lost at 38 of 48; on the first 1.3 draft, 39 of 48
     - 48 of 48 read 40
   * - ``d6_held`` (regs)
     - reads and writes held 6 edges after ``reg_ack``, ``rst_n`` low about 2 ns between the second and third edge; 10 placements each
     - "second reg_ack at 385.5 ns, after an edge that sampled reg_req low"; the first fell at 325.5 ns with ``reg_req`` high
     - one ``reg_ack`` an access, high until ``reg_req`` falls, read data unchanged

On the first 1.3 draft a trace of the first lost ``d5_quick`` placement showed ``start`` firing on the edge that first saw ``clk_core`` down, with only the second delayed acknowledge set: the flag was set and the read's fields loaded on the same edge, and the rerun carried out the read.
The mend holds the next access after a write for two ``clk_reg`` edges.

Other runs of the 1.3 sources
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make r13-unit``
     - 37 passed, 0 failed, 71 s (``regs_held`` and ``regs_quick`` among them; on the draft ``regs_quick`` had 44 errors at each offset)
   * - ``make r13-xcheck``
     - no unknown control output after reset; the broken case fails
   * - ``make fix13-mutants``
     - 7 killed of 7, 218 s
   * - ``make r13-function``
     - lock, design 14 of 14, bench 16 of 16, coverage 100% (679 lines, 298 branches), mutants 29 of 30 with control 20 of 20; 200 s
   * - grade: ``rre1g-unit``, ``rre1g-bench-sweep``, ``rre1g-errata``, ``rre1g-proofs``
     - 37 of 37; 48 of 48; 6 of 6 and 8 of 8; mutants 6 and 101 proved, control refuted (16 min)

Not covered
-----------

A mutant that loads the read data on a replayed ``finish`` survived every run named for it and is not in the hand set: a replay carries only a write, whose data is 0, which the register already holds. This is reasoning, not a proof.
No run places a ``reg_req`` fall later than the port's input budget, or a late-resolving synchroniser (design review, G3).
