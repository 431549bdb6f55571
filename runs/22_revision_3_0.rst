Revision 3.0 layout runs
========================

Revision 3.0 lays out the synthesized netlist of revision 2.1 in the tall outline of ``doc/revision_3_0.rst``, with
floorplan candidate B (``runs/21_revision_3_0_floorplans.rst``). Seven routed layouts were signed off, each with
``signoff run signoff/sfb_3_0.toml`` on the working build and the own checks after it. Every run is a full flow
from the floorplan, at 8 or 12 threads, and the layout runs repeat exactly (the second run's final DEF equals that
of the same settings run beside it in another folder).

.. list-table::
   :header-rows: 1

   * - run
     - commit and change
     - sign-off
     - setup / hold (ns)
     - power (mW)
     - cell area (um2)
     - hold cells by step
     - own checks
   * - 1
     - the files of b8131b4, as in revision 2.1
     - all 30 passed but the record check
     - +0.423 / +0.042
     - 26.809
     - 462,690
     - 190 (189 from power recovery at the tree)
     - not run
   * - 2
     - f200884, power recovery off
     - PASS (30)
     - +0.720 / +0.045
     - 26.906
     - 467,431
     - 4
     - 9 of 11
   * - 3
     - c89f65a, unit fences, spares in front of the SRAM pins
     - PASS (30)
     - +0.283 / +0.029
     - 27.073
     - 464,196
     - 35
     - 10 of 11
   * - 4
     - c349065, output port buffers ``sg13g2_buf_4``
     - PASS (30)
     - +0.456 / +0.058
     - 27.220
     - 464,773
     - 0
     - 10 of 11
   * - 5
     - 71375de, a root buffer at the ``reg_clk`` pin
     - PASS (30)
     - +0.537 / +0.060
     - 27.249
     - 464,876
     - 3
     - not run in full
   * - 6
     - c9b1e49, register-port output registers at their pins, output buffers held
     - electrical failed (29 of 30)
     - +0.653 / +0.004
     - 27.064
     - 466,662
     - 19
     - 10 of 11 (the drop check ran before sign-off's IR files were written)
   * - 7
     - 89f185b, a held port buffer on ``scan_en``
     - PASS (30), recorded
     - +0.447 / +0.039
     - 27.036
     - 469,806
     - 18, all on the ``sb_*`` link registers
     - 11 of 11

Run 1
-----

The first run used the revision 2.1 scripts from the clock tree on, unchanged. Its route stage had started when the
plan was committed, and its detailed routing began within seconds of that commit (the global-route database is
stamped 17:17:43, the commit 17:17:48), so it is counted as a trial. Sign-off passed every check but the record
check, which had no rows yet. The clock tree's power recovery removed 194 buffers and inserted 189 new ones
(``rebuffer*``) while it downsized cells:

::

  [INFO RSZ-0059] Removed 194 buffers.
  [INFO RSZ-0040] Inserted 189 buffers.
  Clock tree: power recovery took the cell area from 465455 to 462563 um2

Revision 2.1 counts what power recovery inserts as hold cells, because recovery repairs the hold misses of its
smaller cells, and in revision 2.1 it inserted none at the tree and 3 at routing. Here the 189 would take the hold
count far over 40. Power and cell area have wide margins (26.8 against 31.3 mW, 462,690 against 488,841 um2), so
recovery was turned off (``R30_FLOW_SETTINGS`` in ``rev3_0/rev3_0.mk``). The first IR run of the outline also came
from this layout: 0.211% and 0.179% at 1.25 times its power, 6.66 mA at the largest tap, 19.3% of the DC limit at the
worst segment, so the grid kept the release's widths.

Run 2
-----

Without recovery, sign-off passed with +0.720 ns and 4 hold cells. The own checks failed twice:

::

  check_spares: FAIL reach: cells beyond 150 um of every cluster: 1, the farthest macro_diode_31 at 154.7 um
  check_views: FAIL tap table row not in the DEF: VDD north x 296.40 y 1124.00 to 1134.00 TopMetal1 width 10.00

The routing stage takes the spare gaps' blockages away before decap and fill, and the ECO stage's antenna diode for a
BIST address net into ``u_map_ram0`` was placed in a gap in front of the SRAM's pins. The spare plan now weighs the
rows within 20 um of an SRAM's pin edge ten times and must reach all of them. The view check read the tap table of
the release's outline; revision 3.0 has its own (``doc/integration_taps_3_0.rst``). The view check's timing
comparison did not run, because the check was started outside make without the layout tool's name.

The placement left the scheduler in band 2 beside the DCT and the BIST controller in band 3, not where the plan and
review finding J3 put them.

Run 3
-----

Fences for global placement alone hold the scheduler's registers in the east of band 1 and the BIST controller's
in the west end of band 2; their logic follows, and the picture shows both where the plan has them. At placement the
fenced layout read -0.304 ns against -0.822 ns. Sign-off passed with +0.283 ns, the worst path now inside a polyphase
accumulator (cell delay 5.13 ns at depth 19), and the hold cells rose to 35, 19 at the tree and 16 at routing. The
view check failed on one arc:

::

  check_views: FAIL slow reg_clk clock_to_output over 2%: reg_irq rise: Liberty 0.9149 ns, block 0.9368 ns (+2.3%)

``reg_irq`` left the block through the smallest buffer (``sg13g2_buf_1``), whose delay at the chip's 20 fF load
lies between the model's table points, where the model's linear reading falls 2.3% short. Revision 2.1 had the same
buffer on a shorter wire.

Runs 4 and 5
------------

Run 4 gave the output ports ``sg13g2_buf_4``, the driver that the chip's 20 fF load is specified with. Setup repair
at the clock tree took the buffers back to ``sg13g2_buf_1``, as the final DEF showed, and the view check failed
again, now on ``reg_ack`` and ``reg_rdata[14]`` (+2.2% and +2.1%, 0.020 ns). Run 5 put a root buffer at the ``reg_clk``
pin, where the tree builder had left the port driving three first-level buffers over the wire. The check then passed
at 1.87%, but the gap stayed 0.020 ns: the arc had only grown longer. The gap sits in the register-port outputs,
whose registers stood 70 to 80 um from their port buffers (``u_regport_reg.reg_ack`` at (39.84, 994.14) um, its
buffer at (26.88, 918.54) um), a wire that the model and the block time apart.

Run 6
-----

The register-port outputs (``reg_ack``, ``reg_irq``, ``reg_rdata``) now have their registers in the rows of their
pins at the west edge, as the link registers stand at theirs, and the output port buffers stay ``sg13g2_buf_4``
through repair (held from the clock tree on, since the chains' restitching reconnects their inputs). The routing
stage of revision 2.1 stopped on this layout: its first global route had no overflow, so the router wrote no
congestion report, which that script reads unconditionally. Revision 3.0 has its own copy that takes the case. The
view check's worst gap fell to 1.18% on ``reg_clk`` and 0.40% on ``clk`` (0.011 and 0.009 ns). Sign-off failed one
item:

::

  FAIL  electrical   27 of 28 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Setup repair behind the clock tree, timing shift mode, had hung the scan-enable pin of one flop
(``u_engine.u_dct.g_lane[0].u_lane.acc_q[14]``) straight on the ``scan_en`` port, which also made the thinnest hold
path of the run (+0.004 ns in shift at the fast corner).

Run 7
-----

``scan_en`` gets a port buffer of its own at placement, held through repair, so that no repair reaches the port's
net. Sign-off passed with every goal and ``--record`` wrote the ``sfb_3_0`` rows of ``runs/signoff.csv``. The own
checks passed 11 of 11, and ``make check-bad`` failed all 61 bad inputs for their expected reasons.

::

  SIGNOFF PASS sfb_3_0: 30 passed; not applicable: rebuilt, levels, faults, record
  setup_slack_ns=0.44676 hold_slack_ns=0.038664 power_mw=27.036 cell_area_um2=4.6981e+05

Worst setup path of each tight group at the slow corner in func (``make rev3_0-census``, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - revision 2.1 census at 6.666 ns on the 2.0 layout
     - revision 3.0
   * - DCT lane product
     - -0.258
     - +0.470
   * - tap RAM to polyphase product
     - +0.047
     - +0.728
   * - BIST compare
     - -0.169
     - +0.978
   * - DCT start flag (broadcast to accumulate)
     - -0.019
     - +0.860
   * - SRAM writes
     - +0.621
     - +0.988
   * - ``sb_*`` ports
     - +0.770
     - +0.783
   * - ``out_*`` ports
     - over +1
     - over +1
   * - worst of all, polyphase accumulate
     - +0.421
     - +0.447

The 18 hold cells were all inserted at the clock tree on the ``sb_*`` link registers, each traced
(``scripts/check_hold_buffers.py``). The clock report gives the link registers 0.043 ns (slow) and 0.024 ns
(fast) from the mean arrival, the SRAM lead 0.475 ns fast and 1.173 ns slow, and clock-pin slew of 0.097, 0.059 and
0.044 ns at the slow, typical and fast corners in every mode. The drop at 1.25 times the power is 0.189% (VDD) and
0.180% (VSS), the largest tap carries 6.89 mA and the worst segment 22.4% of its DC limit.

Against revision 2.1
--------------------

Power and cell area against release 2.1 (sign-off figures):

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2.1
     - revision 3.0
     - difference
   * - power at the peak workload
     - 26.764 mW
     - 27.036 mW
     - +1.0%
   * - clock power
     - 5.747 mW
     - 5.915 mW
     - +2.9%
   * - sequential power
     - 9.385 mW
     - 9.397 mW
     - +0.1%
   * - combinational power
     - 3.361 mW
     - 3.450 mW
     - +2.7%
   * - SRAM power
     - 8.271 mW
     - 8.275 mW
     - 0.0%
   * - cell area
     - 461,583 um2
     - 469,806 um2
     - +1.8%
   * - placed cells
     - 29,104
     - 29,389
     - +1.0%
   * - wire length
     - 1,785,419 um
     - 1,895,823 um
     - +6.2%

No power or cell-area figure differs by more than 3%. By class of cell on the final DEFs, only the buffers and
inverters do: 48,615 against 41,855 um2 (+16.2%). Power recovery, which revision 2.1 ran, is off here (in run 1 it
took 2,892 um2 at the clock tree), and the rest is repair on the longer nets of the tall outline, whose wire length
is 6.2% above revision 2.1's, most of it in the crossings between the bands. The 65 output buffers held at
``sg13g2_buf_4`` add about 240 um2. Flops, clock gates, spares and ties are equal, logic is 0.7% up, and the clock tree
2.6%. The antenna diodes fell from 68 to 39.

What was not run
----------------

The runs before run 7 are not taken further. The view check's timing comparison did not run on run 2, which was
started outside make. No IR or current run was made at any other power than the peak workload's.
