First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the technology LEF for wire estimates, once with ``DCT_LANES`` = 8 and once with 4, to choose the lane count that comes nearest the planned 31,000 cells.

.. list-table::
   :header-rows: 1

   * - ``DCT_LANES``
     - cells
     - flops
     - cell area (um2)
     - estimated slack at 7.272 ns
   * - 8
     - 25,825
     - 3,459
     - about 378,000
     - +0.15 ns (estimate, no placement)
   * - 4
     - 19,668
     - 2,991
     - not recorded
     - +0.11 ns (estimate, no placement)

Eight lanes come nearer the plan and keep the full throughput, so ``DCT_LANES`` stays 8. The build of record (``make syn``) gives 25,724 cells, of which 24,785 are logic cells once buffers and ties are taken out, with 3,462 flops, 13 clock gates and 15 macros. Scan adds about 50,000 um2 when every flop becomes ``sg13g2_sdfrbpq_1``. Only 8 lanes are simulated. The 4-lane build was checked in the engine's unit runs only.
