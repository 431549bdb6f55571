Closure: outline, congestion, scan-enable timing, random starts and mutants
===========================================================================

A whole ``make signoff SIGNOFF_FLAGS=--record`` on commit e4d56bc (layout of commit be7b017) gave SIGNOFF PASS, and the project's own checks passed 7 of 7 on the same layout. ``runs/signoff.csv`` was written by that run. It took 16 min 29 s at ``THREADS=10``. A last whole ``make signoff THREADS=10`` on commit bfcb52a, after the open items had moved into ``signoff/pending``, gave ``SIGNOFF PASS sfb: 30 passed`` with the record check (every main figure within 2% of ``runs/signoff.csv``) and 7 of 7 own checks, in 14 min 31 s. ``make signoff handoff`` in a fresh clone of commit 8bc5261, with an empty home folder and ``build/`` a link to a new empty folder, rebuilt synthesis and every stage to a final DEF identical to this one, gave the same verdict (30 passed, record included) and 7 of 7 own checks in 16 min 49 s, and collected the hand-off set: ``sfb.gds``, ``sfb.lef``, ``sfb.v``, ``sfb_slow.lib``, ``sfb_fast.lib``, ``sfb_slow.spef``, ``sfb_fast.spef``, ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc`` and ``sfb_tap_currents.csv``. Two earlier whole runs on this way, on 962c4af (layout of c36ee8e) and on 1f2346e, also gave SIGNOFF PASS. The second of them failed two own checks: the clock report at the fast corner (SRAM lead 0.389 ns against 0.4 ns), which the clock tree's new margin mended, and the new views check on views left from an older layout, which ``make signoff`` now rebuilds first.

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed

Outline
-------

The die was 1797.12 x 1134.00 um, which is 1.585:1, and only the core was 1.6:1. The floorplan now sizes the core from the 53% starting utilization as before and makes the die 1.6 times its height on the 36-site step, which gives 1814.40 x 1134.00 um (2,057,530 um2, under the 2,060,000 um2 goal) around the same 1776.96 x 1111.32 um core. ``scripts/check_floorplan.py`` holds the die aspect to 1.6:1 within 0.5% and failed on the old die:

.. code-block:: text

   FAIL  die aspect: die 1797.12 x 1134.00 um, 1.5848:1, target 1.6:1 within 0.5%, long side east-west; core 1776.96 x 1111.32 um

Global-route congestion
-----------------------

At commit c127ebe, global routing left 425 tracks of overflow after its first pass and 264 after the repairs at global route, at the kept layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5). Detailed routing ended clean. We looked at the cause in three ways before changing anything.

The power grid first. The stacks from the Metal1 rails up to TopMetal1 were as wide as the 10 um straps (24 cuts along the rail), so each closed 21 Metal2 and Metal4 tracks at every rail that it met. The strap pairs cover 20 um of every 50 um, so 40% of the vertical tracks in the bands were lost, and the report's overflow was almost all vertical. The Metal5 band straps took another 10% of Metal5, for a static drop of 0.17% against the 1.6% limit. Four cuts carry the few microamperes of a rail crossing, and the band straps now stand every twelfth row. With the die of the new outline, this run left 228 and 95 tracks, and sign-off's static drop at the workload's power was 0.17% (VDD) and 0.21% (VSS); on the final layout it is 0.22% and 0.25%.

Then the nets across the spine, by unit (``scripts/spine_crossings.py`` on the placed DEF) and the placement by unit (``scripts/layout_picture.py``, ``runs/congestion_grid_change.png``). 355 nets crossed a line through the spine. The main pairs were the map memories' collar and read data (about 60), the modulation read data to the register port (28), the input link within itself (41) and the DCT-IV within itself and to the history (about 35). The picture shows the DCT-IV over the whole upper band, and the input link, merge stage, scheduler and register port in the lower band's west end, right under ``frame_ram1`` and ``map_ram1``, whose pins face north. Nearly all the overflow sat on three spots: the gap between ``frame_ram1`` and ``map_ram1`` (vertical, 17 tracks a gcell), the spine gap above the west end of ``hist_ram0`` (horizontal, 21 tracks a gcell) and the top of the gap between ``map_ram1`` and ``mod_ram1``, near R2's pins.

The candidates of the review came out as follows:

* Wide buses from the register port and the BIST controller to the upper macros. The register port's readback of the modulation memories is the largest single bus at the hot spots, but synthesis already merges most of its selection above the spine, so only 28 of its 128 wires crossed. An RTL change was not justified by that count.
* Pin-escape room along R2's pin edge. Soft blockages in a 10 um strip above R2's pins lowered the overflow from 37 to 35 tracks, which is within the spread of unrelated changes, so they were not kept.
* Metal5 straps in the bands. Halving them is part of the grid change above.

.. list-table:: Runs on the way, each a whole flow to the ECO stage; overflow in tracks after the first pass and after repair
   :header-rows: 1

   * - change
     - first
     - after repair
     - kept
   * - commit c127ebe, old die
     - 425
     - 264
     -
   * - 1.6:1 die, four-cut stacks, band straps every twelfth row
     - 228
     - 95
     - yes (b2af42c)
   * - and a region for the input link and merge stage over the upper band's west end, to the end of ``map_ram1``
     - stopped at the clock tree (``map_ram0`` outputs over their load)
     -
     - no, 808 nets across the spine
   * - and the upper band 400/640 of the bands
     - 396
     - 149
     - no
   * - and both, with the region west of ``frame_ram1``
     - 1,913
     - 1,708
     - no
   * - and a region for the input link, merge stage and scheduler, with the larger upper band and routability
     - 3,338
     - 4,135
     - no
   * - and a spine of six rows, rows cut 20 um beside macros
     - 390
     - 170
     - no
   * - and 50 or 60 um between the macros of R1 and R2
     - 201 to 344
     - 102 to 173
     - no
   * - and ``frame_ram1`` and ``map_ram1`` turned to face south
     - 176
     - 155
     - no
   * - and routability-driven placement
     - 174
     - 68
     - yes
   * - and R1 and R2 150 um in from the west edge, spine of four rows
     - 168
     - 56
     - yes (021b235)
   * - and R3 under R2 with 20 um gaps
     - 106
     - 113
     - no
   * - and R3 under R2 with 40 um gaps
     - 46
     - 37
     - yes (c36ee8e)
   * - and the second gaps of R2 and R3 in line
     - 170 to 357
     - 141 to 150
     - no
   * - and a spine of five rows
     - 105
     - 68
     - no
   * - and global routing without timing (same placement)
     - 29
     - 20
     -
   * - and global routing without timing, spine of five rows
     - 34
     - 11
     - yes (1f2346e)
   * - and soft strips 10 um wide beside the pins of R2 and R3
     - 38
     - 17 to 18
     - no
   * - and a spine of six rows
     - 23
     - 25
     - no
   * - and 20 um for the second gap of R2, or R3 40 um further west (timed routing)
     - 68 to 112
     - 51 to 112
     - no
   * - and a second lead buffer in the clock tree (final)
     - 70
     - 23
     - yes (be7b017)
   * - and the two lead buffers as one delay cell (``dlygate4sd1_1`` or ``dlygate4sd3_1``)
     - 14 to 78
     - 11 to 18
     - no, a slow-corner lead of 1.17 to 1.56 ns

The regions held their units, but every partition of the front end put one of its heavy pairs across the spine: the input link and the scheduler (151 nets), the input link and the merge stage (102), or the register port and the upper macros (about 200). Every capacity added at one spot drew traffic from the others, and wider gaps or a wider spine made the overflow grow at the next narrowest place. What helped was to let the traffic cross in a straight line: R3 now starts under R2 with 40 um gaps, so the first gaps of both spine rows line up, the merge stage moves up between the frame buffers and the maps as the plan has it (2,505 of its cells in the upper band, against 20 before) and the DCT-IV lanes spread into the corner east of R3 under ``mod_ram1`` (``runs/congestion_final.png``).

At that point 37 tracks remained: 18 in the second gap of R2 (x 862 to 902 um), where the DCT-IV's write-back to the history (11 nets), the modulation readback (8) and the coefficient and map write buses of the register port come down, and 16 in the spine where that traffic turns east to the gap between ``hist_ram2`` and ``hist_ram3``. Those nets have nanoseconds of slack, but timing-driven global routing held them to the shortest way. Routed without timing, and with a spine of five rows, 11 tracks were left (commit 1f2346e), at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` and at the top of R2's second gap.

The clock tree's new SRAM margin (below) added a lead buffer, and with the placement that followed from it the final layout has 23 tracks over the adjusted capacity on 22 gcell edges, one or two tracks each: at the top of both gaps of R2 (x 432 to 446 and 864 to 900 um, y 641 to 677 um) and at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` (x 677 to 720 um, y 410 to 425 um). The first route left 70 tracks on 67 edges and the repairs' incremental route 23 on 22, every edge with free tracks (the router's lines are in ``tools/log_excerpts.rst``, Global routing).

The router ends its passes once no edge is short of real tracks, so it does not work the last tracks over the adjusted capacity away, and each change of the placement moves them by about ten. The target of zero overflow is not met: the best figure is 11 tracks, and the final layout has 23. The item stands in ``signoff/pending`` with that figure. Every edge still has free tracks, and detailed routing ends with no violation and no antenna fault.

Scan-enable timing
------------------

Shift now holds only ``test_mode`` by case analysis and times ``scan_en`` as an input under its 10 ns budget at 25 MHz. Shift and the capture cycle are both timed, and the flow's repairs see the ``scan_en`` tree in that mode. The repairs still free ``test_mode`` for a moment, since no mode times its tree. The ``mbist_mode`` synchronizer needed an entry of its own in ``signoff/sfb.toml``, because sign-off's crossings check now found its path in shift. Worst ``scan_en`` paths at the slow corner: 21.89 ns of slack to the ``SE`` pins on ``clk`` and 23.77 ns on ``reg_clk``, through chains of about 18 ``inv_1`` and ``buf_1`` cells that the chain stitching builds.

Worst paths
-----------

From sign-off's timing reports of the final run (``scripts/worst_paths.py``), setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``:

.. code-block:: text

   setup func  clk: +0.728 ns, u_mod_ram1.rdata[7] -> u_engine.u_dct.g_lane[4].u_lane.low_q[23], 28 cells
   setup mbist clk: +0.728 ns, the same path
   setup shift path delay: +3.197 ns, rst_n -> u_engine.u_dct.g_lane[2].u_lane.first_q (RESET_B), 23 cells
   setup shift clk: +21.894 ns, scan_en -> u_engine.u_history.wdata_q[8] (SE), 19 cells
   hold  func  reg_clk: +0.100 ns, scan_in[7] -> u_reg_reset.stage1_q
   hold  func  clk: +0.114 ns, u_engine.u_dct.g_lane[1].u_lane.sample_q[13] -> g_lane[4].u_lane.sample_q[7]
   hold  func  asynchronous: +0.310 ns, u_core_reset.stage2_q -> u_input_link.close_silent[5]

The setup path is the multiply of lane 4, from the modulation word's register through the partial products to the low half of the accumulator. The tightest hold paths are a port input into the register port's reset synchronizer and a direct flop-to-flop hop between two lanes, each held by the 0.05 ns hold uncertainty. The flow added 2 hold buffers at the clock tree and 26 at global route, and the ECO stage added none.

.. list-table:: Clocks (``scripts/clock_report``, on sign-off's parasitics)
   :header-rows: 1

   * - clock
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - ``clk``
     - 2.077 ns
     - 0.147 ns
     - 0.896 ns
     - 0.070 ns
   * - ``reg_clk``
     - 0.581 ns
     - 0.021 ns
     - 0.245 ns
     - 0.016 ns

The SRAM lead is 1.137 ns slow and 0.452 ns fast, and the link's port registers lie within 0.050 ns (slow) and 0.013 ns (fast) of the mean arrival. The clock tree now aims at 0.45 ns of fast-corner lead, since routing took 0.03 ns of the 0.419 ns that the tree had on estimated wires, which two lead buffers give. The slow-corner lead is 0.34 ns over its 0.8 ns target, which the clock report notes. Next on these paths we would try a stronger first stage out of the modulation registers for the lane multiply, a lead cell that buys the fast-corner lead with less at the slow corner, and a ``scan_en`` tree of ``buf_4`` and ``buf_8`` cells in place of the stitched chains.

Random starts and mutants
-------------------------

RTL started from random values failed for seeds 1, 4 and 5 because the core's reset synchronizer could start at 0, so the internal reset never fell and the edge-modelled flops behind closed clock gates kept their start values. No illegal combination reaches a macro's pins in silicon: every flop that drives ``A_MEN`` and the BIST enables has an asynchronous reset on the core reset, which the level of ``rst_n`` holds. The bench's power-on reset now holds ``test_mode`` while both resets fall, six runs start from random values with seeds 1 to 6, and ``+test=resets +cold_start`` keeps both resets low from time zero, which the gate-level runs judge with their level-modelled flops (``tb/README.rst``).

The mbist run now compares the cycles from the release of ``rst_n`` to ``mbist_done`` with and without ``test_mode`` (2573 against 2571), which catches the inverted bypass of the reset synchronizer. The mutant check caught 27 of 30 and 18 of 20. Three survivors are equivalent at every port (two lost resets that the first edge of the reset clears, and a map read whose data nothing takes). Two change only timing that the specification leaves open: the engine leaves the history clear one cycle later, and ``STATUS.stopped`` rises three cycles sooner. Those two are listed in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - c127ebe
     - this run
   * - die
     - 1797.12 x 1134.00 um
     - 1814.40 x 1134.00 um
   * - setup slack, slow corner
     - +0.429 ns
     - +0.728 ns
   * - hold slack, worst corner
     - +0.102 ns
     - +0.100 ns (fast)
   * - clock-pin slew, typical corner
     - 58.2 ps
     - 54.0 ps
   * - global route overflow after repair
     - 264 tracks
     - 23 tracks (11 at commit 1f2346e)
   * - power at the peak workload
     - 31.4 mW
     - 31.3 mW
   * - static drop at the workload's power (sign-off)
     - not recorded
     - 0.253% VDD, 0.264% VSS
   * - drop and worst current density at 1.25 times the peak power (``scripts/grid_current.py``)
     - 0.17% and 0.20%, 22.7%
     - 0.32% and 0.33%, 25.2%
   * - largest tap current at 1.25 times the peak power
     - 8.27 mA
     - 8.49 mA
   * - SRAM lead, slow and fast
     - 0.95 ns, 0.42 ns
     - 1.137 ns, 0.452 ns
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - pass
     - 98.1% and 96.7%

The hand-off views were found stale and timed without wires while this work went on: the views session wrote the Liberty models before the timer had read the extraction back, so their setup at the ``sb_*`` pins was off by up to 102%. The session now reads its SPEF first, each mode's constraints are written self-contained, and ``scripts/check_views.py`` compares the views with the layout and with the block's own timing. On the final views the models' setup matches the block exactly and the clock-to-output lies within 1.4% (out_data[7], 2.3324 ns against 2.3653 ns at the slow corner).

Not checked: the kit's density rules (fill is the chip's; ``scripts/metal_density.py`` gives the figures in ``doc/signoff_checks.rst``), and timing inside the SRAMs.
