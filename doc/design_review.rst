Design review
=============

The plan of ``sfb`` was reviewed before design work by reading the requirements and the plan only, working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification (``plan.rst``, ``interface.rst``) and the bench run or layout run that covers it. Bench runs are named by their plusargs (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full load with beams in order and the frame buffer banked by frame parity: pass 0 of beam 0 reads its bank every cycle while beam 1 must write the same single-port bank. The engine has no spare cycle, so yielding leaves output gaps and waiting overflows the skid buffer.
     - serious
     - Bank by beam[0] at {frame parity, beam[2:1], subband}. Pass-0 reads win, an 8-entry write queue absorbs the writes, ``sb_ready`` falls when it is full.
     - ``test=full_load`` (in order, shuffled and interleaved, no output gap, ``sb_ready`` low time printed), ``test=peak``
   * - R2
     - The source streams from reset while maps, coefficients and history are undefined, so the first blocks pass a random map and the first nine output blocks of each beam are wrong. Leaving BIST does the same.
     - serious
     - The engine starts stopped with ``sb_ready`` low. Starting needs ``CTRL.run``, clears the block state and runs the 256-cycle history clear. Leaving BIST leaves the engine stopped.
     - ``test=reset_traffic`` (reset with traffic, load, start, exact first blocks), ``test=mbist``
   * - R3
     - A swap taken at the acceptance of the frame-start sample while samples of the old frame sit in the skid buffer: they read the new map, or the carrier from one map and the gain from the other, and aliasing no longer cancels. A standby write after the swap request can change the map before it goes live.
     - serious
     - The select flips at the frame-start event, ahead of that sample's first map read, and travels with each sample through both reads. ``STATUS.swap_pending`` is set while pending, and standby writes are refused with a sticky error.
     - ``test=swap`` (skid buffer full, standby write swept around the frame start)
   * - R4
     - One lost subband leaves a block that never completes, so its slot is never freed and ``sb_ready`` stays low two frames later. With completion by count, a repeated subband completes the block with stale data.
     - serious
     - Per-beam order check, drops counted, incomplete blocks closed at the next frame start and run as zero blocks.
     - ``test=input_errors`` (each input error, exact output in the clean frames after)
   * - R5
     - A core reset just after the core raises its acknowledge clears the read data, so ``reg_ack`` returns zero or the access runs twice. A ``reg_rst_n`` just before the core's write edge makes the core write zero to address 0.
     - serious
     - Crossing holding registers without reset, copy on the synchronized request edge, each reset crosses as a synchronized level, the register side withholds ``reg_ack`` and reissues a transfer that a core reset cut. Both resets at least 120 ns.
     - ``test=resets`` (each reset alone and both, swept over every cycle of a read and a write, first access after each reset)
   * - R6
     - At full load the macros are enabled every cycle, so a plain ``mbist_mode`` change always falls next to an access, against the datasheet's ``A_BIST_EN`` rule. In shift the collar flops toggle the macro enables. Neither timing nor the macro model sees it.
     - serious
     - Sequenced entry and exit through the BIST controller, ``A_BIST_CLK`` on the ``A_CLK`` net, ``test_mode`` forces ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low. An assertion of the rule in every wrapper.
     - ``test=mbist_traffic`` (``mbist_mode`` raised and dropped in random cycles under load), wrapper assertions in every run
   * - R7
     - Slow-corner SRAM input hold of 0.93 to 1.07 ns against 0.37 ns of clock to Q. With a 0.3 to 0.5 ns clock lead, 700 to 1,260 pins need 1,000 to 2,000 delay cells that neither the area nor the floorplan allowed for.
     - serious
     - SRAM clock pins lead the register sinks by about 0.8 ns at the slow corner, and delay cells repair what remains at the macro pins.
     - ``runs/03_clock_tree.rst`` and ``runs/06_signoff_pass.rst``: lead 0.95 ns slow and 0.42 ns fast, 18 hold cells after the tree, hold met at both corners
   * - m1
     - A 128-word tap layout holding {h[32p+j], h[32(p+4)+j]} gives lane 0 the wrong tap in half the blocks, since which half a lane needs flips with the block number.
     - minor
     - 256 tap words at {block age, j}, lane 1's tap four ages on.
     - every run that checks output exactly
   * - m2
     - Two dependent map reads limit the merge stage to one sample every two cycles, which the interface did not say.
     - minor
     - Stated in ``interface.rst``, with pacing by ``sb_ready``.
     - ``test=registers`` (burst of one sample a cycle, counted without loss)
   * - m3
     - North and south taps at one x are opposite nets, so one full-height strap cannot serve both, and all of a tap's 20 to 33 mA turns into Metal5 beside it (about 6 mA/um against 1.4 allowed on a 10 um strap).
     - minor
     - TopMetal1 strap pairs with each tap on its own net's strap, tap regions sized from the first IR run.
     - ``scripts/grid_current.py`` on the sign-off run (``runs/06_signoff_pass.rst``): largest tap 8.27 mA at 1.25 times peak, worst segment 22.7% of the DC limit
   * - m4
     - The ``sb_*`` path has about 1.8 ns, not 2.1, and a port register may sit 0.3 to 0.5 ns off the mean clock arrival.
     - minor
     - Link registers at the pins, within 0.1 ns of the mean arrival.
     - ``scripts/clock_report`` after routing: 0.063 ns slow, 0.024 ns fast
   * - m5
     - A 16x16 multiply takes about 6 ns at the slow corner against about 5.9 ns of register-to-register budget.
     - minor
     - Every multiplier split into a partial-product register and the accumulate.
     - placed timing at the slow corner (``runs/02_placement.rst``), sign-off slack
   * - S1
     - A dropped block's slot is freed before its zero block runs. A frame cut after one sample, a frame at full rate and a third frame that sends beam 7 first leave beam 7 owing three blocks with two slots, so a zero block is lost or blocks swap order.
     - serious
     - A zero block keeps its slot until it has finished pass 0, and a frame-start sample waits until every beam's slot of its parity is free.
     - ``test=frames`` (frame cut after one sample, full-rate frame, beam 7 first, six short frames)
   * - S2
     - A frame start carried by a dropped sample (disabled beam, or subband not 0) never issues a map read, so the swap stays pending for ever and the frame boundary may be lost.
     - serious
     - The frame-start event is taken from every accepted sample before its own checks, and performs the swap there.
     - ``test=input_errors``, ``test=frames``
   * - S3
     - The crossing's holding registers cleared by their own domain's reset can change while the other domain copies them, so the core writes a mixture or ``reg_ack`` returns cleared read data.
     - serious
     - Holding registers have no functional reset and load only while no transfer is in progress.
     - ``test=resets``
   * - S4
     - Clearing ``CTRL.run`` has no defined effect on blocks in progress, so old results can land in the history after a restart's clear sweep, or the output ends mid-block.
     - serious
     - Stopping drains started blocks and discards the rest, ``STATUS.stopped`` rises once every pipeline is empty, and start, coefficient access and the immediate swap depend on it.
     - ``test=stop``
   * - S5
     - A beam enabled again while the others run replays its old history for up to 224 output samples.
     - serious
     - Enables change at a frame start, disabled beams run a silent zero block every frame, and a beam becomes active only after eight consecutive zero blocks.
     - ``test=frames`` (beams 3 and 5 disabled and enabled again, active only after eight zero blocks)
   * - S6
     - Found while specifying: after a swap, a standby write can reach the macro that the last old-select sample has yet to read for its gain, which changes that sample.
     - minor
     - ``STATUS.swap_pending`` clears only once no sample still reads the old map, so such writes are refused.
     - ``test=swap``
   * - L1
     - Found at the first routed layouts: with 20 um between macros and a 60 um west channel, global routing over-used about 1,700 tracks where the traffic between the bands crosses the spine, beside R2's pins and in the west channel.
     - minor
     - Macros in R1 and R2 stand 40 um apart and the west channel is 100 um wide. R3 and R4 keep 20 um, so the die and the 53% utilization are unchanged. 264 to 328 tracks of overflow remain, and detailed routing ends clean.
     - ``runs/04_routing.rst``
   * - C1
     - Found in the closure review: the die was 1797.12 x 1134.00 um (1.585:1), while the specification's 1.6:1 outline is the die's and only the core was 1.6:1.
     - minor
     - The floorplan sizes the core from the 53% starting utilization and makes the die 1.6 times its height on the 36-site step, so the die is 1814.40 x 1134.00 um around the same core. The floorplan check holds the die aspect within 0.5%.
     - ``scripts/check_floorplan.py`` (fails on the old die), ``runs/07_closure.rst``
   * - C2
     - Found in the closure review: 264 tracks of global-route overflow before detailed routing, at the traffic between the bands, with the input link and the merge stage placed under R2.
     - minor
     - Four-cut rail stacks and band straps every twelfth row give Metal2, Metal4 and Metal5 tracks back. The west channel is 150 um, the spine five rows, placement is routability-driven, global routing is not timing-driven, and R3 stands under R2 with 40 um gaps, and global routing runs against a 0.02 margin under the kept capacity. 4 tracks remained at the mouths of the spine's gaps, 1 after C6, and none after the routing stage's congestion ECO, which moves the cells of an edge still over the kept capacity one gcell out and routes their nets again.
     - ``runs/07_closure.rst``, ``runs/08_route_margin.rst``, ``runs/10_readback.rst``, ``runs/congestion_final.png``
   * - C3
     - Found in the closure review: ``scan_en`` was held by case analysis in every mode, so its tree, the clock gates' ``SCE`` pins and the capture cycle were timed in no mode.
     - minor
     - Shift holds only ``test_mode``, which is static during test, and times ``scan_en`` as an input under its 10 ns budget at 25 MHz. The ``mbist_mode`` synchronizer gets its own crossing entry, which shift now needs.
     - sign-off's slack, electrical and crossings checks in shift (``runs/07_closure.rst``)
   * - C4
     - Found by the bench: RTL started from random values failed for seeds 1, 4 and 5. The core's reset synchronizer could start at 0, so the internal reset never fell, and the edge-modelled flops behind closed clock gates kept their start values. The map wrapper's datasheet assertion fired in that first reset.
     - minor
     - Not a silicon fault: every flop that drives the macros' enables has an asynchronous reset on the core reset, held by the level of ``rst_n``. The bench's power-on reset holds ``test_mode`` while both resets fall, so the fall reaches every flop. ``+cold_start`` keeps both resets low from time zero on the netlists, whose flops model the level.
     - six bench runs from random starts (seeds 1 to 6), ``test=resets`` with ``+cold_start`` at gate level (``tb/README.rst``)
   * - C5
     - Found by the mutant check: four of 30 and two of 20 mutants survived, among them the inverted bypass of the core reset synchronizer.
     - minor
     - The mbist run compares the cycles from the release of ``rst_n`` to ``mbist_done`` with and without ``test_mode``, which catches the bypass. The specification now gives the exact cycles of stopping and of the restart, and the stop run holds a restart while a block drains to them, which catches the late exit from the clear and the short drain hold. The three left are equivalent at every port (``tb/README.rst``).
     - ``test=mbist``, ``test=stop``, sign-off's mutant check (28 of 30, 19 of 20)
   * - C6
     - Found in the congestion report of the closure layout: the register port's memory readback chose among six 32-bit words of the upper band's memories in gates under R3, so 148 of its nets crossed the macro spine, 39 of the 85 nets in R2's second gap and 38 of the 81 at the foot of the gap between ``hist_ram1`` and ``hist_ram2``, where global routing left its last tracks.
     - minor
     - The core chooses the word of the merge maps and modulation memories and registers it before it crosses, and a memory read is acknowledged one ``clk`` cycle later. 16 readback nets cross the spine. The first global route ends 9 tracks over its margin instead of 101, and 1 track of overflow remained at the kept adjustments instead of 4, which the routing stage's congestion ECO cleared (C2).
     - the bench's register and memory access runs, sign-off's mutant check, ``runs/10_readback.rst``

Revision 1.1
------------

Revision 1.1 (``reg_irq``, ``EVENT`` and ``IRQ_ENABLE``, made as a functional ECO on the release 1.0 layout) was reviewed from its plan before the patch was written. Its rows follow the same form. The ECO run is recorded in ``runs/11_revision_1_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The release's clock leaves are built with up to 8 sinks, the scan-enable tree in groups of 8 and the reset nets repaired to fanout 8, which is also the limit that sign-off applies on clock nets. Hung on the nearest leaf, scan-enable or reset buffer, the ECO's nine ``clk`` flops and two ``reg_clk`` synchronizer flops would take a net to 9 loads.
     - serious
     - The new flops of each clock hang on leaf, reset and scan-enable buffers of their own, eight flops at most each, driven from the parent net of the nearest release flop of the same module that has room for one more load. Release nets that the cones load beyond 8 get buffers of their own. ``clock_tree`` stays in ``[frozen]`` with the new flops and buffers as exceptions, and the clock report gives the offset of the ``reg_irq`` register from the mean ``reg_clk`` arrival.
     - sign-off's electrical, clocks and frozen checks on the ECO layout, ``scripts/clock_report`` (``runs/11_revision_1_1.rst``)
   * - E2
     - Chains 0 to 6 hold 485 or 486 flops, and the floorplan check fails when they differ by more than one. Nine flops appended to one chain give 495.
     - minor
     - The new flops go at the ends of chains of their own clock, the shortest first, so every ``clk`` chain holds 487 and chain 7 holds 96, ending on the synchronizer's second stage. No release flop changes chain or position.
     - ``scripts/scan_shift_sim`` and ``scripts/check_floorplan.py`` on the ECO layout and its chain list, ``doc/integration.rst``
   * - E3
     - "Falls within three ``reg_clk`` cycles of the clear taking effect in the core" cannot be seen by the bench or by software.
     - minor
     - For a write that clears or disables the last enabled set bit, ``reg_irq`` is low from the edge where that write's ``reg_ack`` rises. The rise is bounded from port events (``interface.rst``, Revision 1.1). The level is registered from the next values of the bits and enables, and a register access is acknowledged one ``clk`` cycle after it takes effect.
     - the bench's per-cause checks in ``test=registers`` and the ``reg_irq`` monitor in every run (``tb/README.rst`` of the patched bench)
   * - E4
     - Release 1.0 buffers its ports at placement, which an ECO on the routed database does not rerun, so the synchronizer flop would drive the south pin directly.
     - minor
     - A port buffer of the same master as that of ``reg_ack`` drives ``reg_irq``, placed by the pin.
     - sign-off's electrical check on the ECO layout
   * - E5
     - "Only the nets of changed pins are routed again" cannot hold: incremental detailed routing also moves neighbouring wires and clock trunks.
     - minor
     - The ECO claims unchanged placement, not unchanged metal. It removes the wires of the nets whose pins changed, and the frozen check counts every rerouted net against a bound recorded before the run.
     - the frozen check's figures (``runs/11_revision_1_1.rst``)

Revision 1.2
------------

Revision 1.2 (decap and spare cells, made as a physical ECO on the revision 1.1 layout) was reviewed from its plan before the stage was written. The stage and its figures are in ``doc/floorplan.rst`` (Revision 1.2) and the run is recorded in ``runs/13_revision_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The frozen check compares only cells with signal pins, so decap and filler cells never appear in it. An exception that names them matches no change and fails the check, and the table has a single reason.
     - serious
     - ``spare_*`` is the one exception, with one reason. ``scripts/check_decap_fill.py`` shows that no filler was removed outside a decap or spare footprint and that no site is left empty.
     - sign-off's frozen check on the 1.2 layout, and the decap-fill check, which fails on a layout with one filler removed (``scripts/signoff_checks --bad``)
   * - F2
     - A square grid at a 150 um pitch puts 72 to 87 clusters over the rows. At 15 spare and 5 tie cells each that is 3.5% to 4.3% of 30,634 cells, over the 3% cap.
     - serious
     - The pattern follows the bands: two staggered rows a band, placed so that a band's edges and middle line are reached alike, and a greedy cover for the open ends and the spine's gaps, 52 clusters in all. Tie cells count toward the cap, and a cluster is 12 spare and 4 tie cells (2.64%).
     - ``scripts/check_spares.py`` on the 1.2 layout, with the largest distance from a cell to a cluster and the share
   * - F3
     - A spare scan flop needs 35 contiguous sites. A revision 1.1 Metal1 wire over them becomes a short or a spacing marker, or a reroute outside the recorded bound.
     - serious
     - Spare cells take only clear sites, by the same query as decap, and their reroutes count in the same bound.
     - DRC and routing checks on the 1.2 layout, and the frozen figures against the recorded bound
   * - F4
     - ``nets_rerouted`` counts every net whose shapes differ, new nets included, so about 200 tie nets exceed a bound set for decap reroutes alone.
     - minor
     - The goal is the tie-net count plus a bound on rerouted revision 1.1 nets, both recorded before the run.
     - the frozen figures in ``runs/13_revision_1_2.rst``
   * - F5
     - With 4- and 7-site cells a 6-site run holds 4 sites of decap, so a fill target of 90% of the area is unreachable, and counted in decap footprints any fill meets it.
     - minor
     - The target is that no run of four or more clear sites holds filler alone, counted in sites, and the decap is given in nF with its droop.
     - ``scripts/check_decap_fill.py`` on the 1.2 layout, which fails on the revision 1.1 layout (``scripts/signoff_checks --bad``)
   * - F6
     - The kit's gate oxide differs between the nmos and the pmos, and the pmos is 70% of a decap's gate, so an nmos-only figure reads about 9% low.
     - minor
     - The capacitance is worked out per device type, from the process specification's thickness for each well, and marked as an oxide-capacitance upper bound.
     - the derivation in ``doc/floorplan.rst`` (Revision 1.2, Decap)

Revision 1.3
------------

Revision 1.3 (``EVENT[2]``, ``IRQ_ENABLE[6]`` and the ID 0x5FB0_0003, made as a metal-only ECO through the spare cells of revision 1.2) was reviewed from its plan before the patch was written. The plan and its figures are in ``eco/rev1_3/README.rst`` and the run is recorded in ``runs/14_revision_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A new wire priced at 150 um and 0.1 ns. Spare gates stand up to about 200 um from their nets and the clusters near the register port are 169 um or more apart, so a size-one gate pays 0.2 to 0.45 ns a wire at the slow corner, and a next-state term with three such wires costs about 1 ns against the +0.281 ns worst slack. Each tap adds 25 to 50 fF to an existing driver.
     - serious
     - The new bit enters the level from the registered ``EVENT[2]`` and ``IRQ_ENABLE[6]`` through one AOI21 and inverter in cluster 2, the cluster nearest the level register, one ``clk`` cycle later, with every port bound kept. The plan prices every tap and new wire from the slow Liberty tables and placement wires, drives both wires over 150 um from the clusters' ``sg13g2_buf_4``, and reads the slack through every tapped driver before the run.
     - the plan's estimates against the final layout with sign-off's parasitics (``make rev1_3-timing``, ``runs/14_revision_1_3.rst``) and sign-off's slack check
   * - G2
     - Both new flops of one cluster on the chain that passes nearest give chains of 489 and 487, and that chain can be the ``reg_clk`` chain.
     - minor
     - The two flops sit in two clusters and join two different ``clk`` chains (0 and 2), between two neighbouring flops of each.
     - ``scripts/check_floorplan.py`` and ``scripts/scan_shift_sim`` on the 1.3 layout, with 102 spare flops off the chains and 2 on them
   * - G3
     - The reach list names a net with seven loads, and two flops hung on it make nine against the fanout limit of 8.
     - minor
     - The stage counts each net's loads again at every connection and takes the nearest net of the same tree with room. It stops if any changed net has more than 8 loads.
     - sign-off's electrical check, and ``scripts/check_spares.py``, which fails on a changed net with 9 loads
   * - G4
     - A wire of about 190 um to one spare input trips the release's antenna margin, whose repair inserts a diode, a new cell that breaks the base layers.
     - minor
     - The stage repairs antennas with metal jumpers alone, and stops if the route adds a cell.
     - sign-off's frozen check (no cell added) and antenna check
   * - G5
     - The router moves revision 1.2 wires aside and leaves clear filler runs, and a metal-only change cannot add decap.
     - minor
     - The decap target stays that of revision 1.2 on its metal. On revision 1.3 the check shows that no filler or decap cell changed and reports the clear runs that the router left.
     - ``scripts/check_decap_fill.py --metal-only`` on the 1.3 layout, which fails on a layout with one filler removed or one decap moved
   * - G6
     - "Any enabled bit set inside the core" counts from a ``clk`` edge that the bench cannot see.
     - minor
     - The interface gives the new bit's bound from the ``clk`` edge that accepts the out-of-order sample, with the registered term's extra cycle: 4 ``clk`` cycles plus 3 ``reg_clk`` cycles.
     - the bench run named in ``tb/README.rst`` (Revision 1.3) of the patched bench, which checks it at the ports

Revision 2.0
------------

Revision 2.0 (the function of revision 1.3, synthesized and laid out afresh for power and cell area) was reviewed from its brief before the plan was written. The plan is ``doc/revision_2_0.rst``, the measurement of revision 1.3 is ``runs/15_revision_2_0_measure.rst``, the baseline ``runs/16_revision_2_0_baseline.rst``, the trials and the first result ``runs/17_revision_2_0.rst``, and
the area patch with its trials and the result that meets every goal ``runs/18_revision_2_0_area.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The named power savings reach 2.7 mW against the 3.1 mW needed, part of them on nets that never switch in the peak workload.
     - serious
     - The plan names changes from the revision 1.3 breakdown worth 6.0 mW by estimate, most of it load enables with clock gates on 1,010 register bits (``rev2_0/power_changes.rst``), and counts the trees of static nets under area only.
     - sign-off's power check on revision 2.0 against the plan's table (``runs/17_revision_2_0.rst``; 25.22 mW with the area patch, ``runs/18_revision_2_0_area.rst``)
   * - H2
     - The fixed core, 53% starting utilization and the fanout limit leave about 20,900 um2 for the cells that the flow adds.
     - serious
     - An area budget by cell class before the first layout run, the spares placed at the floorplan and counted in the starting utilization, and the flow's own buffering cut by class at its cause. After the first release run missed the goal, the area patch (``rev2_0/area.patch``: one sample stage for the eight DCT lanes, one product register a lane) took the netlist with scan flops from 430,018 to 402,632 um2, and a placement density of 0.65 cut the repair that the spread placement needed.
     - sign-off's ``cell_area_um2`` goal (449,726 um2, met, ``runs/18_revision_2_0_area.rst``) and the floorplan check's utilization on revision 2.0 (52.28% at the grid stage)
   * - H3
     - Power estimates calibrated on a layout with no placement stage of its own.
     - serious
     - An unchanged baseline built once through routing, with the flow's estimate at placement, after the tree and after routing beside sign-off's figure, and each change judged as a difference from it.
     - the baseline table (``runs/16_revision_2_0_baseline.rst``) and sign-off's power check on the routed trials
   * - H4
     - Locked bench patches patch an unlocked ``tb/README.rst``, and the run list and mutants are unlocked.
     - serious
     - The bench, its patches, ``design.json`` and the mutants are locked; revision 2.0 runs the revision 1.3 bench as revision 1.3 builds it, with no patch of its own, and its notes go into its run record.
     - ``signoff lock`` in CI and the bench check of every level
   * - H5
     - Changes to the base flow break the release rebuilds.
     - serious
     - The release scripts stay byte for byte. Revision 2.0 has its own stages in ``rev2_0/flow`` and shares only the release's settings, procs, grid script and final views, whose output does not change.
     - ``make signoff``, which compares the GDS of releases 1.0 to 1.3 with ``signoff/release_gds.sha256``
   * - H6
     - A cheaper clock tree against the cap of 40 hold cells.
     - minor
     - A bound on the skew, the scan chains stitched again by clock leaf after the tree, and hold repair only at the ends that miss their margin.
     - ``scripts/check_hold_buffers.py`` with the hold trace of revision 2.0 (at most 40, each traced to a group; 0 with the area patch)
   * - H7
     - The release pin script spreads the south pins and cannot put ``reg_irq`` where revision 1.1 left it.
     - minor
     - The pins are placed from a table of the revision 1.3 DEF (``rev2_0/pins.csv``, written by ``scripts/layout_tables.py``).
     - sign-off's frozen check of ``sfb_2_0`` (ports, pins, pin order, outline)
   * - H8
     - The SRAM lead stated at the slow corner gives too little at the fast one.
     - minor
     - The lead is built until the fast corner has 0.45 ns in the flow, 0.05 ns over the 0.4 ns target.
     - ``scripts/clock_report`` on revision 2.0 at both corners

Revision 2.1
------------

Revision 2.1 (the function of revision 2.0 closed at a ``clk`` period of 6.666 ns) was reviewed from its brief before
the plan was written. The plan is ``doc/revision_2_1.rst``, the re-timing census of revision 2.0 at the new period
``runs/19_revision_2_1_census.rst``, and the layout runs and the result ``runs/20_revision_2_1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The lane product stage, the whole 16 by 16 product in one cycle behind a broadcast to eight lanes, has no
       planned fix beyond copies of the broadcast register.
     - serious
     - The census named it the worst group (-0.258 ns). The plan compares the candidates in synthesis at 6.666 ns:
       the partial products of revision 1.3 cost 18,807 um2 and gained nothing, because the area-first synthesis
       builds the smaller stage just as close to the period. The fix is the estimate's derate and skew, which took
       the latest lane path 0.68 ns earlier, with broadcast copies for pairs of lanes. No stage was added, so
       ``POLY_DELAY`` stays at 49.
     - the census (``runs/19_revision_2_1_census.rst``), sign-off's slack on revision 2.1 and the locked bench at
       6.666 ns (16 of 16)
   * - I2
     - RTL growth budgeted against the area goal, not the starting-utilization band.
     - serious
     - The patched RTL was synthesized at 6.666 ns before the layout and its area by class set against the 54%
       ceiling (436,588 um2 beside the spares): 412,683 um2, 52.79%.
     - the floorplan check's utilization on revision 2.1 and the area table of the plan
   * - I3
     - A period plusarg in the runs wins over the one that sign-off appends.
     - minor
     - The generated ``design.json`` of revision 2.1 gives ``clk`` 6.666 ns, and no run names a period.
     - the bench's first line (``clk 6.666 ns``) and the peak window, 54.60 us against 59.57 us in revision 2.0
       (0.917 times)
   * - I4
     - The SRAM write budget leaves out the derates.
     - minor
     - The plan states about 3.7 ns after the 5% derates on both clock branches and the data path.
     - the SRAM write group of the census (+0.621 ns) and sign-off's slack on revision 2.1
   * - I5
     - A setup goal of +0.13 ns is under 2% of the period.
     - minor
     - The goal is +0.14 ns.
     - the goal in ``signoff/sfb_2_1.toml``

Revision 3.0
------------

Revision 3.0 (revision 2.1 laid out afresh in a tall outline, with new pin edges and taps) was reviewed from its
brief before the plan was written. The plan is ``doc/revision_3_0.rst``, the floorplan comparison
``runs/21_revision_3_0_floorplans.rst``, and the layout runs and the result ``runs/22_revision_3_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The die that 53% gives (1135 um wide) is off the site and strap grids, and the first die-area goal of
       2,070,000 um2 cannot take the rounding to 1140.48 um.
     - serious
     - The plan sizes the die from the grids first and names both legal dies. The locked goal is 2,075,000 um2.
       The 1140.48 x 1818.18 um die (2,073,598 um2, 52.65%) was taken for its wider channels.
     - sign-off's ``die_area_um2`` goal, and ``scripts/check_outline.py`` on the final layout (aspect 1:1.5942,
       width 66 steps of 17.28 um, 475 rows, 52.65%)
   * - J2
     - A row of four history banks leaves under 150 um of openings for about 240 crossing nets, 1.6 nets per um.
     - serious
     - Three banks in R5 and in R6, the taps in R6 with banks 4 and 5, banks 3, 6 and 7 in R7. Channels are sized
       from the counted crossing nets at 0.43 to 0.68 nets per um, each with whole TopMetal1 strap pairs.
     - the plan's crossing table against overflow by channel at global route (no marker in a channel in either
       candidate), and the final route's single track over the kept adjustment at the west mouth of R4, which
       detailed routing took without a violation
   * - J3
     - The units planned at the middle of the west edge have about 12,800 um2 of rows there against 45,000 um2.
     - minor
     - The register port and resets stand in the west end of band 2 beside their pins, with ``clk`` at the middle
       of the west edge (y = 908.88 um). Left alone, the placer took the scheduler to band 2 and the BIST controller
       to band 3, so fences for global placement hold their registers in the east of band 1 beside the input link
       and in the west end of band 2, and go again once the cells stand.
     - the placement pictures of the comparison and of revision 3.0 (``runs/sfb_3_0_layout.png``), and the worst paths
       of the final layout at the slow corner: scheduler +0.807 ns, BIST compare +0.978 ns, register port over +1 ns
       (``make rev3_0-census``)

Three findings against revision 3.0 go into its layout, which was signed off again. The repair and its runs are in
``runs/23_revision_3_0_bist_entry.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A memory read whose request the ``reg_clk`` side has sampled, but holds while the previous transfer ends, is
       refused when ``mbist_mode`` rises 25 to 78 ns later (``reg_rdata`` 0, ``ERR.bist_refused`` set), although a
       transfer in flight at the rise must complete. ``bist_blocked`` followed ``mbist_active`` from the STOP state,
       and ``port_idle`` saw only the core's own state.
     - serious
     - The ``reg_clk`` side shows a sampled request not yet passed on as a waiting level, held one edge past the
       request's rise. At the entry the core admits the transfer due for its decode, refuses only later memory
       accesses, and keeps ``port_idle`` low until that transfer is decoded (``rev3_0/bist_entry.patch``).
     - the locked bench's ``+bist_entry_reads`` sweep in the registers entries of ``design.json`` and of the
       ``[[extra_bench]]`` (seeds 1, 11 and 12), which the revision 2.1 RTL fails and the repair passes, the mbist
       runs, which still refuse accesses made after ``STATUS.mbist_active`` reads 1, and the unit bench of the entry
       (``make rev3_0-unit``), which sweeps the entry over whole transfers cycle by cycle
   * - K2
     - The crossing paths of the register port were false for hold in every mode, shift included, where a capture
       cycle may pulse ``clk`` and ``reg_clk`` together with the ``clk`` tree about 1 ns later.
     - serious
     - The three hold false paths move to ``crossings_hold.sdc``, which func and mbist read and shift does not. The
       clock-tree stage starts the ``reg_clk`` tree later by a chain of buffers until its port registers are within
       0.05 ns of the core side's at the fast corner, and hold repair takes the rest.
     - sign-off's hold in shift at every corner, and the hold trace of the own checks, which traces each of the ten
       crossing hold cells to its path
   * - K3
     - CI held only release 1.0's placement to the floorplan and scan targets. A moved pin, clock entry or macro row
       of revision 3.0 passed every CI step.
     - minor
     - ``make rev3_0-outline`` runs ``scripts/check_outline.py`` on the placement that CI builds, and ``rev3_0-ci``
       runs it with the revision 3.0 bench, equivalence and early sign-off.
     - a copy of the settings with ``clk_y`` moved, on which the target failed (``runs/23_revision_3_0_bist_entry.rst``)

One finding against that layout goes into a third layout of revision 3.0, signed off again
(``runs/24_revision_3_0_swap_entry.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K4
     - A ``CTRL`` write of the swap bit that the ``reg_clk`` side has sampled when ``mbist_mode`` rises 3 to 7 ``clk``
       periods later is acknowledged with ``ERR`` at 0, but after the BIST ``STATUS.active_map`` and
       ``EVENT.swap_done`` are unchanged. The admitted transfer, and one decoded in the entry cycle, execute after
       ``mbist_active`` has risen, and the swap request was gated by ``mbist_active``.
     - serious
     - The core keeps the refusal decided at each transfer's decode and gates the swap with it, as memory accesses
       are gated (``rev3_0/bist_entry.patch``). Run stays held at 0 for every ``CTRL`` write while the BIST is
       active, the admitted one included, since the BIST has just cleared it. ``interface.rst`` and ``plan.rst`` say
       so.
     - the unit bench of the entry (``make rev3_0-unit``), which sweeps the entry over a ``CTRL.swap`` write cycle
       by cycle and failed 8 checks on the RTL before the repair, the locked bench's mbist runs, where a ``CTRL``
       write after ``STATUS.mbist_active`` reads 1 still has no effect, and the bad input ``swap_at_active`` of
       ``make check-bad``
