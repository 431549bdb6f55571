Register-port readback across the spine
=======================================

The layout of commit f469fb4 left 4 tracks of global-route overflow at the kept adjustments, at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` and at the top of R2's second gap (``runs/08_route_margin.rst``). Over thirty changes of the floorplan, grid, placement and routing had moved those tracks or raised them. This record looks at what the nets in those gaps are, and at the RTL change that the count justified.

What uses the gaps
------------------

The kept layout's global routes were written as guides and counted per gcell edge on the vertical layers, for each net, at a line across each way between the bands (y = 612 um in R2, y = 475 um in R3). The ways were full over their whole height. R2's second gap (x 862 to 902 um) carried 85 nets, 16 or 17 on each full gcell against 17 tracks, and R2's first gap 88, while the west channel carried 137 nets on about 350 tracks. The gaps are the shortest ways between the bands, so the router fills them up to their capacity, and its last tracks over the capacity sit where it stops.

The nets in those gaps were then traced back through the logic to the registers and macros that drive them. The largest share came from one place, the register port's memory readback. The fan-in of ``u_regport_core.core_rdata`` reached the registered read words of ``map_ram0`` and ``map_ram1`` (32 bits each), ``mod_ram0`` and ``mod_ram1`` (64 each) and ``tap_ram`` (32), with the register values and the decoded address. Its 708 cells stood 239 in the upper band and 469 in the lower band, under R3. The choice among the words is steered by the port's address and meets the tap word and the register values in the same gates, so placement put those gates near the holding register, and every word of the upper band's memories came down.

.. list-table:: Readback nets in the kept layout (commit f469fb4)
   :header-rows: 1

   * - place
     - nets
     - of them readback
   * - across the spine (``scripts/spine_crossings.py``)
     - 445
     - 148
   * - R2's second gap
     - 85
     - 39
   * - foot of the gap between ``hist_ram1`` and ``hist_ram2``
     - 81
     - 38
   * - R2's first gap
     - 88
     - 34
   * - west channel
     - 137
     - 19

The closure review had found 28 readback wires across the spine by the modulation words alone and judged that too few for an RTL change (``runs/07_closure.rst``). Counted through the whole choice, with the maps, the readback was a third of all crossings and close to half of the traffic at both places where the last tracks stood.

The change
----------

Commit f6dc179 changes ``rtl/sfb_regport_core.sv``, with this count as its reason (``doc/design_review.rst``, C6). The core chooses the word of the standby map or of a half of a modulation word, which all sit in the upper band, and registers it in ``upper_q``, a 32-bit data register without reset that loads every cycle. One cycle later, in the new state ``PORT_MERGE``, the holding register takes that word or the tap word. A memory read is acknowledged one ``clk`` cycle (7.3 ns) later, within a transfer of about six ``reg_clk`` cycles (240 ns). The register-side timing, the resets and the crossing are unchanged. ``make bench`` on the change: bench 16 of 16 items, coverage 3 of 3 and mutants 2 of 2, with the same three survivors as before (8, 12 and 105, ``tb/README.rst``).

.. list-table:: Before and after, whole flow at ``THREADS=10``
   :header-rows: 1

   * - figure
     - commit f469fb4
     - commit f6dc179
   * - readback nets across the spine
     - 148
     - 16
   * - all nets across the spine
     - 445
     - 367
   * - nets in the west channel, in R2's first and second gaps (y = 612 um)
     - 137, 88, 85
     - 61, 84, 85
   * - first global route, tracks over the 0.02 margin
     - 101 (extra iteration 5 of 50)
     - 9 (extra iteration 8 of 50)
   * - after the repairs, over the margin
     - 19
     - 8
   * - overflow at the kept adjustments
     - 4 on 4 edges
     - 1 on 1 edge
   * - setup, hold at the end of the flow
     - +0.797, +0.071 ns
     - +0.619, +0.067 ns
   * - hold cells (clock tree, global route)
     - 2, 6
     - 25, 110
   * - SRAM lead, slow and fast (flow)
     - 1.103, 0.471 ns
     - 1.109, 0.486 ns
   * - cell area
     - 471,804 um2
     - 473,439 um2

The gaps stay full, since the router still takes the shortest ways first, but with a quarter of the crossings gone it came within 9 tracks of its margin before it stopped, against 101. The final DEF holds 136 hold cells. They sit in front of the polyphase sample registers (25) and the history queue registers (18), which take the history memories' read data, in front of the ``sb_*`` link registers (24), whose ports have a minimum input delay of 0, and on scan paths; the layout before had 8. Both main groups hang on the clock tree (fast-corner SRAM lead 0.491 ns against 0.471 ns in the flow, link registers up to 0.062 ns from the mean arrival against 0.018 ns in the clock report), but no path was traced to confirm it. Hold is met at both corners.

The last track is at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` (x 705.6 to 712.8 um, y 410.4 to 417.6 um), under the VSS strap of the TopMetal1 pair at 705.6 um:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:_04345_ net:_08057_ net:clknet_6_28__f_clk net:clknet_leaf_168_clk net:net2141 ...
   	comment: capacity:12 usage:13 congestion:1
   	bbox = (705.6000, 410.4000) - (712.8000, 417.6000) on Layer -

The rows of that gap lie under both straps of the pair, so every rail there carries a stack up to TopMetal1 and the gcell has 12 tracks instead of 17. The history address registers that placement put in the gap's rows bring their clock and reset nets down through it.

Trials on top of the change, not kept
-------------------------------------

Each went through the whole flow at ``THREADS=10`` (``make gds``), or through the routing stage's global routing and repairs alone on its clock-tree database.

.. list-table::
   :header-rows: 1

   * - change and reason
     - first route
     - after the repairs
     - where the tracks sat
   * - the rows taken out of macro gaps that a TopMetal1 pair crosses (30 rows, all in the gap between ``hist_ram1`` and ``hist_ram2``), since their stacks take a third of that gap's vertical tracks and their cells add nets to it
     - 26
     - 2 (setup +0.874, hold +0.078 ns at the end of the flow)
     - the top of R2's second gap (x 885.6 to 892.8 um), 17 tracks a gcell, crossed by the readback word to ``upper_q``
   * - and two-cut rail stacks, for the tracks under every strap
     - 21
     - 2 (setup +0.700, hold +0.056 ns)
     - the top of R2's first gap, on the gcell at the edge of ``frame_ram1`` (8 tracks)
   * - the same two, with the repairs' incremental route at the kept adjustments instead of the margin, so that its cleaning passes aim at the count itself (routing alone)
     - 21
     - 1
     - one edge
   * - the change alone, with the repairs at the kept adjustments (routing alone)
     - 9
     - 9 (the cleaning passes did not start)
     -
   * - the two with rows and stacks, the repairs in two incremental sessions (setup, then hold) so that each gets its own cleaning passes (routing alone)
     - 21
     - 1
     - one edge
   * - the rows-out layout: a 20% cut of Metal2 and Metal4 over the two overflowing gcells with one of their nets routed again, or that net's register moved by one site, counted in a fresh session
     -
     - 2 and 2
     - unchanged: the net kept its route

None of these did better than the change alone, so the floorplan, grid and routing settings stay as they were.

Congestion ECO
--------------

The last track is on one edge, and the cells in its two gcells are repair buffers and history address registers that placement put in the gap's rows. The routing stage now ends its global routing with a scripted ECO (commit e14b62f, ``flow/route.tcl``). While an edge holds more wires than the kept capacity, the cells that stand in its two gcells move one gcell along their row segment, toward the nearer side that the segment reaches, the legalizer settles them, and their nets are routed again. Cells that drive a clock net stay. It runs up to three rounds, and the count after the last round stands.

Two points of the script were settled by runs on this layout:

* The rerouting runs at the kept adjustments, where no other edge is over. Run against the 0.02 margin, where eight edges are over, the four nets' new routes left one more track over the margin, which started the router's three cleaning passes, and those ended with 7 tracks at the kept adjustments on the top of R2's second gap.
* The count removes the router's old congestion markers first. A global route that leaves no overflow stores no marker, and its report file then repeats the markers of the route before it: in a trial of the ECO by hand, the count read the eight markers of the margin's route from the report of a route that had left none. The count now reads the stored markers: none means no edge over the kept capacity, and the report says so in a line of its own; a report that lists another number of markers than were stored stops the stage. The same count gave 1 before the ECO and after its first round, so it does find an edge that is over.

.. code-block:: text

   Route: congestion ECO round 1 moved 4 cells: rebuffer3914 rebuffer3916 rebuffer3984 rebuffer4705
   Route: congestion ECO round 1 leaves 1 tracks over the kept adjustments
   Route: congestion ECO round 2 moved 2 cells: rebuffer1626 rebuffer3984
   Route: congestion ECO round 2 leaves 0 tracks over the kept adjustments

The first round moved the four cells of the edge's column one gcell west, and the track moved to the next column, where the second round moved two more. A fresh session that reads the routed database finds no stored route over the kept adjustments, and 14 tracks over them with the 0.02 margin added, which the margin is there to absorb. Setup at the end of the flow is +0.597 ns and hold +0.068 ns, against +0.619 ns and +0.067 ns without the ECO.

Whole sign-off on the new layout
--------------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit f6dc179, before the ECO, rebuilt synthesis and every layout stage and gave SIGNOFF PASS (29 passed) with the project's own checks 7 of 7 in 21 min 46 s, with setup +0.542 ns and hold +0.090 ns. The same command on commit 2f75505, with the ECO, rebuilt the routing stage and those after it and ran the sign-off command and the own checks again in 20 min 31 s. It renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 332 s
   PASS  slack        60 of 60 items passed, 404 s
   PASS  gatesim      24 of 24 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 1100 s
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed

The ``rtl`` check notes that 458 of its 12,464 compare points, in the DCT-IV lanes' accumulators, rest on 20,000 random cycles and not on a proof. The mutant check kept the same three survivors (8, 12 and 105).

Worst paths of this layout (``scripts/worst_paths.py``), setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``:

.. code-block:: text

   setup func  clk: +0.521 ns, u_mod_ram1.rdata[51] -> u_engine.u_dct.g_lane[7].u_lane.low_q[23], 30 cells
   setup mbist clk: +0.521 ns, the same path
   setup shift path delay: +2.547 ns, rst_n -> u_engine.u_history.write_q[7] (RESET_B), 25 cells
   setup shift clk: +21.719 ns, scan_en -> u_engine.u_polyphase.stage_q[6][3] (SE), 27 cells
   hold  func  clk: +0.092 ns, u_engine.u_dct.stage_b_count_q[4] -> u_engine.u_dct.stage_c_count_q[4], no cell between
   hold  func  reg_clk: +0.094 ns, scan_in[7] -> u_reg_reset.stage1_q
   hold  func  asynchronous: +0.349 ns, u_core_reset.stage2_q -> u_engine.u_dct.parity_q

The setup path is again a lane multiply from a modulation word, now lane 7 from ``mod_ram1``, 0.170 ns tighter than on the layout of commit f469fb4. The tightest hold path is a register-to-register hop inside the DCT-IV control, held by the hold uncertainty. The flow added 25 hold buffers at the clock tree, 110 at global route and none in the ECO stage. Next on these paths we would try a stronger first stage out of the modulation registers, and we would trace the rise of the hold buffers.

.. list-table:: Clocks (``scripts/clock_report``, on sign-off's parasitics)
   :header-rows: 1

   * - clock
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - ``clk``
     - 1.991 ns
     - 0.282 ns
     - 0.865 ns
     - 0.183 ns
   * - ``reg_clk``
     - 0.541 ns
     - 0.014 ns
     - 0.228 ns
     - 0.008 ns

The SRAM lead is 1.183 ns slow and 0.491 ns fast, and the link's port registers lie within 0.084 ns (slow) and 0.062 ns (fast) of the mean arrival, against 0.1 ns. The skew of ``clk`` is larger than on the layout of commit f469fb4 (0.166 ns slow, 0.065 ns fast); setup and hold are met with it. The static drop at 1.25 times the peak power (31.2 mW) is 0.23% on VDD and 0.30% on VSS, and the worst current density 21.0% of the DC limit (``scripts/grid_current.py``). ``runs/congestion_readback.png`` shows the placement with the one gcell that was over before the ECO in red, and ``runs/sfb_layout.png`` the final layout by unit.
