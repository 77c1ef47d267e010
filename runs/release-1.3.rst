Release 1.3 release run
=======================

The run ``release-1.3`` took a clean clone of eee6e11 with an empty build folder and ran ``SIGNOFF_RECORD=1 make signoff`` on 15 cores.
It built the 1.3 sources and layout (final DEF MD5 87f0f5c24eb270ef5576ab71ab3dafdd, equal to the main build's, 503 s), wrote the views (210 s), ran ``signoff run signoff/rre13.toml -j 6`` whole (47 min 52 s) and the project's checks on the 1.3 layout.
It ended with ``SIGNOFF PASS rre-1.3: 27 passed`` and all 17 steps passing, in 1 h 33 min 58 s, with 24.6 GiB of memory in use at the peak.
The project's CI (``ci-13``) ran beside it for the first 25 minutes.

Excerpts are in ``runs/release-1.3/``: the driver's summary and sign-off's check lines and figures. The figures are also in ``runs/signoff.csv`` (rows ``rre-1.3``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``release-1.2``)
     - 1.3
   * - setup slack at SS
     - +120.4 ps
     - +54.1 ps
   * - hold slack at FF
     - +8.0 ps
     - +8.0 ps (8.018)
   * - synthesised cells (sign-off's count)
     - 50,781
     - 51,513
   * - wire length
     - 673,863 um
     - 661,050 um
   * - power at the workload (TT)
     - 252.2 mW
     - 252.38 mW
   * - timed endpoints
     - 81,658
     - 81,676

Sign-off lists ``lock`` as not applicable in this clone, which has no locked folder beside it; the limits file is the locked one, unchanged (``signoff lock`` compares it in the main tree).
``antenna``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` are not applicable as in 1.2, the last because ``--record`` writes the figures rather than comparing them.
