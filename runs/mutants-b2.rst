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

Three mutants survived on 89e5715; the bars of 26 in 30 and 14 in 20 were met.
Two better tests followed, with no change to the RTL:

- 12: ``!scan_en`` stuck at 1 in the free-list RAM's write enable (``rtl/rre_free_ram.sv``).
  The interface specification, Modes, disables the memories in shift mode.
  The memory models now raise an error on a read or write enable at a clock edge more than 5 ns after the one before; only shift mode runs ``clk_core`` at 100 MHz.
  The ``reset`` run ends with a shift phase: traffic until cells are freed every cycle, ``scan_en`` high, 400 edges of both clocks at 100 MHz in phase with ``rst_n`` high, then a reset of both domains and traffic again.
  Caught by ``test=reset,seed=9``.
- 16: ``ready_q`` stuck at 1 in the skid buffer's count (``rtl/rre_in.sv``).
  It keeps ``in_ready`` low one cycle longer after some stalls.
  The interface specification, Stalls, now states that ``in_ready`` is 1 after every edge on which no beat waits; the bench checks that rule on every edge where no stall reason can hold.
  Caught by ``test=abort,seed=6`` (``in_ready`` low after an edge on which no beat could wait).
- 101: the reset of ``u_drain.wb_valid_q`` stuck inactive.
  No legal stimulus shows it.
  The register only delays ``wbc_valid_q``, which is reset, so the mutant differs from the RTL on one edge at most: it may hold 1 after edge L+2 of a ``clk_core`` reset, where the RTL holds 0.
  Its only reader is the context table, on edge L+3.
  If the reset lasts two edges or more, every register there that the write-back drives and that has a reset takes its reset value on L+3, since reset comes first.
  If one ``clk_core`` edge samples a short pulse, which the interface specification allows (Reset, Both domains and a short pulse), the stray write-back on L+3 clears flags that are already 0 and loads a context's head, PSN and byte total, which carry no reset.
  The reset has disabled every context, so that context's next push is fresh and reloads its PSN and total, and a push into an empty chain reloads its head, before any of them is read.
  A stopped ``clk_core`` adds no case, since a reset acts only on edges.
  A scratch run of 840 one-edge ``clk_core`` resets at scattered points of chain walks (not part of the bench) passed on the mutant; the mutant's register differed from the RTL's after one of those resets, with no difference at the ports.

Sign-off's mutant check on the bench of this change (``--only mutants``, 399 s): all 30 of 30 caught (100%, bar 85%), control 19 of 20 caught (95%, bar 70%); survivor 101.
