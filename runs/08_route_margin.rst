Global routing against a margin
===============================

The closure layout (commit be7b017) left 23 tracks of global-route overflow at the kept layer adjustments (0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5), one or two tracks on each of 22 gcell edges. Detailed routing was clean. The router's log shows why the last tracks stay:

.. code-block:: text

   [INFO GRT-9038] Overflow: 437 tracks on 193 gcell edges, 26 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 4/50
   [INFO GRT-9038] Overflow: 70 tracks on 67 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/50
   [INFO GRT-9010] 67 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.

The router ends its passes as soon as no edge is short of real tracks, so nothing works the tracks over the adjusted capacity away. We tried the router's own settings first, each on the closure's clock-tree database with global routing alone (about 12 s a trial):

.. list-table:: Global routing alone on the closure's clock-tree database, overflow in tracks at the kept adjustments
   :header-rows: 1

   * - trial
     - first pass
     - after the repairs
   * - as in the flow
     - 70
     - 23
   * - 200 iterations without the early end, ``high`` or ``top`` effort, tracks kept to the grid, or a second full route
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

The four tracks left are one at the south-east corner of ``hist_ram1`` (x 677 to 684 um, y 410 to 418 um, where the macro leaves 1.4 um of the gcell free), two at the foot of the gap between ``hist_ram1`` and ``hist_ram2`` under the TopMetal1 VDD strap, whose rail stacks close part of the gap's vertical tracks, and one at the top of R2's second gap (x 886 to 893 um). With the rows taken out of every macro gap (``cut_rows`` 20 um in x), the hist gap cleared but seven tracks landed in R2's second gap, setup fell to +0.568 ns in the flow's own timing and the hold buffers rose to 56, so that was not kept. The target of zero overflow is still not met and stays in ``signoff/pending`` with 4 tracks as its best figure.
