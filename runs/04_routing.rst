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

Second try: rows apart where the traffic crosses
------------------------------------------------

The congestion report of the kept run put most of the overflow on horizontal edges just above the pins of R2 (y 684 to 691 um) and in the west channel, on map read data, merge-stage addresses and frame-buffer writes. A trial with 40 um between all macros and a 100 um west channel cut the overflow to 1,028 tracks, but the wider south row (R4 and the south pins) then set the core width, and utilization fell to 49.1% at the floorplan, under the 53% target. The kept change widens only the rows that the traffic crosses:

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (tracks)
     - utilization at the floorplan
     - routed WNS / hold (ns)
   * - 20 um gaps, 60 um west channel
     - 1,704
     - 52.9%
     - +0.353 / +0.049
   * - 40 um gaps everywhere, 100 um west channel
     - 1,028
     - 49.1%
     - +0.775 / +0.085
   * - 40 um in R1 and R2, 20 um in R3 and R4, 100 um west channel (kept, commit 734c9e6)
     - 328
     - 52.9%
     - +0.325 / +0.051

The die is unchanged (1797.12 x 1134.00 um), and the slow-corner SRAM clock lead came out at 0.895 ns. The remaining 328 tracks are still open.
