Flow from RTL to GDS, first full pass
=====================================

The flow ran from a clean checkout with ``make all gds`` at N_CTX 74, twice: ``flow-1`` on commit 1488aa2 and ``flow-2`` on commit 102d89d, which stitches each synchroniser's second stage after its first.
Both runs took under 8 minutes from RTL to GDS on 8 threads.
The figures below are ``flow-2``'s, from ``build/pnr/reports`` and the stage logs; ``flow-1`` differed only in the scan order and came within 6 ps (setup +88.1 ps, hold +3.5 ps after the ECO round).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Other
   * - detailed placement (ideal clocks)
     - +28.8
     -
     - die 518.400 x 129.600 um (4.000:1), start utilisation 51.97%
   * - clock tree, after repair
     - +80.3
     - +5.2
     - 2,444 BUFx12 (LVT); 6,376 hold buffers
   * - detailed route, extracted
     - +93.3
     - -5.8
     - global-route overflow 6 tracks on 6 edges; 0 router violations
   * - ECO round (router's extraction)
     - +93.3
     - +3.2
     - 21 hold buffers; 0 router violations
   * - final
     -
     -
     - 65,483 cells, 9,060 taps, 24 macros; utilisation 56.80%; SLVT 5.14%

Shift mode met setup by more than 4.4 ns at both corners, and hold after the ECO round.

Worst placed paths by class
---------------------------

Slow corner, ideal clocks, scan flops and clock gates in, from ``runs/flow-2/timing_classes.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Worst endpoint
   * - chain loop (link RAM out to the next link read)
     - +259.0
     - link RAM 2 read data to link RAM 2 write enable
   * - slice hop, write (allocator to the slice write registers)
     - +232.7
     - free-list count to a slice's write index
   * - slice hop, read (L register to the slice address copies)
     - +667.9
     - ``u_drain.l_entry_q`` to a slice's read index
   * - C stage (macro to the egress data registers)
     - +537.0
     - cell-store read data to ``eg_data_q``
   * - C stage (any path to the egress data registers)
     - +222.9
     - completion select to ``eg_data_q``
   * - ports in / out
     - +278.5 / +288.0
     - credit inputs; ``scan_out`` and ``in_ready``
   * - all
     - +28.8
     - link write buffer forwarding

What the run decided
--------------------

- The RTL needs no timing change for this pass. The worst placed path is in the link write buffer's forwarding (+28.8 ps), and after the tree the worst paths end at the context table's cell counters.
- Hold repair costs about 6,400 buffers. In the trial of the back-end scripts on an earlier placement, most of them sat on the ``in_*`` port paths, which miss hold by about 70 ps before repair because their input minimum delay is 0 from the mean clock arrival, and on the scan inputs of abutting flops. This run's buffers were not broken down.
- The global router leaves a few tracks of overflow near the register-file cluster (about 105% at the tightest gcell); the detailed router clears every violation.

Not run in this pass: the ECO round with sign-off's own parasitics (the flow takes them when a sign-off run has written them).
