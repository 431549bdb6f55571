First whole sign-off run
========================

The sign-off command ran whole on the routed layout of commit 24d83b5 (all three modes, every check). It passed 23 checks, among them slack in every mode at every corner (worst setup +0.319 ns at the slow corner, worst hold +0.093 ns at the fast corner), drc, lvs, routing, antenna, grid, ir, power, equiv, rtl, crossings and goals. The verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  bench        13 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 184.78 ps (at most 150), u_regport_core.core_rdata[17]$_DFFE_PP_/CLK; 3 of 3462 pins over
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_mode
   ERROR record       0 of 1 items passed

Causes and fixes:

* bench, coverage, mutants and gatesim: three bench runs (``swap``, ``resets``, ``registers``) failed, and coverage and mutants can't run while a run fails. See the bench record.
* clocks: one leaf of the register tree was too long. The tree is now built with a sink slew bound (``03_clock_tree.rst``).
* electrical: the port buffer behind ``mbist_mode`` was removed by setup repair after the tree, because that input is bounded by a maximum delay alone. The buffers of the three asynchronous inputs are now kept (``set_dont_touch`` in ``flow/place.tcl``).
* record: ``runs/signoff.csv`` did not exist yet.

After the two layout fixes, ``--only slack,clocks,electrical`` on the new layout (commit 8af51e7) passed all three: electrical 28 of 28, slack 60 of 60, clocks 24 of 24.

.. list-table:: Figures of this run
   :header-rows: 1

   * - figure
     - value
   * - power at the peak workload, typical corner
     - 31.6 mW (macros 8.0 mW, clock 6.3 mW)
   * - static IR drop, worst rail
     - 1.93 mV (0.16%)
   * - wire length
     - 1.93 m, no TopMetal1 or TopMetal2 signal wire
   * - placed cells, utilization
     - 30,507, 55.1%
   * - bench output rate, latency
     - 8.0 samples per 32 cycles, 74 cycles

The drop was computed with the supply fed at the ten TopMetal1 tap pins. It is far below the limit, and the power is about a third of the plan's 85 to 125 mW estimate, which was made before any netlist existed.
