Revision 2.0 plan
=================

Revision 2.0 is the function of revision 1.3, synthesized and laid out again for a new mask set. For the chip it is a
drop-in: the outline (1814.40 x 1134.00 um), the signal pins in their places and order, the ten TopMetal1 taps and
the grid, the ports, registers and ID (0x5FB0_0003), the constraints and the locked limits all stay. What changes is
power and cell area, and decap and spare cells now come from the base flow. This plan was written from the
measurement of revision 1.3 (``runs/15_revision_2_0_measure.rst``) and the unchanged baseline
(``runs/16_revision_2_0_baseline.rst``) before any layout run that changes something. Every saving below is an
estimate from revision 1.3's sign-off figures.

.. list-table:: Targets, on the sign-off command's figures
   :header-rows: 1

   * - figure
     - revision 1.3 (recorded run)
     - baseline (``runs/16``)
     - revision 2.0 goal
   * - ``power_mw``, peak workload, typical corner
     - 31.30
     - 31.95
     - 28.2 or less
   * - ``cell_area_um2``, standard and spare cells
     - 488,841
     - 488,769 (flow figure)
     - 464,000 or less
   * - ``setup_slack_ns``, slow corner
     - +0.275
     -
     - +0.15 or more
   * - ``hold_slack_ns``
     - +0.092
     -
     - 0 or more

Power
-----

In revision 1.3 the flops took 13.80 mW and the clock network 6.05 mW of 31.30 mW, and 1,931 flops without a clock
gate took 10.6 mW. Of these, 1,644 load new data in less than one cycle in ten. The RTL writes most pipeline data
registers as free-running flops beside a valid flag with a reset, and every RAM wrapper loads its read register on
every edge, so synthesis finds no enable to gate. The macros (7.96 mW) read only when the engine needs a
coefficient or a history word, and the combinational logic takes 3.48 mW, so neither offers a change that rests on
a finding already made.

.. list-table:: Power changes, estimated against revision 1.3
   :header-rows: 1

   * - change
     - line of the breakdown
     - estimated saving
   * - load enables on 1,010 register bits that are read only behind a valid or a read, gated by 139 clock gates
       from synthesis (``rev2_0/rtl.patch``, table in ``rev2_0/power_changes.rst``)
     - flops 13.80 mW, clock 6.05 mW; these 1,010 flops 5.73 mW
     - 5.85 mW
   * - no buffering by the placer: the 2,841 buffers and inverters that timing-driven placement put on data nets
       go, and repair after placement buffers only the nets that need it
     - ``rebuffer*`` cells 0.545 mW, of which 0.18 mW in the 96 that carry data
     - 0.15 mW
   * - total
     -
     - 6.0 mW

The total is 6.0 mW against the 3.4 mW that the goal needs with 10% for estimate error, and 2.3 mW more than the
baseline's 3.75 mW distance to the goal. The trees of ``scan_en``, ``test_mode`` and the resets never switch in the
peak workload, so their rebuild counts under area only. The clock tree (below) is planned for skew and hold, and no
saving is counted for it beyond the leaves behind the new gates, which the first row holds.

Area
----

The core is fixed at 1,973,704 um2, and one point of utilization is 19,737 um2. The floorplan check wants the
starting utilization within one point of 53%.

.. list-table:: Cell area by class (um2)
   :header-rows: 1

   * - class
     - revision 1.3
     - revision 2.0 budget
   * - synthesis netlist with scan flops, synthesis buffers taken out at the floorplan
     - 430,131 and 848 buffers that the placer removed
     - 423,981 (431,068 less 808 buffers of 7,087)
   * - spare clusters and their ties, placed at the floorplan
     - 13,114
     - 13,114
   * - starting utilization
     - 53.7% in the baseline
     - 53.4%
   * - clock trees, SRAM branch and lead
     - 11,638
     - 7,650
   * - trees of ``scan_en``, ``test_mode`` and the resets
     - 7,777
     - 5,000
   * - tie cells for flops without a reset
     - 4,754
     - 2,600
   * - port buffers
     - 1,150
     - 1,200
   * - design repair, with the fan-out that synthesis buffers served
     - 5,695
     - 8,000
   * - the placer's buffering
     - 21,366
     - 0
   * - setup repair after the tree
     - (in the placer's buffering)
     - 1,500
   * - hold cells
     - 1,114
     - 400
   * - total
     - 488,841
     - 463,445

The budget leaves 555 um2 under the goal. The cells that the flow adds come to 26,350 um2, under the 34,000 um2 that
the review allows. If repair needs more, the first place to look is the clock tree's buffer sizes.

Flow
----

The release scripts stay as released. Revision 2.0 has its own stages in ``rev2_0/flow``, which share the release's
settings, procs, grid script and final views. These are the changes, each from a line of the measurement.

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - reason
   * - floorplan
     - outline, macros and pins from tables of the revision 1.3 layout (``rev2_0/pins.csv``, ``rev2_0/macros.csv``,
       ``scripts/layout_tables.py``)
     - the release pin script spreads the south pins and cannot put ``reg_irq`` where revision 1.1 left it
   * - floorplan
     - spare clusters of the revision 1.2 cells and ties, cluster 2 in the ``reg_clk`` logic and the rest over the
       rows so that every row site lies within 150 um of a cluster (``rev2_0/spares.csv``, 73 small blockages where
       none reaches)
     - spares count in the starting utilization and must reach the new placement
   * - floorplan
     - synthesis buffers removed
     - the placer removed all of them in revision 1.3
   * - placement
     - the placer's own buffering off (``-keep_resize_below_overflow 0``), nets of more than 32 loads kept from it
       and built into trees by location after global placement
     - 3,664 cells and 30,059 um2 in revision 1.3, 815 of them on ``scan_en``
   * - clock tree
     - buffers up to ``sg13g2_buf_8``, clusters of 8 sinks, a bound of 0.10 ns on the skew
     - the baseline tree took 12,538 um2 and 6.70 mW with a fast skew of 0.135 ns
   * - clock tree
     - scan chains stitched again by clock leaf once the tree stands
     - 50 of the 136 hold cells of revision 1.3 sat on shift paths between leaves
   * - routing
     - decap in every gap of four sites or more before detailed routing, fill after it
     - the revision 1.2 trial passed the kit's DRC this way (``runs/12_decap_trial.rst``)

Clock tree
~~~~~~~~~~

The ``clk`` tree of the baseline has 8 levels over 3,411 sinks. In revision 2.0 the 152 clock gates are sinks of the
main tree and each drives at most 32 flops through its own small tree. Leaves take clusters of at most 8 sinks,
since the kit's Liberty limits fanout to 8. The SRAM clock pins stay off the register tree on a branch of their own
from ``sram_clock_root``, and lead buffers go in at the root of the register tree until the fast lead reaches
0.45 ns in the flow, 0.05 ns over the 0.4 ns target, because routing took 0.03 ns of the lead before. At a fast lead
of about 0.415 times the slow one, the slow lead then comes to about 1.1 ns, over the 0.96 ns that the slow target
needs.

Hold
~~~~

The 136 hold cells of revision 1.3 split into 50 on scan shift paths between clock leaves, 29 on SRAM read data into
the polyphase lanes, whose capture flops sit 0.135 ns late behind the lane gates, 26 on the ``sb_*`` link inputs and
31 on other paths. By the trace none of them is needed at sign-off, since the flow repairs to a 0.03 ns margin on its
own pessimistic timing. Revision 2.0 attacks the first group with the chains by clock leaf and the second with the
skew bound, and leaves repair for the rest. The own check allows 40 hold cells, each traced to its group.

Steering
--------

Each change is judged as a difference from the baseline at the same stage: cell area and slack from the flow's
figures, power from the flow's estimate on activity that the sign-off command simulated on that netlist
(``make rev2_0-power-estimate``). Absolute power comes only from the sign-off command's power check on a routed
trial (``signoff run signoff/sfb_2_0.toml -D layout=... --only power``). Runs are judged at placement or after the
tree, and routed only with no overflow and timing nearly met. Every run that decided something goes into the run
record of revision 2.0.

Amendment: the area patch and the flow's added cells
----------------------------------------------------

Written after the release run of ``runs/17_revision_2_0.rst``, which missed the cell-area goal by 15,486 um2, and
before any layout run that takes the changes below. Each rests on a line of that run's layout (commit b65b672).

* RTL, ``rev2_0/area.patch`` on top of the power patch. The eight DCT lanes load the same ``broadcast_q`` under the
  same enable (``lane_enable``) into their own ``sample_q`` and pipe the same ``first_q`` through their own
  ``first_q`` and ``first_sum_q``, so that 7 of the 8 copies are equal registers: 112 sample bits and 14 flag bits,
  126 scan flops of 63.5 um2, 8,001 um2, which also clock on every busy cycle. The patch keeps one copy in the DCT
  engine behind a clock gate of the same enable, and the lanes take it through a parameter
  (``OWN_SAMPLE_STAGE = 0``); the polyphase lanes, whose samples differ, keep their own stage. The function at the
  ports and every other register stay as they are. Estimate: 6,475 um2 less in the netlist with scan flops (the
  synthesis of the patched sources, 126 flops fewer and 177 more logic cells for the fan-out of the shared
  register), and some 0.1 to 0.3 mW less in the sequential class from the 126 flops that no longer clock.
* RTL, the same patch, second change. Each of the ten MAC lanes (eight DCT, two polyphase) registers two partial
  products, ``low_q`` (sample times the low coefficient byte) and ``high_q`` (times the signed high byte), 48 bits,
  and adds both to the accumulator in the next cycle, a sum of three words of 36 bits. Their sum is the whole
  product of sample and coefficient, which fits 32 bits, so one product register ``product_q`` of 32 bits holds
  the same value a cycle later, and the accumulator adds two words: 16 flops fewer in each lane, 160 in all, with
  the same latency and the same accumulator values in every cycle. The first stage then holds the whole multiply;
  synthesis by its estimate still meets the clock with 0.02 ns to spare, and its latest path moves to
  ``u_merge_gain``. Estimate, both changes together, by synthesis of the patched sources: the netlist with scan
  flops falls from 430,018 to about 402,500 um2 (3,251 flops against 3,537, 22,849 logic cells against 24,196),
  and the 286 flops fewer save some 0.3 to 0.8 mW of sequential power in the peak workload, where the lanes run.
* Trees of ``scan_en``: at the tree stage, repair put 362 buffers (2,628 um2) behind the 520 ``sg13g2_buf_1`` leaves
  of the ``scan_en`` tree, once the test inputs are freed. Leaves that drive their eight loads without repair are
  the first change judged.
* Placement density: design repair buffered 903 nets for slew, fan-out and load at placement (``load_slew*`` 6,082
  and ``fanout*`` 6,559 um2 in the final layout), most of them nets that cross the spread placement at a target
  density of 0.60. A denser target is judged at placement and after the tree, against routing overflow.

Each change is judged against the layout of the release run at the same stage, and the run record of revision 2.0
gets every run that decided something.
