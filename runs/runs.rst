Runs
====

One row for each run that decided something. WNS and hold are the worst over modes and corners at the stage named, in ns. Overflow is the global router's, in tracks. The records beside this file give cause, fix and figures.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - ``01_first_synthesis``
     - 96556c5
     - synthesis
     - +0.15 (estimate)
     - 0
     -
     -
     -
     - 378,505
   * - ``02_placement``
     - 96556c5
     - detailed placement
     - -0.258
     - -0.479
     -
     -
     -
     - 458,031
   * - ``03_clock_tree``
     - 24d83b5
     - clock tree, repaired
     - +1.087
     - 0
     - +0.033
     -
     -
     - 469,037
   * - ``04_routing``
     - 24d83b5
     - detailed route
     - +0.702
     - 0
     - +0.103
     - 1,531
     - 0
     - 471,196
   * - ``05_first_signoff``
     - 24d83b5
     - whole sign-off, FAIL
     - +0.319
     - 0
     - +0.093
     - 1,531
     - 0
     - 471,207
   * - ``05_first_signoff`` (fixes)
     - 8af51e7
     - slack, clocks, electrical pass
     - +0.316
     - 0
     - +0.014
     - 1,704
     - 0
     - about 471,000

   * - ``06_signoff_pass``
     - c127ebe
     - whole sign-off, PASS
     - +0.429
     - 0
     - +0.102
     - 264
     - 0
     - 476,803
   * - ``07_closure``
     - 962c4af
     - whole sign-off, PASS, 1.6:1 die
     - +0.850
     - 0
     - +0.055
     - 37
     - 0
     - 473,569
   * - ``07_closure`` (final)
     - e4d56bc
     - whole sign-off, PASS, own checks 7 of 7
     - +0.728
     - 0
     - +0.100
     - 23
     - 0
     - 471,790
   * - ``08_route_margin``
     - f469fb4
     - slack, clocks, IR, DRC pass
     - +0.691
     - 0
     - +0.074
     - 4
     - 0
     - 471,804
   * - ``08_route_margin`` (whole)
     - 854437d
     - whole sign-off, PASS, own checks 6 of 7 (views check mended in e1efc1a)
     - +0.691
     - 0
     - +0.074
     - 4
     - 0
     - 471,809
   * - ``08_route_margin`` (two-cut stacks, not kept)
     - 26cf24e and the change
     - detailed route
     - +0.727
     - 0
     - +0.097
     - 26
     - 0
     - 471,448
   * - ``08_route_margin`` (60 um gaps, not kept)
     - 26cf24e and the change
     - detailed route
     - +0.914
     - 0
     - +0.087
     - 102
     - 0
     - 473,121
   * - ``08_route_margin`` (R3's second gap under R2's, not kept)
     - 86230f0 and the change
     - detailed route
     - +0.511
     - 0
     - +0.045
     - 111
     - 0
     - 473,740
   * - ``08_route_margin`` (soft blockage east of R2, not kept)
     - ecae54e and the change
     - detailed route
     - +1.101
     - 0
     - +0.076
     - 42
     - 0
     - 472,996
   * - ``08_route_margin`` (upper band 360/640, not kept)
     - 26cf24e and the change
     - detailed route
     - +0.772
     - 0
     - +0.056
     - 13
     - 0
     - 471,628
   * - ``09_release``
     - 8717bba
     - clean rebuild and release sign-off, PASS, own checks 7 of 7
     - +0.691
     - 0
     - +0.074
     - 4
     - 0
     - 471,809
   * - ``10_readback`` (whole)
     - f6dc179
     - whole sign-off, PASS, own checks 7 of 7
     - +0.542
     - 0
     - +0.090
     - 1
     - 0
     - 473,444
   * - ``10_readback`` (congestion ECO, whole)
     - 2f75505
     - whole sign-off, PASS, own checks 7 of 7
     - +0.521
     - 0
     - +0.092
     - 0
     - 0
     - 473,439
   * - ``10_readback`` (rows out of the gap under a TopMetal1 pair, not kept)
     - f6dc179 and the change
     - detailed route
     - +0.874
     - 0
     - +0.078
     - 2
     - 0
     - 475,306
   * - ``10_readback`` (and two-cut rail stacks, not kept)
     - f6dc179 and the change
     - detailed route
     - +0.700
     - 0
     - +0.056
     - 2
     - 0
     - 474,540
   * - ``09_release`` (release 1.0, clean rebuild)
     - 3a288ec
     - clean rebuild and release sign-off, PASS, own checks 7 of 7
     - +0.521
     - 0
     - +0.092
     - 0
     - 0
     - 473,439
   * - ``11_revision_1_1`` (revision 1.1 ECO on release 1.0)
     - af0bca1
     - ECO, sign-off of both, PASS, own checks 7 of 7 and 8 of 8
     - +0.282
     - 0
     - +0.092
     - not counted
     - 0
     - 475,727
   * - ``11_revision_1_1`` (release 1.1, clean rebuild)
     - 12e977a
     - clean rebuild and release sign-off, PASS, own checks 7 of 7 and 8 of 8
     - +0.282
     - 0
     - +0.092
     - not counted
     - 0
     - 475,727
   * - ``12_decap_trial`` (decap in the release fill, two trials)
     - f175098
     - trial layouts through the kit's DRC deck: A (decap before the route) no new marker, B (decap into the routed layout) 11,258 M1.b
     - not timed
     -
     -
     - 0
     - 0 (A), 11,368 (B)
     - 473,439
   * - ``13_revision_1_2`` (decap and spare cells on revision 1.1)
     - 72733c6
     - stage, sign-off of all three, PASS, own checks 7, 8 and 10 of 10
     - +0.281
     - 0
     - +0.092
     - 0
     - 0
     - 488,841
   * - ``13_revision_1_2`` (release 1.2, clean rebuild)
     - 80c6a40
     - clean rebuild and release sign-off, PASS, own checks 7, 8 and 10 of 10
     - +0.281
     - 0
     - +0.092
     - 0
     - 0
     - 488,841
   * - ``14_revision_1_3`` (input-drop interrupt on the spare cells of revision 1.2)
     - 04c03b9
     - stage, sign-off of all four, PASS, own checks 7, 8, 10 and 11 of 11
     - +0.275
     - 0
     - +0.092
     - 0
     - 0
     - 488,841
   * - ``14_revision_1_3`` (release 1.3, clean rebuild)
     - 6e07798
     - clean rebuild and release sign-off, PASS, own checks 7, 8, 10 and 11 of 11
     - +0.275
     - 0
     - +0.092
     - 0
     - 0
     - 488,841
   * - ``15_revision_2_0_measure`` (revision 1.3 measured: power by class and unit, buffer census, hold cells traced)
     - af1d760
     - measurement of the recorded 1.3 run
     - +0.275
     - 0
     - +0.092
     - 0
     - 0
     - 488,841
   * - ``16_revision_2_0_baseline`` (1.3 synthesis through the 2.0 flow with the release settings)
     - 8cbd95a
     - routed, sign-off power 31.949 mW
     - +0.672 (flow)
     - 0
     - +0.036 (flow)
     - 0
     - 0
     - 488,769 (flow)
   * - ``17_revision_2_0`` (power patch and the 2.0 flow, trials and the whole sign-off run)
     - f134db4
     - sign-off of 2.0, OPEN on cell area, 26.23 mW
     - +0.388
     - 0
     - +0.028
     - 0
     - 0
     - 479,486
   * - ``17_revision_2_0`` (release 2.0, clean rebuild with ``--record``)
     - 605ba05
     - clean rebuild of all five; PASS on 1.0 to 1.3, OPEN on 2.0 (cell area); own checks 7, 8, 10, 11 and 13 of 13
     - +0.388
     - 0
     - +0.028
     - 0
     - 0
     - 479,486
   * - ``18_revision_2_0_area`` (area patch, trials and the whole sign-off run)
     - 1623c49
     - sign-off of 2.0, every goal met, 25.22 mW; own checks 13 of 13
     - +0.349
     - 0
     - +0.022
     - 0
     - 0
     - 449,726
   * - ``18_revision_2_0_area`` (release 2.0, clean rebuild with ``--record``)
     - f43175d
     - clean rebuild of all five; PASS on all five; own checks 7, 8, 10, 11 and 13 of 13; ``--release`` PASS (31)
     - +0.349
     - 0
     - +0.022
     - 0
     - 0
     - 449,726
   * - ``19_revision_2_1_census`` (release 2.0 layout at 6.666 ns)
     - 2386624
     - re-timing on sign-off's parasitics, no layout built
     - -0.258
     - -
     - +0.022
     - -
     - -
     - 449,726
   * - ``20_revision_2_1`` (revision 2.1, recorded run)
     - 69be1c0
     - sign-off of the routed layout; PASS (30) with ``--record``; own checks 13 of 13
     - +0.450
     - 0
     - +0.027
     - 0
     - 0
     - 461,583
   * - ``20_revision_2_1`` (release 2.1, clean rebuild)
     - e2eb2d0
     - clean rebuild of all six; PASS on all six; own checks 7, 8, 10, 11, 13 and 13 of 13; ``--release`` PASS (31)
     - +0.450
     - 0
     - +0.027
     - 0
     - 0
     - 461,583
   * - ``21_revision_3_0_floorplans`` (candidates A and B at global route)
     - f200884
     - placement and global route, clocks ideal, no timing repair
     - -0.720 (A), -0.397 (B)
     - -
     - -
     - 2 markers each, none in a channel
     - -
     - -
   * - ``22_revision_3_0`` (runs 1 to 6)
     - b8131b4 to c9b1e49
     - sign-off of each routed layout; run 6 failed the port-buffer item
     - +0.283 to +0.720
     - 0
     - +0.004 to +0.060
     - 0
     - 0
     - 462,690 to 467,431
   * - ``22_revision_3_0`` (revision 3.0, recorded run)
     - 89f185b
     - sign-off of the routed layout; PASS (30) with ``--record``; own checks 11 of 11
     - +0.447
     - 0
     - +0.039
     - 0
     - 0
     - 469,806
   * - ``22_revision_3_0`` (release 3.0, clean rebuild)
     - 8743b13
     - clean rebuild of all seven; PASS on all seven; own checks 7, 8, 10, 11, 13, 13 and 11; ``--release`` PASS (31)
     - +0.447
     - 0
     - +0.039
     - 0
     - 0
     - 469,806
   * - ``23_revision_3_0_bist_entry`` (revision 3.0, BIST entry and crossing hold, recorded run)
     - 42deed6
     - sign-off of the routed layout; PASS (30) with ``--record``; own checks 11 of 11
     - +0.199
     - 0
     - +0.044
     - 0
     - 0
     - 480,676
   * - ``23_revision_3_0_bist_entry`` (revision 3.0, clean rebuild)
     - e26b5bc
     - clean rebuild of all seven; PASS on all seven; own checks 7, 8, 10, 11, 13, 13 and 11; ``--release`` PASS (31)
     - +0.199
     - 0
     - +0.044
     - 0
     - 0
     - 480,676
   * - ``24_revision_3_0_swap_entry`` (revision 3.0, swap at the BIST entry, recorded run)
     - b5ad803
     - sign-off of the routed layout; PASS (30) with ``--record``; own checks 11 of 11
     - +0.764
     - 0
     - +0.044
     - 0
     - 0
     - 469,371
   * - ``24_revision_3_0_swap_entry`` (revision 3.0, clean rebuild)
     - 7830392
     - clean rebuild of all seven; PASS on all seven; own checks 7, 8, 10, 11, 13, 13 and 11; ``--release`` PASS (31)
     - +0.764
     - 0
     - +0.044
     - 0
     - 0
     - 469,371

``signoff.csv`` holds the figures of release 1.0 (``sfb``) from the whole ``10_readback`` run with the congestion ECO (commit 2f75505), which the ``11_revision_1_1`` run found again, and those of revision 1.1 (``sfb_1_1``) from that run, written by the sign-off command's ``--record``. The rows of revision 1.2 (``sfb_1_2``) come from the ``13_revision_1_2`` run on commit 72733c6, which found the other two again, and those of revision 1.3 (``sfb_1_3``) from the ``14_revision_1_3`` run on commit 04c03b9, which found the other three again. The rows of revision 2.0 (``sfb_2_0``) come from the recorded rebuild of the release commit f43175d (``18_revision_2_0_area``); those of the first candidate, 605ba05 (``17_revision_2_0``), are in the file's history. The rows of revision 2.1 (``sfb_2_1``) come from the recorded sign-off run on the working build of commit 69be1c0 (``20_revision_2_1``). The rows of revision 3.0 (``sfb_3_0``) come from the recorded sign-off run on the working build of commit b5ad803 (``24_revision_3_0_swap_entry``); those of its first and second layouts, from commits 89f185b (``22_revision_3_0``) and 42deed6 (``23_revision_3_0_bist_entry``), are in the file's history.

The flow's own stage figures use the platform's nominal extraction and estimated parasitics before routing. The sign-off rows use the command's own extraction at the slow and fast corners with 5% derates.
