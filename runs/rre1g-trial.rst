Trial placement of the 1.0 GHz grade
====================================

The trial places the 1.2 RTL at ``clk_core`` 1.0 GHz with the 1.0 flow's scripts and settings, and reports where the time goes.
No RTL, constraint or flow setting was changed for timing.
It stops after the clock trees, before the flow's timing and hold repair, so its figures are the starting point of closure, not a result.

Runs
----

- ``rre1g-trial-2``: ``make rre1g-synth rre1g-trial rre1g-trial-report`` on the tree of commit 6bda610, in the main build, 8 threads.
- ``rre1g-trial-report-3``: ``make rre1g-trial-report`` again on the same checkpoint with commit 2619493, which adds the worst path of each unit pair and its cells' threshold voltages. Every other figure equals the first report's.
- ``rre1g-trial-repro-1``: ``make rre1g-trial`` at commit 2619493 into a second, empty build folder (``BUILD=`` set, the 1.2 spare DEF and netlist from the main build). The synthesised netlist and the DEF of every stage, from floorplan to clock trees, have the same MD5 as ``rre1g-trial-2``'s (clock trees ``18bfd616...``): the trial repeats byte for byte at 8 threads.
- ``rre1g-baseline-2``: ``make rre1g-trial-baseline`` at commit 2619493, the same setup report on the 1.0 flow's clock-tree checkpoint at 875 MHz (``build/pnr/8_cts``, rebuilt by ``make eco12-final`` with the release DEF MD5s).

What the trial builds
---------------------

- Synthesis: the 1.2 settings (``tools/synth_eco.tcl``) on ``rre1g/rtl`` with the grade's SDC at 1,000 ps, the 1.2 revision cell appended, revision check PASS.
  It gave 50,768 cells, 17,373 of them registers, and 32,977.4 um2, and estimated the 1,000 ps clock met with 1 ps to spare.
  The 1.0 synthesis at 1,143 ps gave 50,561 cells, 17,370 registers and 32,970.4 um2 with 6 ps to spare.
- Floorplan, power grid and pins: the 1.0 stages, with the outline sized from the 1.0 cell area (8,937.3 um2), so that the die is the 1.2 die.
  Stage ``3_spares`` checks the die, the 24 macros and the 1,227 signal pins against the 1.2 final layout, and stops on any difference.
- Spares: the 1,368 spare cells of the 57 islands of 1.2, placed where 1.2 has them, inputs tied, gates dont_touch, 151.3 um2.
  The 19 gates that 1.2's ECO used are tied off again.
- Scan: 17,430 flops in 32 chains of 543 to 547 flops, 9 lockup latches, 1,044 ``scan_en`` buffers in 3 levels.
- Clock trees: ``clk_core`` latency 410.4 to 444.8 ps at the registers (skew 34.4 ps), ``clk_reg`` 178.9 to 205.8 ps (skew 26.9 ps), 2,732 buffers.
  The tree builder reports that ``clk_core`` reaches a clock gate 148.2 ps before its last register.

Stage wall times (``stage_times.txt``): synthesis 10.3 s, floorplan 0.6 s, power grid 0.7 s, pins 1.7 s, spares 1.1 s, scan swap 0.6 s, global placement 7.0 s, scan stitch 1.1 s, detailed placement 5.6 s, clock trees 65.8 s.

How the paths are timed
-----------------------

``scripts/rre1g_paths.tcl`` reads the clock-tree DEF with one corner's Liberty and one mode's SDC, in a session of its own for each (setup at SS in ``func``, hold at FF in ``func`` and ``shift``).
Wires are estimated from placement, clock wires as M5 as the flow's repair stage sets them, and clocks are propagated.
The port budgets count from the registers' mean clock arrival, as the SDC sets them after the tree.
``scripts/rre1g_groups.tcl`` groups the failing setup endpoints by unit pair.
A unit is the ``u_*`` instance that holds a register, a port is its own unit, and a clock gate's enable counts for the unit whose registers it clocks.
The grouping checks its report against the session's count, worst and total slack, and stops on a line that it cannot read.
``make rre1g-paths-cases`` shows it stopping on a cut report, an unreadable line and a count from another session.

Setup at SS in ``func``
-----------------------

Worst slack -143.98 ps, total -1,470.0 ps, 42 failing endpoints.
At the same stage 1.0 at 875 MHz has -12.10 ps, -63.88 ps and 9 endpoints, all of the second group below (its repair and routing closed them: +109.7 ps at sign-off).

.. list-table:: Failing setup endpoints by unit pair (``rre1g-trial-report-3``)
   :header-rows: 1

   * - Group
     - Start unit to end unit
     - Endpoints
     - Worst (ps)
     - Total (ps)
     - Worst path: cells (LVT / RVT / SLVT)
     - Worst path
   * - 1
     - ports to ``u_regs``
     - 7
     - -143.98
     - -447.36
     - 2 (1 / 1 / 0)
     - ``scan_in[19]`` to ``u_regs.reg_rdata_q[19]`` SI
   * - 2
     - ``u_ctx`` to the clock gates of ``u_link``
     - 32
     - -47.95
     - -966.40
     - 19 (0 / 0 / 19); deepest 20
     - ``u_ctx.g_entry[27].filled_q`` to the enable of a gate of ``u_link.g_bank[*].entry_q`` and ``index_q``
   * - 3
     - ports to the top (a spare flop)
     - 1
     - -38.19
     - -38.19
     - 1 (1 / 0 / 0)
     - ``scan_in[24]`` to ``spare_01_flop`` SI
   * - 4
     - ``u_drain`` to ``u_drain``
     - 1
     - -16.14
     - -16.14
     - 18 (9 / 4 / 5)
     - ``u_drain.cand_hot_q[52]`` to ``u_drain.cand_hot_q[22]``
   * - 5
     - ``u_drain`` to ``u_egress``
     - 1
     - -1.91
     - -1.91
     - 19 (11 / 0 / 8)
     - ``u_drain.cand_hot_q[48]`` to ``u_egress.cpl_out_q[7]``

What each group is:

- Groups 1 and 3 are ``scan_in`` paths in ``func`` into the SI pins of ``clk_reg`` flops that begin 8 of the 32 chains (``u_regs.reg_rdata_q``, ``u_regs.req_wdata_q``, the ``clk_reg`` spare flop of island 01).
  The SDC gives ``scan_in`` the 400 ps ingress budget on ``clk_core``, counted from the registers' clock arrival (494.2 ps on the launching side of the report), and bounds the ``clk_core`` to ``clk_reg`` crossing to one ``clk_core`` period with the capture clock's latency ignored.
  That leaves 1,000 - 494 - 400 - 20 ps of setup, about 86 ps, for the wire from the pin to the flop.
  The worst path spends 177 ps in two buffers (a slew repair buffer of 103.5 ps and the port buffer).
  At 875 MHz the same class had +43.5 ps (``rre1g-baseline-2``): the period alone takes 142.8 ps from every such path.
  In ``func`` the chip holds ``scan_in`` still and ``scan_en`` is 0 by case analysis, so no data crosses on these paths.
- Group 2 is the enable of the clock gates of the link's write buffers (``u_link.g_bank[*].entry_q`` and ``index_q``).
  The enable is the link write, ``push && !empty``, where ``empty`` takes the drain's pop of the same cycle, which follows the drain's grant and the candidate's ``filled_q``.
  All 19 cells of the worst path are SLVT already.
  The gate is clocked at 359.7 ps against about 490 ps at the registers, and the gate's setup is 59.5 ps against about 20 ps at a flop, so the enable has about 170 ps less than the same logic ending at a register.
  1.0 at 875 MHz had the same group at -12.10 ps with 9 endpoints.
- Group 4 is the drain's pick loop (``cand_hot_q`` to ``cand_hot_q``), the path of the design review's S4.
  Its worst path has 9 LVT and 4 RVT cells, an INVx1 driving 10 loads (72.5 ps) and an AND3x1 of 89.9 ps into the flop.
- Group 5 is the candidate's count through the slot choice into the egress completion register; 11 of its 19 cells are LVT.

Port paths against their budgets
--------------------------------

Worst setup slack of each port group at SS in ``func``; the budget is the SDC's external delay, counted from the registers' mean clock arrival (461.4 ps for ``clk_core``, 439.2 ps for ``clk_reg``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Trial at 1.0 GHz (ps)
     - 1.0 at 875 MHz, same stage (ps)
   * - ingress in (``in_*``)
     - 400 in
     - +354.54
     - +537.57
   * - ``in_ready``
     - 515 out
     - +304.24
     - +362.53
   * - egress out (``eg_*``)
     - 460 out
     - +265.92
     - +389.90
   * - credit returns (``eg_crd_*``)
     - 515 in
     - +146.19
     - +204.73
   * - register port in (``reg_*``)
     - 4,500 in, ``clk_reg``
     - +4,528.63
     - +4,574.74
   * - register port out
     - 4,500 out, ``clk_reg``
     - +4,657.41
     - +4,821.20
   * - ``scan_in``
     - 400 in
     - -143.98 (8 endpoints below 0)
     - +43.51
   * - ``scan_out``
     - 460 out
     - +171.78
     - +327.49

Every port budget of the specification is met at this stage; only ``scan_in``, whose ``func`` budget is the project's own, fails.

``scan_in`` into the ``clk_reg`` reset synchroniser (S3)
--------------------------------------------------------

Chain 15 starts on ``u_reset_reg.u_sync.meta_q``.
Its path from ``scan_in[15]`` has slack +41.76 ps: arrival 935.3 ps, required 977.0 ps, one buffer of 25.5 ps between pin and flop.
At 875 MHz chain 16 started there with +183.59 ps.
The design review's estimate of about -18 ps assumed 182 ps from the pin to the flop; here the flop lies beside its pin's buffer.
The path passes in this placement only by its short wire: chains 17 and 19, whose first flops lie further from their pins, fail by 132 and 144 ps (group 1).
The stitch report counts six synchroniser first stages among the scan flops; the stitch moves any that would end a chain.

Hold at FF
----------

Before any hold repair, on placement estimates:

- ``func``: worst -60.05 ps (``in_data[489]`` to ``u_in.i0_data_q[489]``), 1,789 endpoints below 0 ps and 3,578 below the grade's goal of +6 ps.
- ``shift``: worst -60.35 ps on the same path, 604 below 0 ps and 660 below +6 ps.

The worst is an ingress input with a minimum input delay of 0 into its first register, the class that took 1,155 of 1.0's 3,479 hold-repair cells.
The flow's OpenSTA sessions of ``shift`` leave the flops behind clock gates untimed (a known limit of the tool with the test enable at 1), so the ``shift`` count is low.

SLVT share
----------

6.07% of logic cells (3,780 of 62,263; 28,559 LVT and 29,924 RVT), against the limit of 32%.
1.0 at the same stage: 4.73% (2,841 of 60,106); 1.2's final layout: 4.02%.

Layout picture
--------------

``doc/rre1g_trial.png`` (``make rre1g-trial-picture``): the clock-tree checkpoint, with the 16 cell-store macros in four slices across the die and the 8 register files in the middle, as in 1.2.

Not done
--------

- No timing or hold repair, no routing and no sign-off check ran on the trial; figures are placement estimates.
- The closure plan that follows from these groups is in the design plan, section "Closure plan of the 1.0 GHz grade".
