Clock tree and the SRAM clock lead
==================================

The SRAM inputs need about 1 ns of hold at the slow corner against 0.37 ns of clock to Q, so the SRAM clock pins must lead the register sinks. The tree builder does not follow pin latencies, so ``flow/cts.tcl`` takes every macro pin on ``clk`` (``A_CLK`` and ``A_BIST_CLK``, 30 pins) off the register tree, builds a branch of their own from a buffer at the clock pin, and then adds buffers at the root of the register tree until the lead holds at both corners.

The first try moved only ``A_CLK``, which left the BIST clock pins on the register tree. Moving all 30 pins fixed that. The SRAM branch is mostly wire and the register tree mostly cells, so a root buffer buys about 0.12 ns at the slow corner but only 0.05 ns at the fast corner:

.. list-table::
   :header-rows: 1

   * - root buffers
     - lead, slow (ns)
     - lead, fast (ns)
   * - 0
     - 0.439
     - 0.093
   * - 2
     - 0.823
     - 0.245
   * - 5
     - 1.083
     - 0.421

The fast-corner bound of 0.4 ns decides, so the slow lead is 1.08 ns rather than the planned 0.8 ns. SRAM input setup keeps 1.3 ns at the slow corner, and only 18 hold cells were needed after the tree. A lead of 0.8 ns at the slow corner would mean a fast lead under 0.4 ns and more delay cells at the SRAM pins.

The first full sign-off run found three clock pins at 184.8 ps of slew at the typical corner (limit 150 ps), on one leaf behind a ``sg13g2_buf_16`` that spans the register-port read registers. The tree is now built with ``-max_sink_slew`` of 0.15 ns at the slow corner, and ``clocks`` passes (24 of 24).
