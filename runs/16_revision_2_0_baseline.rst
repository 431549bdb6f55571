Revision 2.0 baseline
=====================

The baseline is revision 1.3's synthesis (``build/rev1_3/syn/sfb_synth.v``) laid out by the revision 2.0 flow with
the release settings, so that every later change can be judged as a difference from it at the same stage. It was
built once, with ``make rev2_0-baseline THREADS=8`` on commit 8cbd95a, into ``build/rev2_0/baseline``. All stages
from the floorplan to the final views took one minute. The flow differs from the release only where revision 2.0
must: the outline, macros and pins come from tables of the revision 1.3 layout, the 52 spare clusters stand in
their revision 1.2 places from the floorplan on, and decap goes in with the fill before detailed routing.

Layout
------

The pin shapes and the whole ``SPECIALNETS`` section of the baseline's final DEF equal those of revision 1.3, line
for line, so the table of pins and the release's grid script give the drop-in outline and grid.

.. list-table:: Baseline by stage (flow figures; setup at the slow corner, hold at the fast one)
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - setup (ns)
     - hold (ns)
     - notes
   * - floorplan
     - 25,572 and 832 spare and tie cells
     - 443,245
     -
     -
     - starting utilization 53.67%
   * - placement
     - 30,229
     - 472,214
     - -0.776 (ideal clocks)
     -
     - 3,840 cells added, most by the placer's own buffering
   * - clock tree
     - 31,136
     - 486,361
     - +0.548
     - +0.033
     - 648 clock buffers, clk tree 8 levels, 6 lead buffers, 18 hold cells
   * - global route
     - 31,347
     - 488,769
     - +0.684
     - +0.095
     - overflow 36 before repair and 0 after it, 84 hold cells
   * - routed
     - 31,347
     - 488,769
     - +0.672
     - +0.036
     - 0 router violations, 0 antenna violations

The SRAM lead came to 1.349 ns at the slow corner and 0.488 ns at the fast one after six lead buffers. The clk skew
was 0.114 ns slow and 0.135 ns fast. The baseline's 103 hold cells and 2,752 buffers of the placer's timing-driven
buffering repeat what revision 1.3 showed (``runs/15_revision_2_0_measure.rst``).

Power
-----

The sign-off command's power check ran on the routed baseline with ``signoff run signoff/sfb_2_0.toml -D
layout=build/rev2_0/baseline --only power``. The flow's own estimate (``make rev2_0-power-estimate``, the layout
tool's power report at the typical corner) used the activity that this sign-off run simulated on the baseline's
netlist.

.. list-table:: Power of the baseline (mW, typical corner, peak workload)
   :header-rows: 1

   * - figure
     - sequential
     - combinational
     - clock
     - macro
     - total
   * - flow estimate at placement
     - 11.0
     - 3.40
     - (ideal)
     - 7.92
     - 22.4
   * - flow estimate after the clock tree
     - 8.25
     - 10.4
     - (in combinational)
     - 7.92
     - 26.6
   * - flow estimate after routing
     - 8.20
     - 10.2
     - (in combinational)
     - 7.92
     - 26.3
   * - sign-off, routed baseline
     - 13.831
     - 3.462
     - 6.696
     - 7.960
     - 31.949
   * - sign-off, revision 1.3
     - 13.802
     - 3.483
     - 6.048
     - 7.964
     - 31.298

The flow's estimate is 5.6 mW under sign-off's figure after routing. Most of the gap is in the flops: the layout
tool gives an idle scan flop about 3.2 uW where sign-off gives 5.6 uW. The flow's report counts the clock buffers
as combinational, since no clock is defined in either power run. Changes will therefore be judged as differences
from the baseline at the same stage, and their absolute figures only from sign-off's check.

The baseline is 0.65 mW over revision 1.3, all of it in the clock network (648 clock buffers and 12,538 um2, against
626 and 11,585 um2 in revision 1.3). The goal of 28.2 mW is therefore 3.75 mW below the baseline.

Buffers
-------

``scripts/buffer_census.py`` on the baseline's routed DEF gives the same picture as for revision 1.3.

.. list-table:: Buffers, inverters, delay and tie cells of the baseline by the step that put them in
   :header-rows: 1

   * - step
     - cells
     - area (um2)
   * - synthesis
     - 2,091
     - 11,647
   * - the placer's timing-driven buffering
     - 2,752
     - 20,927
   * - design repair
     - 621
     - 5,568
   * - trees of scan_en, test_mode and the resets
     - 1,028
     - 7,443
   * - tie cells added in layout
     - 655
     - 4,754
   * - port buffers
     - 153
     - 1,201
   * - hold repair
     - 103
     - 818
   * - clock trees
     - 648
     - 12,538
   * - SRAM branch and lead
     - 7
     - 111

Not run on the baseline: the other sign-off checks, its views and GDS.
