Sizing of the context count
===========================

The plan counts cells at the first synthesis and sets ``N_CTX`` within 48 to 96 to come nearest 50,000 cells.

Synthesis ran at the slow corner with the project's script, at four sizes of the same RTL.
Cells are the synthesised netlist's cells, macros aside; taps, the clock tree and repair buffers are not in these counts.

.. list-table::
   :header-rows: 1

   * - ``N_CTX``
     - Cells
     - Flops
   * - 48
     - 39,127
     -
   * - 64
     - 45,860
     - 15,915
   * - 74
     - 50,087
     - 17,355
   * - 96
     - 59,114
     -

A context costs about 414 cells.
``N_CTX`` = 74 is the nearest to 50,000 (73 would give about 49,670) and is the RTL's default from commit b03da7d on.
The 48, 64 and 96 rows come from synthesis of the RTL before that commit; the 74 row from the RTL at that commit.
The synthesis estimate met 1,142.8 ps at both 64 and 74 contexts.
