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

The 12 runs of ``rre1g/design.json`` with poppy (``make rre1g-bench-sweep``, 4 threads, one run at a time):

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - 1.2 bench
     - Grade's bench
     - Wall time of the 12 runs
   * - 0.9
     - ``credit`` fails (d1_limits)
     - 12 of 12
     - 11.6 s
   * - 1.0
     - ``regs`` and ``reset`` stop at the watchdog
     - 12 of 12
     - 11.1 s
   * - 1.1428
     - 12 of 12
     - 12 of 12
     - 11.7 s
   * - 1.25
     - ``regs`` and ``reset`` stop at the watchdog
     - 12 of 12
     - 9.3 s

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
The ten hand mutants of the 1.2 fixes, applied to ``rre1g/rtl``, each fail their bench case on the grade's bench at 1.0 ns (their unit tests were not run here).

Not checked
~~~~~~~~~~~

- The bound of the search is shown to hold by reasoning and by the runs above, not proved for every ratio of the periods.
- Offsets under 40 ppm, other seeds of the tests other than ``regs`` and ``reset``, and the errata cases at periods other than 1.0 ns were not run.
- Sign-off's ``gatesim``, ``coverage`` and ``mutants`` were not run on the grade's bench.
