Bench of the 1.0 GHz grade
==========================

Bench
-----

The 1.2 bench ran ``clk_reg`` at exactly 10 ns, started 0.37 ns after time 0.
At 1.1428 ns the phase between the clocks moves 0.29 ns a ``clk_reg`` cycle, so a reset of ``clk_reg`` alone soon finds a ``clk_reg`` edge 0.35 ns clear of every ``clk_core`` edge.
At 1.0 ns, and at 1.25 ns, 10 ns is a whole number of ``clk_core`` periods, every ``clk_reg`` edge lies at the same point of a ``clk_core`` period, and the search never ended.
In sign-off's run ``rre1g-base`` the runs ``test=regs,seed=8`` and ``test=reset,seed=9`` stopped at the 2 ms watchdog (design review, S1).

The grade's bench (``rre1g/tb/``) runs ``clk_reg`` from a source of its own.
The seed draws a start within one ``clk_core`` period and an offset of 40 to 100 ppm, of either sign, from 10 ns, and you can set either with ``+reg_start_ns`` and ``+reg_ppm``.
Each ``clk_reg`` edge is timed from the start, so rounding to 1 ps does not add up over a run.
At the lowest offset the phase moves 0.4 ps a ``clk_reg`` cycle, and a full ``clk_core`` period in 2,500 cycles at 1.0 ns.
The first lines of a run give the draw, for example at 1.0 ns::

    test regs, seed 8, clk_core period 1.0000 ns, rules of release 1.2
    clk_reg period 10.000450 ns (45 ppm), first rising edge at 5.925 ns, 0.425 ns after a clk_core edge

The search of a reset of ``clk_reg`` alone is bounded by the ``clk_reg`` edges in which the offset moves the phase a whole ``clk_core`` period, plus 64, and fails with a message when it reaches the bound.
Every other wait of the bench for a condition is bounded as well and fails with a message that names what it waited for: a handshake phase of the register port, a credit return after a release, a reset of ``clk_core`` alone placed clear of ``clk_reg`` (eight tries), the offer before a reset in ``d3_ready``, and the edges of shift mode.
The register queue waits on jobs that are themselves bounded by the requester's 400-cycle time-out.

Two faults of the bench showed up only at the new periods, and both are fixed:

- A slow phase made a reset of ``clk_reg`` alone land after a held request had ended.
  With ``+reg_start_ns=0.2`` at 1.0 ns the search took 1,556 edges, longer than the 30 cycles for which the requester holds ``reg_req`` after ``reg_ack``, and ``regs`` failed with ``read held through a reset of clk_reg alone: 1 acknowledges, data 12``.
  The two handshakes of ``regs`` that such a reset must meet now start only once one of the next 3 ``clk_reg`` edges is clear and then at least one in every 10 up to 40 edges ahead (``wait_reg_clear``, bounded like the search).
- ``d1_limits`` began to count payload beats only after both limit writes had ended, and counted every beat sent during the writes as one run.
  At 0.9 ns the writes take more ``clk_core`` cycles, and ``credit`` failed with the 1.2 bench too: ``PL_CREDIT_LIMIT 8: context 21 sent 68 payload beats in a row while context 20 held 70 cells``.
  The case now follows the beats while the limits are written.
  The longest run is then L beats at limit L, where the 1.2 records give 6 to 52 beats, which included the beats sent during the writes.
  A copy of the RTL whose drain passes over a candidate at every limit still fails the case at limit 2 with 65 beats in a row.

Results
~~~~~~~

The 12 runs of ``rre1g/design.json`` with poppy (``make rre1g-bench-sweep``, 4 threads, one run at a time).
The wall times are from run ``rre1g-sweep-1`` (working tree of the commit that adds the mutant tests, 48 of 48 in 42 s); an earlier run on another machine, on a tree with the same bench, took 9.3 to 11.7 s a period:

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - 1.2 bench
     - Grade's bench
     - Wall time of the 12 runs
   * - 0.9
     - ``credit`` fails (d1_limits)
     - 12 of 12
     - 9.4 s
   * - 1.0
     - ``regs`` and ``reset`` stop at the watchdog
     - 12 of 12
     - 10.2 s
   * - 1.1428
     - 12 of 12
     - 12 of 12
     - 11.4 s
   * - 1.25
     - ``regs`` and ``reset`` stop at the watchdog
     - 12 of 12
     - 10.4 s

The 1.2 bench column covers ``regs``, ``reset`` and ``credit`` at each period, and the 12 runs at 1.1428 ns (12.8 s).
The runs of ``regs`` and ``reset`` also pass at each period with offsets of -100, -40, +40 and +100 ppm and starts at 0, 1/4, 1/2 and 3/4 of a ``clk_core`` period (128 runs).
The same 12 runs built by Verilator from sign-off's run ``rre1g-bench-5`` pass at all four periods, and take 8.6 s one after another at 1.0 ns.

Sign-off ``--only lock,design,bench`` at 1.0 ns (run ``rre1g-bench-5``, 4 jobs) passes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 24 s

Its ``clock/clk_reg`` item reads ``the runs applied 9.999, 10.0 ns``, within 1% of 10 ns.
The bench check's 24 s include the Verilator build.

``make rre1g-bench-bound-case`` runs the cases of ``tests/cases/rre1g_bench_bound.txt`` with ``+reg_ppm=0 +reg_start_ns=0.37`` at 1.0 ns, where no ``clk_reg`` edge is ever clear of ``clk_core``.
Each must end in ``BENCH FAIL`` on its bound's message, and a pass, a time-out or the watchdog fails the target::

    ERROR at 88455.4 ns, edge 88455: bench: no clk_reg edges clear of clk_core in the next 3 and then every 10 in 104
      clk_reg edges from 87424.5 ns (clk_core 1.0000 ns, clk_reg 10.000000 ns)
    ERROR at 28325.4 ns, edge 28325: bench: no clk_reg edge 0.35 ns clear of clk_core in 64 clk_reg edges from 27694.5 ns
      (clk_core 1.0000 ns, clk_reg 10.000000 ns), so clk_reg cannot be reset alone

``make rre1g-errata`` runs the six directed cases of the 1.2 errata on the grade's bench at its default of 1.0 ns, on the 1.1 RTL and on ``rre1g/rtl``.
It ends ``errata: 6 of 6 cases held their outcomes``: D1, D2 and D3 fail on 1.1 with the messages of the errata table, and every case passes on the grade's RTL.
Run ``rre1g-errata-1`` (this commit's tree) gave the same 6 of 6.
The ten hand mutants of the 1.2 fixes, applied to a copy of ``rre1g/`` (``make fix12-mutants ECO12_SRC=rre1g FIX12_SOURCES= FIX12_DIR=build/rre1g/fix12-mutants``, run ``fix12-rre1g-1``), are each killed by their bench cases at 1.0 ns and their unit tests: 10 of 10 in 5 min 36 s.

Mutants left alive by earlier draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three mutants had survived sign-off's draws: control mutant 110 and mutant 6 of the 1.2 draw, and mutant 101 of the 1.0 draw.
Each has a hand mutant in ``tests/cases/rre1g_mutant_*.sed`` that makes the same change in the grade's RTL.

- Control 110 inverts the write select of bit 20 of completion-queue entry 12 (``u_egress.cq_total_q``, bit 404 of 512), so that the bit takes every queue write but its own.
  No run of the 1.2 bench had a byte total of 2^20 or more.
  The ``credit`` run now queues a one-cell read of context 40 into entry 12, with completions stopped, and a read of 16,385 cells of context 41 behind it, whose byte total sets bit 20 (``test_long_total`` in ``rre1g/tb/rre_tests_extra.svh``).
  The bench counts the completions since the last reset to bring the queue's write pointer to entry 12, and fails if it is not there.
  The model then checks both byte totals.
  The run takes 51 us of simulated time in place of 31 us.
  ``make rre1g-mutants`` kills the hand mutant: ``bench credit 5: ... context 40 completion: psn 0c000a bytes 1048616 status 0, expected psn 0c000a bytes 40 status 0``.
  In sign-off's own draw on the grade (run ``rre1g-function5``), control mutant 110 is the same change and ``test=credit,seed=5`` catches it.
- Mutant 6 sets ``u_link.fwd_hit_q`` to 1 out of reset.
  Mutant 101 of the 1.0 draw takes the reset off ``u_drain.wb_valid_q``.
  No run kills either, and the proofs below show that none can: both are unobservable at the ports.

``make rre1g-proofs`` proves each of the two equal to the original at every port by induction, in Yosys's SAT solver (``tests/proofs/prove.sh`` and ``tests/proofs/step.tcl``).
Both copies are flattened, the memory macros are cut out and each flop becomes a pair of ports.
One step lets either clock rise or both, from any state of both copies that satisfies a relation, with free inputs.
The step must give equal ports, equal macro pins on a ``clk_core`` edge (address and data only while enabled) and equal next states of every flop but those that the relation sets free, and the next states must satisfy the relation again.
The relation of each mutant (``tests/proofs/*.tcl``) gives the states in which the copies may differ:

- Mutant 6: the flag and the write-back head that is captured from it may differ until the next link read.
  That read is always a walk's first read and reloads the flag from the head alone, and until then every write-back is a dry one.
- Mutant 101: the flag may stay set after the first reset edge, so the copy without the reset writes back once more.
  That write-back can only reach a dormant context: no cells, not walked, not busy or aborting, no read in progress, and its next stored beat a fresh one, which reloads the head, PSN and byte total before any walk or completion reads them.

A second job, the base, shows that the relation is reached: from any state in which both copies are equal, a step must give equal ports, macro pins and kept flops, and either leave the copies equal or reach a state of the relation.
With the step, the copies' ports then stay equal from any common start state; no reset sequence is assumed.
The base ties the free flops to the shared state, which is its premise, so that the copies' equal logic merges before the solver runs.
Without that, the base of mutant 101 had not ended after the 30-minute time-out, and a run of ABC's ``iprove`` on the same miter had not ended after 30 minutes either.

After each step proof the script finds a state of the relation in which the copies differ, so that the proof does not hold only because no such state exists.
A control, the hand mutant of 110 with every flop kept equal, must be refuted by both jobs.

The first relation of mutant 101 failed the base (run ``rre1g-proofs-3``, step proved, base refuted in 1,245 s).
It held the ingress stage's fields ``i1_hot_q``, ``i1_ctx_q`` and ``i1_range_q`` to agree, but they have no reset and load only on a take, so after a reset edge from any start they can disagree until the first beat arrives.
The relation now asks them to agree only while ``i1_valid_q``, which the reset clears, is set, and the step still holds.
With the merged base, the old relation is still refuted (14 s) and the new one proved (14 s), seen on the same netlists.

Runs ``rre1g-proofs-1`` and ``rre1g-proofs-2`` ran the step alone (16 min 15 s and 16 min 24 s, the same verdicts).
Run ``rre1g-proofs-4`` (this commit's tree, one thread) ran both jobs: mutant 6 proved in 163 s, mutant 101 proved in 728 s, the control refuted by both in 61 s, 15 min 52 s in all.

The proof rests on these assumptions, which it does not check:

- Both copies start in the same state, memory contents included, as an equivalence compares two designs from one power-up state.
- A macro's read data depends only on its pins at ``clk_core`` edges, so equal pins give equal data.
- Undriven values are taken as 0. The flattened netlists hold no latches.
- No input is constrained, so the proof covers inputs that the interface specification forbids.

Sign-off on the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rre1g.toml -j 6 --only lock,design,bench,coverage,mutants`` (run ``rre1g-function5``, this commit's tree) ends ``SIGNOFF PARTIAL``, which is the verdict that any ``--only`` run gives, with all five checks passing:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  mutants      2 of 2 items passed, 160 s
            note: survivor 6 (all): rre1g/rtl/rre_link.sv:116: bit 0 of a constant inverted in 'fwd_hit_q <= 1'b0;', in the logic of u_link.fwd_hit_q

Coverage is 100% of lines (676 of 676) and of branches (294 of 294).
Mutants: 29 of 30 caught (96.7%, at least 85), control 20 of 20 (at least 70) with one more proved equivalent by sign-off.
The survivor is mutant 6, proved unobservable above.
Mutant 101 of the 1.0 draw was not in this draw.
The workload figures are those of 1.2: 0.999 cells a cycle in, 0.985 out, read latency 4, end-to-end latency 7.

Not checked
~~~~~~~~~~~

- The bound of the search is shown to hold by reasoning and by the runs above, not proved for every ratio of the periods.
- Offsets under 40 ppm, other seeds of the tests other than ``regs`` and ``reset``, and the errata cases at periods other than 1.0 ns were not run.
- Sign-off's ``gatesim`` was not run on the grade's bench; it needs the grade's layout.
