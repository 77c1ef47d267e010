Mutant check blocked by a reading of the free list
==================================================

The first run of sign-off's mutant check stopped before drawing a mutant: with no mutant on, eight of the eleven bench runs failed on the RTL as the check reads it, while they passed on the RTL in the simulator.

Report line (run on b03da7d)::

    ERROR mutants      0 of 1 items passed, 115 s
      error run: with no mutant on, run test=workload,seed=1 of rre_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL, after: ERROR at 1618.8 ns, edge 1417: context 22 cell 33: data differs

Diagnosis
---------

Keeping one group of modules at a time out of the mutant draw showed that only ``rre_freelist`` mattered.
Its unit test (``tests/unit/tb_freelist.sv``) then failed on that reading of the module alone, with 819 errors, and passed on the RTL.
A comparison of both simulations found the first difference in the tail word: the free list wrote it with a variable part-select (``tail_q[8*write_lane +: 8] <= push_index``), and that reading kept only the newest byte and cleared the others.
Words of freed cells written back to the free-list RAM therefore lost cells.

A second, smaller cause was in the bench: it changed inputs on the clock edge, which a netlist with delayed clocks samples early. Inputs now change 0.1 ns after the ``clk_core`` edge and 0.5 ns after the ``clk_reg`` edge.

Fix
---

The tail word is written one lane at a time, one register a lane (commit 45200ce).
The prefetch entries, which were an unpacked array written twice in one process, became two registers.

.. list-table::
   :header-rows: 1

   * - Run
     - bench
     - coverage
     - mutants
   * - before (b03da7d)
     - PASS, 15 of 15
     - PASS
     - ERROR before any mutant
   * - after (45200ce)
     - PASS, 15 of 15
     - PASS, 3 of 3
     - PASS, 2 of 2 (survivors 12, 16, 24, 28, 101)
   * - after (89e5715, twelve runs)
     - PASS, 16 of 16
     - PASS, 100% of lines and branches
     - PASS, survivors 12, 16, 101

Survivors
---------

Three mutants survive on 89e5715; the bars of 26 in 30 and 14 in 20 are met.
No better test for them was written yet.

- 12: ``!scan_en`` stuck at 1 in the free-list RAM's write enable (``rtl/rre_free_ram.sv``). It shows only while ``scan_en`` is 1, and the interface specification leaves functional traffic during ``scan_en`` undefined, so no run drives it.
- 16: ``ready_q`` stuck at 1 in the skid buffer's count (``rtl/rre_in.sv``). It keeps ``in_ready`` low one cycle longer after some stalls. No check bounds ``in_ready``'s recovery cycle by cycle, and the throughput runs do not stall often enough to fall under their bound.
- 101: the reset of ``u_drain.wb_valid_q`` stuck inactive. The register copies ``wbc_valid_q``, which is itself reset, so after the second reset cycle it is 0 either way; the specification's minimum reset of 30 ns covers that.
