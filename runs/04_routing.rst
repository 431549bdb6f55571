Global route congestion
=======================

Every routed run so far reports about 1,500 to 1,850 tracks of overflow against the router's adjusted capacity, while also reporting that every edge still has free tracks. Detailed routing then converges to zero violations in nine passes, in about 10 s, with no antenna violation. The demand is vertical, across the spine: the west channel (x 10 to 71 um, y 500 to 700 um) and the 20 um gaps of row R2. The placer puts the input link and the merge stage in the lower band, next to the scheduler and the register port, so the ``sb_*`` data, the map read data and the frame-buffer writes cross the spine there.

.. list-table::
   :header-rows: 1

   * - adjustment, Metal2 / Metal3 / Metal4 / Metal5
     - overflow (tracks)
   * - 0.65 / 0.5 / 0.15 / 0.15 (kept)
     - 1,834
   * - 0.5 / 0.5 / 0.15 / 0.15
     - 1,369
   * - 0.4 / 0.5 / 0.1 / 0.15
     - 792
   * - 0.2 / 0.3 / 0.05 / 0.05
     - 220

Region guides that held the input link, the merge stage and the DCT lanes in the upper band made it far worse (15,196 tracks, 1,238 nets across the cut at y = 641 um), so they were dropped. Lower adjustments only hide the demand, so the notes' values are kept. The cure is a floorplan change (a wider west channel, or gaps in R2 and R3 where the traffic crosses) or a placement plan for the front end, which is open.
