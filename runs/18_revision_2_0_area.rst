Revision 2.0 cell area
======================

Release 2.0 (``runs/17_revision_2_0.rst``) met every goal but cell area: 479,486 um2 against 464,000 um2. This run
record takes the area goal up again with the amendment of the plan in ``doc/revision_2_0.rst`` ("Amendment: the
area patch and the flow's added cells"), committed before each layout run that took its changes (commits acc151f
and 236fb72). Every trial went into its own folder ``build/rev2_0/trial_*`` at 3 threads; the committed settings
were then built at 10 threads into ``build/rev2_0/layout``, which gave the same figures as their trial, y1.

What the release run's layout showed
------------------------------------

* The eight DCT lanes load the same ``broadcast_q`` under the same enable into eight equal copies of ``sample_q``
  and of the ``first_q``, ``first_sum_q`` pair: 126 scan flops, 8,001 um2, that synthesis keeps because each lane
  sits behind its own instantiated clock gate.
* Each of the ten MAC lanes holds two partial products of 24 bits, ``low_q`` and ``high_q``, and adds both to the
  accumulator as a sum of three words. Their sum is the product of sample and coefficient, which fits 32 bits.
* Of the cells that the flow added, design repair at placement buffered 903 nets for slew, fan-out and load, most
  of them nets across the spread placement at a density target of 0.60, and at the tree stage repair put 362
  buffers behind the leaves of the ``scan_en`` tree.

Both RTL findings became ``rev2_0/area.patch``, which goes on the revision 1.3 sources after the power patch: one
sample stage in the DCT engine for all eight lanes (``OWN_SAMPLE_STAGE = 0`` in the lanes), and one 32-bit
``product_q`` in each lane in place of ``low_q`` and ``high_q``. Latency, the accumulator's value in every cycle and
every port stay as in revision 1.3.

Synthesis
---------

.. list-table:: Synthesis of the revision 2.0 sources (``make rev2_0-syn``; area with the macros, flops before the scan swap)
   :header-rows: 1

   * - sources
     - cells
     - flops
     - logic cells
     - area (um2)
     - estimated slack at 7.27 ns
   * - power patch (release 2.0)
     - 25,011
     - 3,537
     - 24,196
     - 994,759
     - met, 0.02 ns to spare
   * - and the shared sample stage (acc151f)
     - 25,120
     - 3,411
     - 24,373
     - 990,111
     - met, 0.02 ns to spare
   * - and the product register (236fb72)
     - 23,624
     - 3,251
     - 22,849
     - 971,432
     - met, 0.02 ns to spare; latest path in ``u_merge_gain``

The second change took out 1,524 logic cells beside its 160 flops, since the accumulator now adds two words in
place of three. With scan flops the netlist comes to about 402,500 um2 against 430,018 um2.

Layout trials
-------------

Flow figures from each stage's ``*_figures.txt``: area in um2, setup at the slow corner and hold at the fast one in
ns, overflow in tracks at the first global route and after repair and the congestion rounds, hold cells at the tree
and after global routing. Settings not named are the committed ones of release 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - netlist, settings
     - placed area, setup
     - area after the tree
     - routed area, setup, hold
     - overflow
     - hold cells
   * - w1
     - shared sample stage
     - 467,716, -2.619
     - 479,303
     - 477,933, +0.258, +0.034
     - 82, 3
     - 14, 1
   * - w2
     - as w1, ``scan_en`` leaves ``sg13g2_buf_2``
     - 468,710, -2.627
     - 478,563
     - 478,165, +0.432, +0.077
     - 158, 6
     - 10, 3
   * - w3
     - as w1, density 0.70
     - 465,468, -0.552
     - 472,466
     - 471,577, +0.502, +0.035
     - 5, 1
     - 0, 0
   * - w4
     - as w1, density 0.80
     - 464,379, -0.479
     - 473,007
     - 473,469, +0.295, +0.039
     - 13, 0
     - 11, 0
   * - w5
     - as w3, ``scan_en`` leaves ``sg13g2_buf_2``
     - 466,428, -0.559
     - 475,099
     - 471,272, +0.499, +0.042
     - 7, 0
     - 8, 0
   * - w6
     - as w3, power recovery down to 0.30 ns
     - (w3)
     - 474,458
     - 470,913, +0.353, +0.032
     - 10, 0
     - 0, 0
   * - w7
     - as w3, setup repair that changes only the cells of failing paths
     - (w3)
     - 472,858
     - 469,843, +0.519, +0.046
     - 10, 0
     - 0, 0
   * - w8
     - as w3, tree aiming at 0.12 ns of clock slew
     - (w3)
     - 472,504
     - failed: the tree stage's limit check found three fan-out misses
     -
     - 10
   * - w9
     - as w3 with the changes of w6, w7 and w8
     - (w3)
     - 469,264
     - 468,982, +0.296, +0.037
     - 6, 0
     - 25, 14
   * - x1
     - both changes of the patch, release 2.0 settings
     - 446,141, -2.690
     - 458,751
     - 455,999, -0.015, +0.030
     - 345, 14
     - 0, 4
   * - x2
     - as x1, density 0.70
     - 444,572, -1.124
     - 454,937
     - 453,116, +0.441, +0.042
     - 62, 3
     - 23, 0
   * - x3
     - as x2, slew aim 0.12 ns, setup repair on the cells of failing paths
     - (x2)
     - 448,727
     - 448,534, +0.147, +0.029
     - 21, 0
     - 19, 2
   * - x4
     - as x2, slew aim 0.12 ns
     - (x2)
     - 451,593
     - 451,024, +0.474, +0.031
     - 28, 1
     - 19, 7
   * - y1
     - as x1, density 0.65
     - 445,152, -1.271
     - 452,526
     - 449,726, +0.502, +0.044
     - 59, 0
     - 0, 0
   * - y2
     - as x1, density 0.75
     - 444,301, -1.369
     - 453,546
     - 449,763, +0.522, +0.059
     - 53, 3
     - 2, 5
   * - y3
     - as x2, setup repair to 0.15 ns
     - (x2)
     - 455,106
     - 454,132, +0.484, +0.043
     - 235, 5
     - 7, 0
   * - y4
     - as y1, slew aim 0.12 ns
     - (y1)
     - 451,321
     - 450,127, +0.513, +0.045
     - 17, 3
     - 0, 0

What decided:

* The patch is worth about 21,000 um2 at every stage (x1 against the release, w3 against x2 less its density).
* The density target of 0.60 leaves the placement 2.6 ns short before repair with either netlist, and repair then
  costs 7,000 to 10,000 um2 more than at 0.65 to 0.70 (w1 against w3, x1 against x2 and y1); x1 also overflowed by
  345 tracks at the first global route and ended 0.015 ns short of setup in the flow.
* A tree that aims at 0.12 ns of clock slew takes about 2,600 um2 off the clock tree (w8 against w3), but the
  repairs after it swing by as much from run to run, and w8 failed on fan-out. The slew aim stays at the
  libraries' default, with the stock clock buffers that held the link registers in release 2.0, and the trial
  setting for it was taken out of the scripts again. The setting that passes options to setup repair stays, empty.
* Setup repair on failing paths alone (x3) saves area at the price of setup margin: +0.147 ns in the flow, under
  the goal of 0.15 ns. It is left out, since setup margin is not traded for area.
* y1 is the only run of the patch with overflow 0 after repair, no hold cell, setup +0.502 ns and area 449,726 um2,
  14,274 um2 under the goal. Its settings are the committed ones: release 2.0's with a density target of 0.65.

Result
------

The committed settings were built with ``make rev2_0-final THREADS=10`` into ``build/rev2_0/layout`` (the content of
commit 1623c49), with the same figures at every stage as y1. ``signoff run signoff/sfb_2_0.toml -j 10`` on that
build, in 1,104 s, and ``scripts/signoff_checks --rev2_0`` after it gave:

::

   PASS  lock, design, size, structure, frozen, antenna, equiv, placement, crossings, bench, lvs, grid, coverage,
         power, parasitics, electrical, corners, slack, constrained, exceptions, clocks, sdc, macros, gatesim, ir,
         routing, mutants, rtl, drc (29 checks)
   FAIL  goals        7 of 8 items passed
           fail pending/cell_area_um2: nothing fails under the pending row sfb_2_0:goals:cell_area_um2: remove the row
   FAIL  record       20 of 25 items passed
           fail cell_area_um2: 4.4973e+05, recorded as 4.7949e+05 (within 9.59e+03)
           fail power_mw: 25.221, recorded as 26.234 (within 0.525)
           (and synth_cells, timed_endpoints, excepted_endpoints)
   SIGNOFF FAIL sfb_2_0 (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults
   13 passed, 0 failed (own checks)

Every goal is met, and the only failure of ``goals`` is the pending row itself, which commit 1623c49 removes. The
``record`` check compares with the rows of the first release candidate, which the release run renews.

.. list-table:: Revision 2.0 with the area patch against the first candidate (sign-off and own checks)
   :header-rows: 1

   * - figure
     - candidate 605ba05
     - with the area patch
     - goal or limit
   * - ``power_mw``
     - 26.234
     - 25.221 (sequential 8.542, clock 5.331, combinational 3.394, macros 7.954)
     - 28.2 or less, met
   * - ``cell_area_um2``
     - 479,486
     - 449,726
     - 464,000 or less, met
   * - ``setup_slack_ns``
     - +0.388
     - +0.349
     - +0.15 or more, met
   * - ``hold_slack_ns``
     - +0.028
     - +0.022
     - 0 or more, met
   * - hold cells
     - 26
     - 0
     - 40 or less
   * - placed cells
     - 29,602
     - 28,098
     -
   * - scan flops and chains
     - 3,537: 492 (0 to 3), 491 (4 to 6), 96
     - 3,251: 451 (0 to 4), 450 (5, 6), 96
     - eight chains, every flop
   * - starting utilization at the grid stage
     - 53.67%
     - 52.28%
     - 52% to 54%
   * - link registers from the mean arrival, slow and fast
     - 0.080, 0.059 ns
     - 0.084, 0.029 ns
     - 0.1 ns
   * - SRAM lead, slow and fast
     - 1.312, 0.541 ns
     - 1.436, 0.564 ns
     - 0.4 ns fast governs
   * - drop at 1.25 times the peak power, VDD and VSS; largest tap; worst segment
     - 0.20%, 0.25%; 7.20 mA; 22.8%
     - 0.23%, 0.22%; 7.06 mA; 19.5%
     - 2%; within 70% of the DC limit
   * - decap; spares
     - 2.130 nF; 149.2 um, 2.81%
     - 2.241 nF; 149.2 um, 2.96%
     - 1.693 nF; 150 um, 3%
   * - coverage; mutants
     - 98.77%, 97.48%; 28 of 30, 19 of 20
     - 98.78%, 97.49%; 29 of 30, 19 of 20
     - 90%; 85% and 70%

.. list-table:: Cell area by class (um2; ``scripts/buffer_census.py`` and the stages' figures on the committed layout)
   :header-rows: 1

   * - class
     - candidate 605ba05
     - with the area patch
   * - synthesis netlist with scan flops (floorplan)
     - 430,018
     - 402,632
   * - spare clusters
     - 13,114
     - 13,114
   * - everything the flow adds
     - 36,354
     - 33,980
   * - total
     - 479,486
     - 449,726

Of the 33,980 um2 that the flow adds, the census counts the clock tree and SRAM branch at 11,948 um2 (645 cells),
the setup repair's rebuffering at 9,431, design repair at 9,085, the trees of ``scan_en``, ``test_mode`` and the
resets at 5,726, the tie cells at 2,874 and the port buffers at 1,303; the rest is the net change of the synthesis
cells that repair resized or took out.

The hold check found no hold cell, and the flow's figures count none at the tree and after global routing. The hold
trace used to stop on a layout without hold cells; it now writes the table's header alone, against which the check
holds the DEF's count of ``hold*`` cells (commit 1623c49).

Bench, coverage and mutants
---------------------------

The bench of revision 2.0 is still the locked revision 1.3 bench as revision 1.3 builds it. ``make rev2_0-bench``
passed 16 of 16 items with the first change of the patch and again with both, and the sign-off run above passed its
bench, coverage, mutant, gate-simulation (24 of 24), equivalence and RTL checks on the patched sources.

``make rev2_0-mutants THREADS=4`` ran every hand-made mutant of revisions 1.1 and 1.3 on the sources with both
patches (``R20_PATCHES``; the summary's first line still reads "power patch on", the script's name for the patches
of revision 2.0 against ``--no-power-patch``) through the 12 bench runs and the 8 latency-model runs. The unchanged
copy passed all 20, and each of the 9 mutants failed at least one run: ``irq_ack_in_write_cycle`` 5,
``rev1_3_drop_ignored_at_saturation`` 3, ``rev1_3_enable_ignored`` 7, ``rev1_3_enable_not_stored`` 20,
``rev1_3_id_unchanged`` 8, ``rev1_3_term_from_next_state`` 5, ``rev1_3_term_missing`` 11, ``rev1_3_w1c_wrong_bit`` 7
and the port ``irq_level_one_cycle_late_on_1_3`` 3 (the latency-model stop runs). ``make check-bad`` failed all 38
bad inputs for the expected reason.

Release run
-----------

A fresh clone of the release commit f43175d, with an empty home folder and an empty build folder, ran
``make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record`` in 103 min. Its verdicts and own checks:

::

   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed
   SIGNOFF PASS sfb_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   8 passed, 0 failed
   SIGNOFF PASS sfb_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   10 passed, 0 failed
   SIGNOFF PASS sfb_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   11 passed, 0 failed
   SIGNOFF PASS sfb_2_0: 30 passed; not applicable: rebuilt, levels, faults, record
   13 passed, 0 failed
   build/layout/sfb.gds: OK
   build/eco/layout/sfb.gds: OK
   build/spare/layout/sfb.gds: OK
   build/rev1_3/layout/sfb.gds: OK
    release: sign-off exit 0, own checks exit 0; eco: sign-off exit 0, own checks exit 0; spare: sign-off exit 0, own checks exit 0; rev13: sign-off exit 0, own checks exit 0; rev20: sign-off exit 0, own checks exit 0; release GDS check exit 0

In the ``sfb_2_0`` run ``goals`` passed 7 of 7 items. The final DEF of revision 2.0 equals that of the working
build, its GDS has the sha256 5b12a95ad4b9 in both, and the figures equal those above. ``--record`` renewed the
``sfb_2_0`` rows of ``runs/signoff.csv`` (commit f5fa235).

``signoff run signoff/sfb_2_0.toml --release -j 6`` on the same clone, 19 min::

   PASS  drc          3 of 3 items passed, 725 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sfb_2_0: 31 passed; not applicable: rebuilt, levels, faults

The ``make signoff`` run of the same clone ran the kit's extra rules and passed. CI (``.ci/run``) in a fresh clone of
commit 06a71b8 with an empty home folder passed 9 of 9 steps in 701 s.

Not run or open
---------------

* The savings of the area patch by change were estimated from synthesis; only the total power and area were
  measured by the sign-off command.
* The SRAM lead at the slow corner (1.436 ns) stays over the 0.8 ns that the slow target names; the fast target
  binds by the plan and is met.
* The hold check finds hold cells by name; a repair that named its cells otherwise would not be counted.
