Release 1.3 release run, repeated
=================================

The run ``release-1.3-rerun`` took a clean clone of e96da0c with an empty build folder and ran ``make signoff`` on 15 cores, without ``--record``.
The commit changes only documents and run records after eee6e11, so the run builds release 1.3.
Its purpose was to give the layout figures that the integration notes and the README's table of targets state, since the reports of ``release-1.3`` itself were no longer at hand.

It rebuilt the layout with the final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd, equal to ``release-1.3``'s, in 589 s.
Sign-off ended with ``SIGNOFF PASS rre-1.3: 28 passed`` in 1 h 13 min 7 s.
It passed one check more than ``release-1.3`` because ``record`` now compared the 22 figures in ``runs/signoff.csv`` (rows ``rre-1.3``) and found them equal.
All 17 project steps passed, and the whole run took 2 h 12 min 53 s with 20.7 GiB in use at the peak.
Every step took longer than in ``release-1.3`` (sign-off 1 h 13 min against 47 min 52 s, views cases 1,511 s against 1,240 s) on the same command and thread counts.

Excerpts are in ``runs/release-1.3-rerun/``.
``summary.txt`` is the driver's summary, and ``verdict.txt`` with the eight timing files comes from ``tclsh scripts/signoff_excerpt.tcl build/r13/signoff-release build/r13/signoff-run/logs/signoff.log runs/release-1.3-rerun``.
In ``verdict.txt`` the ``lock`` line is replaced by a comment, because it names the folder of the locked limits beside the checkout.
``checks.txt`` holds the result lines of the floorplan check, SLVT share (its over-limit case left out), withdrawn-shape check, utilisation, clock report, IR-drop map, correlation and scan flush, taken with ``grep`` from the step logs in ``build/r13/signoff-run/logs/``.
``signoff_items.txt`` lists the items of sign-off's ``clocks`` (``func`` mode), ``power`` and ``ir`` checks and the power figures, read from ``build/r13/signoff-release/report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.3-rerun``
   * - setup at SS, ``func`` / ``shift``
     - +54.1 ps / +4.48 ns
   * - hold at FF, ``func`` / ``shift``
     - +8.018 ps / +8.018 ps
   * - hold at SS
     - +22.6 ps
   * - port-register skew of ``clk_core`` (sign-off), SS / TT / FF
     - 18.7 / 19.3 / 19.7 ps
   * - clock-pin slew at TT (sign-off)
     - 27.1 ps
   * - port registers of ``clk_core`` (own report), mean and spread at SS / FF
     - 392.5 ps, 28.2 ps / 242.2 ps, 31.3 ps
   * - power at the workload (TT)
     - 252.38 mW: memories 230.92, clock tree 9.18, flops 7.03, logic 5.25
   * - static IR drop, VDD / VSS
     - 0.973% / 1.005%
   * - standard cells, taps, macros; utilisation
     - 64,918, 9,060, 24; 56.79%
   * - SLVT share
     - 4.09% (2,652 of 64,918)

Hold in ``shift`` at FF is +8.018 ps in sign-off, on the same scan hop into ``u_in.sk_data_q[904]`` as in ``func``.
The correlation step reads +8.048 ps in ``shift`` on both sets of parasitics, because the flow's own ``shift`` session passes no edge through a clock gate whose test enable is held at 1 and so leaves the flops behind the gates untimed.
The release notes, the design review and the README gave +8.048 ps as the 1.3 ``shift`` figure, and now give sign-off's.

``make shift-clocks FINAL_DIR=build/r13/final``, run on the main build of e96da0c with the same final netlist, counted 17,455 flops: 14,989 behind the 2,357 clock gates and 2,466 on the ungated tree.
As in ``release-1.3``, sign-off lists ``lock`` as not applicable in a clone; ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not applicable for the same reasons.
