Closure: outline, congestion, scan-enable timing, random starts and mutants
===========================================================================

A whole ``make signoff SIGNOFF_FLAGS=--record`` on commit 962c4af (layout of commit c36ee8e) gave SIGNOFF PASS, and the project's own checks passed 6 of 6 on the same layout. ``runs/signoff.csv`` was written by that run. It took 16 min 21 s at ``THREADS=10``, the flow being up to date.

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
   6 passed, 0 failed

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

The regions held their units, but every partition of the front end put one of its heavy pairs across the spine: the input link and the scheduler (151 nets), the input link and the merge stage (102), or the register port and the upper macros (about 200). Every capacity added at one spot drew traffic from the others, and wider gaps or a wider spine made the overflow grow at the next narrowest place. What helped was to let the traffic cross in a straight line: R3 now starts under R2 with 40 um gaps, so the first gaps of both spine rows line up, the merge stage moves up between the frame buffers and the maps as the plan has it (2,505 of its cells in the upper band, against 20 before) and the DCT-IV lanes spread into the corner east of R3 under ``mod_ram1`` (``runs/congestion_final.png``).

.. code-block:: text

   [INFO GRT-9038] Overflow: 46 tracks on 38 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 45. Rerouting them with the nets around the congestion, in up to 50 passes.
   [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 37 tracks; all have free tracks.

37 tracks remain, all on edges that still have free tracks below the adjustment. 18 are in the second gap of R2 (x 862 to 902 um), where the DCT-IV's write-back to the history (11 nets), the modulation readback (8) and the coefficient and map write buses of the register port come down, and 16 in the spine where that traffic turns east to the gap between ``hist_ram2`` and ``hist_ram3``. The target of zero overflow is not met. Detailed routing ends with no violation and no antenna fault.

Scan-enable timing
------------------

Shift now holds only ``test_mode`` by case analysis and times ``scan_en`` as an input under its 10 ns budget at 25 MHz. Shift and the capture cycle are both timed, and the flow's repairs see the ``scan_en`` tree in that mode. The repairs still free ``test_mode`` for a moment, since no mode times its tree. The ``mbist_mode`` synchronizer needed an entry of its own in ``signoff/sfb.toml``, because sign-off's crossings check now found its path in shift. Worst ``scan_en`` paths at the slow corner: 19.80 ns of slack to the ``SE`` pins on ``clk`` and 23.61 ns on ``reg_clk``, through chains of about 18 ``inv_1`` and ``buf_1`` cells that the chain stitching builds.

Worst paths
-----------

From sign-off's timing reports of this run (``scripts/worst_paths.py``), setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``:

.. code-block:: text

   setup func  clk: +0.850 ns, u_mod_ram0.rdata[16] -> u_engine.u_dct.g_lane[1].u_lane.low_q[23], 29 cells
   setup mbist clk: +0.850 ns, the same path
   setup shift path delay: +2.940 ns, rst_n -> u_engine.u_dct.g_lane[3].u_lane.first_q (RESET_B), 22 cells
   setup shift clk: +19.798 ns, scan_en -> u_mod_ram1.rdata[41] (SE), 20 cells
   hold  func  clk: +0.055 ns, sb_subband[2] -> u_input_link.pin_subband[2], 2 buffers
   hold  func  reg_clk: +0.089 ns, scan_in[7] -> u_regport_reg.hold_wdata[1]
   hold  func  asynchronous: +0.367 ns, u_core_reset.stage2_q -> u_engine.u_scheduler.ready_q[0][4]

The setup path is the multiply of lane 1, from the modulation word's register through the partial products to the low half of the accumulator. The hold paths are port inputs that the clock tree's latency makes tight, held by the 0.05 ns hold uncertainty. The flow added 34 hold buffers at the clock tree and 49 at global route, and the ECO stage added none.

.. list-table:: Clocks (``scripts/clock_report``, on sign-off's parasitics)
   :header-rows: 1

   * - clock
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - ``clk``
     - 1.933 ns
     - 0.116 ns
     - 0.863 ns
     - 0.076 ns
   * - ``reg_clk``
     - 0.448 ns
     - 0.015 ns
     - 0.197 ns
     - 0.015 ns

The SRAM lead is 0.988 ns slow and 0.402 ns fast, and the link's port registers lie within 0.051 ns (slow) and 0.014 ns (fast) of the mean arrival. Next on these paths we would try a stronger first stage out of the modulation registers for the lane multiply, and a ``scan_en`` tree of ``buf_4`` and ``buf_8`` cells in place of the stitched chains.

Random starts and mutants
-------------------------

RTL started from random values failed for seeds 1, 4 and 5 because the core's reset synchronizer could start at 0, so the internal reset never fell and the edge-modelled flops behind closed clock gates kept their start values. No illegal combination reaches a macro's pins in silicon: every flop that drives ``A_MEN`` and the BIST enables has an asynchronous reset on the core reset, which the level of ``rst_n`` holds. The bench's power-on reset now holds ``test_mode`` while both resets fall, six runs start from random values with seeds 1 to 6, and ``+test=resets +cold_start`` keeps both resets low from time zero, which the gate-level runs judge with their level-modelled flops (``tb/README.rst``).

The mbist run now compares the cycles from the release of ``rst_n`` to ``mbist_done`` with and without ``test_mode`` (2573 against 2571), which catches the inverted bypass of the reset synchronizer. The mutant check caught 27 of 30 and 18 of 20. Three survivors are equivalent at every port (two lost resets that the first edge of the reset clears, and a map read whose data nothing takes). Two change only timing that the specification leaves open: the engine leaves the history clear one cycle later, and ``STATUS.stopped`` rises three cycles sooner. Those two are listed in ``tb/pending``.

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
     - +0.850 ns
   * - hold slack, worst corner
     - +0.102 ns
     - +0.055 ns (fast)
   * - clock-pin slew, typical corner
     - 58.2 ps
     - 56.3 ps
   * - global route overflow after repair
     - 264 tracks
     - 37 tracks
   * - power at the peak workload
     - 31.4 mW
     - 31.6 mW
   * - static drop at the workload's power (sign-off)
     - not recorded
     - 0.217% VDD, 0.251% VSS
   * - drop and worst current density at 1.25 times the peak power (``scripts/grid_current.py``)
     - 0.17% and 0.20%, 22.7%
     - 0.27% and 0.31%, 27.6%
   * - largest tap current at 1.25 times the peak power
     - 8.27 mA
     - 8.51 mA
   * - mutants caught
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - pass
     - 98.1% and 96.7%

Not checked: the kit's density rules (fill is the chip's; ``scripts/metal_density.py`` gives the figures in ``doc/signoff_checks.rst``), and timing inside the SRAMs.
