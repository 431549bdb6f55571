Revision 3.0 floorplan comparison
=================================

Two floorplans of the tall outline were taken through the floorplan, the release's grid and revision 3.0's
placement, then routed globally at the flow's kept adjustments with timing on the global routes' parasitics
(``make rev3_0-compare``, ``rev3_0/flow/trial_route.tcl`` and ``rev3_0/compare_floorplans.py``). Both use the same
die (1140.48 x 1818.18 um), pins, bands and rows R1 to R5; they differ in R6 and R7:

* A, the plan's first candidate: R6 holds history banks 4, 5 and 6, R7 banks 3 and 7 with the prototype taps
  between them, so the tap word crosses R6 to the polyphase lanes in band 3.
* B: R6 holds the taps with banks 4 and 5 and faces band 3 directly, R7 banks 3, 6 and 7.

These trials ran before the plan (``doc/revision_3_0.rst``) was committed, as placement trials may. Clocks are
ideal and the placement stage repairs only slew and load, so the slacks compare floorplans and are no closure
figures. The first routed layout then reached +0.479 ns in the flow's own timing.

Results
-------

Worst setup slack by group at the slow corner in func, and the endpoints under zero:

.. list-table::
   :header-rows: 1

   * - group
     - A
     - B
   * - DCT lane product
     - +0.792
     - -0.282 (1)
   * - DCT start flag
     - over +1.5
     - over +1.5
   * - tap RAM to polyphase product
     - +0.073
     - +0.333
   * - BIST compare
     - +0.906
     - -0.397 (1)
   * - SRAM writes
     - over +1.5
     - over +1.5
   * - ``sb_*`` ports
     - +0.845
     - +0.309
   * - ``out_*`` ports
     - over +1.5
     - over +1.5
   * - history bank addresses
     - -0.720 (27)
     - -0.339 (2)
   * - polyphase accumulate to output link
     - -0.284 (15)
     - -0.116 (13)
   * - all
     - -0.720 (48)
     - -0.397 (17)

Placement with its own estimates gave -0.710 ns (A) and -0.822 ns (B) at 54.09% after repair of slew and load.

Global route left 2 congestion markers in each layout, both in band 2 and none in a channel (A: 0 / 1 / 2 tracks
over, B: 1 / 1 / 2 in the router's total line). Nets crossing each row on the placed DEF (by cell centres, clock,
reset and scan pins left out):

.. list-table::
   :header-rows: 1

   * - row
     - A
     - B
     - plan (registered nets and scan, B)
   * - R2
     - 191
     - 186
     - 184
   * - R3
     - 210
     - 198
     - 184
   * - R4
     - 197
     - 257
     - 159
   * - R5
     - 177
     - 214
     - 159
   * - R6
     - 258
     - 151
     - 130

The placed counts include the nets between the units' logic, which the plan leaves to the placer; in B the
placer took the history write-back queue into band 3, so more of its inputs cross R4 and R5. Over R4's 297.6 um of
openings the 257 placed nets come to 0.86 nets per um, over the plan's 0.8; global route still found no overflow
there.

Why B
-----

A misses on 27 history address registers, which drive banks in three rows there, and keeps only +0.073 ns on the
tap word, which crosses R6 in A. B misses at two single endpoints (``mbist_done`` and one lane product bit) that the
clock tree stage's repair meets, takes 107 fewer nets across R6, and keeps +0.333 ns on the tap word. B was chosen.

Pictures
--------

``runs/sfb_3_0_candidate_a.png`` and ``runs/sfb_3_0_candidate_b.png`` show both placements (cells coloured by unit).
In both the scheduler stands in band 2 beside the DCT and the BIST controller in the west of band 3 beside the
history banks, and not where the plan put them (band 1, and the west end of band 2). The placer takes them to their
largest partners. The register port stands in the west end of band 2 beside its pins as planned. The layout of
revision 3.0 holds the scheduler and the BIST controller in their planned places with fences for global placement
(``runs/22_revision_3_0.rst``, run 3).

What was not run
----------------

The candidates were not taken through the clock tree or detailed routing. No third candidate (frame buffers and
maps swapped) was run.
