Global routing against a margin
===============================

The closure layout (commit be7b017) left 23 tracks of global-route overflow at the kept layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5), one or two tracks on each of 22 gcell edges. Detailed routing was clean. The router's log (``tools/log_excerpts.rst``, Global routing) shows why the last tracks stay. Its first route went from 437 tracks over the adjusted capacity, 26 edges short of real tracks, to 70 tracks with no edge short, and stopped there after four of its 50 extra iterations. The router ends its passes as soon as no edge is short of real tracks, so nothing works the tracks over the adjusted capacity away. We tried the router's own settings first, each on the closure's clock-tree database with global routing alone (about 12 s a trial):

.. list-table:: Global routing alone on the closure's clock-tree database, overflow in tracks at the kept adjustments
   :header-rows: 1

   * - trial
     - first pass
     - after the repairs
   * - as in the flow
     - 70
     - 23
   * - more iterations without an early end, a higher effort, no closer tracks on upper layers, or a second full route
     - 70 each
     -
   * - eight further incremental sessions with no edits
     -
     - 23 each
   * - the nets over the overflowing edges moved and put back, six rounds
     -
     - 23 each
   * - no rail stacks in the eleven macro gaps (a test of capacity, not a legal grid)
     - 185
     -
   * - routed at 0.05 over the kept adjustments, counted at the kept ones
     - 13
     -
   * - that margin for the first route only, 0.03, 0.05 or 0.08
     -
     - 47, 31 and 47
   * - the margin through the repairs as well, 0.02, 0.03 or 0.05
     -
     - 4, 12 and 12

Every setting of the router that leaves its capacities alone gave the same route. Routing against a capacity slightly below the kept one makes the router spread the traffic before it stops, and the route is then counted at the kept adjustments. The first route and the repairs' incremental route now run at 0.02 over the kept adjustments, and a last empty incremental session at the kept adjustments writes the congestion report (``flow/route.tcl``). A wider margin crowds more of the die at once, and the router again stops at real tracks with more left over.

.. list-table:: Final layout before and after (slack from sign-off's ``slack`` check, ``--only slack,clocks,ir,drc,goals,crossings`` on commit f469fb4)
   :header-rows: 1

   * - figure
     - closure (e4d56bc run)
     - margin of 0.02
   * - global-route overflow, tracks
     - 23 on 22 edges
     - 4 on 4 edges
   * - first pass, tracks
     - 70 (kept adjustments)
     - 101 (at the margin)
   * - setup slack, slow corner
     - +0.728 ns
     - +0.691 ns
   * - hold slack, fast corner
     - +0.100 ns
     - +0.074 ns
   * - hold buffers at global route
     - 26
     - 6
   * - router violations, antenna violations, DRC
     - 0, 0, 0
     - 0, 0, 0
   * - static drop (worst rail), clock slew
     - 0.264%, 54.0 ps
     - 0.262%, 54.6 ps

The four tracks left are one at the south-east corner of ``hist_ram1`` (x 677 to 684 um, y 410 to 418 um, where the macro leaves 1.4 um of the gcell free), two at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` under the TopMetal1 VDD strap, whose rail stacks close part of the gap's vertical tracks, and one at the top of R2's second gap (x 886 to 893 um). With the rows taken out of every macro gap (``cut_rows`` 20 um in x), the hist gap cleared but seven tracks landed in R2's second gap, setup fell to +0.568 ns in the flow's own timing and the hold buffers rose to 56, so that was not kept. Taking out only the rows of gaps that a strap pair crosses (31 rows, all in the gap between ``hist_ram1`` and ``hist_ram2``) cleared that gap too, and four tracks landed at the top of R2's second gap, at full capacity there (17 tracks a gcell edge), with a slew miss left after the ECO stage. With that and R1 and R2 at 48 um spacing, four tracks remained again, spread over both gaps. Capacity cuts in the gap regions during routing could not be taken back for the count, because the router adds region cuts to the layer cuts. None of these was kept. The target of zero overflow is still not met and stays in ``signoff/pending`` with 4 tracks as its best figure.

Further trials on the last four tracks
--------------------------------------

Five more changes went through the whole flow (``make gds THREADS=10`` with one change, from commit 26cf24e or, for the moved gap and the east blockage, from later commits that differ from it only in documents; about 1.5 minutes each), and ten more through the routing stage's global routing and repairs alone on the kept clock-tree database. Overflow is in tracks at the kept adjustments, slack from the flow's own timing.

.. list-table:: Whole flow, one change
   :header-rows: 1

   * - change and reason
     - first route
     - after the repairs
     - setup, hold at the end of the flow
     - where the tracks sat
   * - rail stacks of two cuts instead of four, since each stack carries 6.3% of a cut's limit at 1.25 times the workload and two cuts free two or three Metal2 and Metal4 tracks under every strap, the hist gap included
     - 48
     - 26
     - +0.727, +0.097 ns
     - the whole height of R2's second gap (x 864 to 900 um) and one at the foot of the hist gap
   * - 60 um between the macros of R1, R2 and R3, for 2.8 more gcells of vertical tracks in every gap
     - 210
     - 102
     - +0.914, +0.087 ns
     - the whole height of R2's second gap (now x 882 to 942 um) and the spine east of it
   * - R3's second gap moved under R2's second gap (``hist_ram2`` and ``hist_ram3`` 180 um further east), so that the traffic down R2's second gap crosses the spine without turning
     - 370
     - 111
     - +0.511, +0.045 ns
     - the whole height of R2's second gap
   * - a soft placement blockage east of R2 over its height, as the west channel has, so that the way down past the east end of ``mod_ram1`` stays free
     - 97
     - 42
     - +1.101, +0.076 ns
     - R2's second gap (38 of the 42) and the hist gap
   * - upper band 360/640 of the bands instead of 340/640, since 1,345 cells of the DCT-IV and 2,060 of the modulation memories' collars stood in the lower band
     - 67
     - 13
     - +0.772, +0.056 ns
     - the tops of R2's first and second gaps

The run with two-cut stacks kept the placement exactly (the placed DEF's components are identical) and gained vertical tracks under every strap, yet its global route ended with 26 tracks instead of 4. The wider gaps and the straight way under R2's second gap drew more traffic into that gap instead of relieving it, and a free way past the east end did not draw it off: it is the only way from the upper band over the 784 um of ``mod_ram1`` down to the lower band short of the east end, and the architecture's row order fixes that. The larger upper band kept the DCT-IV cells in the lower band (1,418), which are placed there by their nets to the history and not for lack of room.

On the kept clock-tree database, global routing and repairs alone (about 15 s a trial):

* A fresh session that reads the routed database and counts at the kept adjustments gives the same 4 tracks, so the count need not share the routing session.
* A further cut of 6% or 12% of Metal2 and Metal4 capacity in the eleven macro gaps during routing, counted in a fresh session at the kept adjustments: 130, 79 and 64 tracks (the region's cut adds to the layer's).
* The 35 nets over the four overflowing edges routed again at a margin of 0.02, with no other change: the same routes and 4 tracks. Their 112 cells moved by 4.8 um and legalized: 35 and 36. More rounds of cleaning on the repairs' incremental route: unchanged.
* Temporary Metal4 blockages across the four edges with those 35 nets routed again, the blockages removed for the count: 32 tracks; blockages kept and added at each new overflowing edge for six rounds: 32, 160, 204, 232, 307 and 364.
* Tracks thinned during global routing to the kept share of each layer (pitches 1.44, 0.90, 0.60 and 0.52 um on Metal2 to Metal5, no adjustments): no overflow on the thinned tracks, but 70 tracks at the kept adjustments on the real tracks and setup at -0.99 ns before repair, since obstructions such as the rail stacks close fewer thinned tracks than real ones. Blockages on a share of every layer's real tracks instead (two of three on Metal2, one of two on Metal3, one of five on Metal4 and one of six on Metal5, and a stricter set): 172 and 296 tracks after the repairs, with setup down to -1.26 ns.
* OpenROAD's global router on the same placement, read from DEF, at the kept adjustments: no overflow by its own count after seven extra iterations. Read back as guides, the router counted 3,008 tracks over the kept adjustments on that route and 40 edges short of real tracks, because the two count the capacity under the rail stacks and the macros differently. It cannot stand in for the router whose guides the detailed route follows.

None of these was kept. With the placement unchanged and more tracks everywhere the count rose from 4 to 26, so the last tracks are not a shortage of capacity at one place: they are what the router leaves when it ends its passes, and any change of its inputs moves them by tens of tracks. The target of zero stays open in ``signoff/pending`` with 4 tracks (commit f469fb4) as its best figure.

Whole sign-off on the new layout
--------------------------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit 854437d rebuilt the layout from the routing stage and ran the sign-off command and the project's own checks in 18 min 6 s. It renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 214 s
   PASS  slack        60 of 60 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  drc          3 of 3 items passed, 977 s
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   6 passed, 1 failed

The own check that failed was the views check. It found 1.1 ps more hold slack with each mode's hand-off SDC than with the project's SDC (0.2656 against 0.2645 ns). Both SDCs are right: the port delays follow the register nearest the mean clock arrival, and the check read the project's SDC before the parasitics while the session that wrote the hand-off SDC read them first, so the two picked different reference registers on this layout. The check now reads the final parasitics first in both sessions (commit e1efc1a), and passes with both slacks at 0.2656 ns. Its bad input still fails it (``scripts/signoff_checks --bad``, 7 of 7).

Worst paths of this layout (``scripts/worst_paths.py``), setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``:

.. code-block:: text

   setup func  clk: +0.691 ns, u_mod_ram0.rdata[43] -> u_engine.u_dct.g_lane[2].u_lane.high_q[22], 28 cells
   setup mbist clk: +0.691 ns, the same path
   setup shift path delay: +3.188 ns, rst_n -> u_engine.u_dct.g_lane[2].u_lane.first_q (RESET_B), 23 cells
   setup shift clk: +20.799 ns, scan_en -> u_engine.u_history.wdata_q[13] (SE), 19 cells
   hold  func  clk: +0.074 ns, scan_in[5] -> u_engine.u_dct.block_q[31][10], through one buf_4
   hold  func  reg_clk: +0.100 ns, scan_in[7] -> u_reg_reset.stage1_q
   hold  func  asynchronous: +0.313 ns, u_core_reset.stage2_q -> u_input_link.close_silent[5]

The setup path is again a lane multiply from a modulation word, now lane 2 from ``mod_ram0``. The flow added 2 hold buffers at the clock tree, 6 at global route and none in the ECO stage. The tightest hold path is a scan input into the first flop of chain 5, which func times with a minimum input delay of 0, and it is held by the 0.05 ns hold uncertainty. Next on these paths we would try a stronger first stage out of the modulation registers, and a hold margin on the scan inputs' first flops.

.. list-table:: Clocks (``scripts/clock_report``, on sign-off's parasitics)
   :header-rows: 1

   * - clock
     - insertion, slow
     - skew, slow
     - insertion, fast
     - skew, fast
   * - ``clk``
     - 2.074 ns
     - 0.166 ns
     - 0.895 ns
     - 0.065 ns
   * - ``reg_clk``
     - 0.579 ns
     - 0.022 ns
     - 0.244 ns
     - 0.016 ns

The SRAM lead is 1.141 ns slow and 0.452 ns fast, and the link's port registers lie within 0.057 ns (slow) and 0.018 ns (fast) of the mean arrival. The congestion picture of this layout is ``runs/congestion_margin.png``, with the four gcells in red.
