Release history
===============

One section a release, the newest first: what each revision changed, the commit and the runs it was signed off from, the verdicts and the hashes. The two sections after the releases, metal density and the full list of what is closed and open, are the wording that ``README.rst`` gave at release 1.2; the README now names each open item briefly and points here. Paths are from the repository's top folder.

Revision 3.0, swap at the BIST entry
-------------------------------------

The third layout of revision 3.0 mends one more fault of the BIST entry (``runs/24_revision_3_0_swap_entry.rst``). A
``CTRL`` write of the swap bit in flight at the entry was acknowledged and its swap dropped, because the swap was
gated by the BIST being active at the write's execute. It now follows the refusal decided at the write's decode, as
memory accesses do, and run stays held at 0 (``rev3_0/bist_entry.patch``). The unit bench of the entry sweeps the
entry over such a write. Constraints, outline, pins, taps, floorplan and flow are those of the second layout, below,
which commit e26b5bc rebuilds; no ECO script or metal patch fell out of use.

.. list-table::
   :header-rows: 1

   * - revision 3.0
     - figure
   * - timing
     - setup +0.764 ns at 6.666 ns (goal +0.14 ns), hold +0.044 ns in every mode, 8 hold cells by step
   * - power
     - 27.48 mW at 150 MHz (goal 31.3 mW): sequential 9.42, clock 6.24, combinational 3.54, macros 8.28 mW
   * - cell area
     - 469,371 um2 (goal 488,841 um2), starting utilization 52.66%
   * - die area
     - 2,073,598 um2 (goal 2,075,000 um2)
   * - coverage and mutants
     - lines 98.81%, branches 97.79%; 28 of 30 and 19 of 20 mutants caught
   * - hand-off
     - ``make handoff`` (``doc/integration.rst``, Revision 3.0)

The recorded sign-off run on the working build of commit b5ad803 gave ``SIGNOFF PASS sfb_3_0: 30 passed`` and wrote
the ``sfb_3_0`` rows of ``runs/signoff.csv``. The own checks passed 11 of 11. The surviving mutants are those of the
second layout; none of sign-off's draws falls in the new register.

Revision 3.0 with this mend is commit 7830392. A fresh clone of b5ad803, with an empty home folder and an empty build
folder, ran ``make signoff handoff THREADS=8`` in 210 min. While its earlier levels were signed off, the clone was
brought to 7830392, whose commits after b5ad803 change documents and the recorded rows of ``runs/signoff.csv`` only.
It gave ``SIGNOFF PASS sfb: 30 passed`` and ``SIGNOFF PASS`` with 31 checks on ``sfb_1_1``, ``sfb_1_2``, ``sfb_1_3``,
``sfb_2_0``, ``sfb_2_1`` and ``sfb_3_0``, each with the record check, the own checks 7 of 7, 8 of 8, 10 of 10, 11 of
11, 13 of 13, 13 of 13 and 11 of 11, the release GDS check passed for releases 1.0 to 2.1, and the hand-off set of
revision 3.0. The GDS of revision 3.0 has the sha256 38907280e59c, and it and the final DEF equal those of the
recorded run's working build. ``signoff run signoff/sfb_3_0.toml --release`` on the same clone, at four threads
beside the rebuild, gave ``SIGNOFF PASS sfb_3_0: 31 passed`` in 37 min, with the record check (25 of 25) and every
goal. It left out the kit's extra DRC rules, as it does above 10,000 cells; the ``make signoff`` run of the same build
ran them and passed. ``make check-bad`` on that build failed all 65 bad inputs for their expected reasons. CI in a
fresh clone of 7830392 passed 11 of 11 steps in 21 min 50 s with an empty home folder, beside the rebuild.

Revision 3.0, BIST entry and crossing hold
-------------------------------------------

The second layout of revision 3.0 carries two repairs on the revision 2.1 sources and is synthesized from them with
the settings of revision 2.1 (``runs/23_revision_3_0_bist_entry.rst``). The memory BIST lets the register transfer
in flight at its entry finish and refuses only the memory accesses decoded after it (``rev3_0/bist_entry.patch``).
The register port's crossings keep their hold checks in shift, where a capture cycle may pulse ``clk`` and
``reg_clk`` together (``rev3_0/constraints.patch``), and the clock-tree stage delays the ``reg_clk`` tree by a chain
of buffers until its port registers stand within 0.05 ns of the core side's at the fast corner. CI holds the
placement to the outline (``make rev3_0-outline``), and the placement stage records the cells of its repair. The
outline, pins, taps, floorplan and flow are otherwise those of the first layout, below, which commit 8743b13
rebuilds.

.. list-table::
   :header-rows: 1

   * - revision 3.0
     - figure
   * - timing
     - setup +0.199 ns at 6.666 ns (goal +0.14 ns), hold +0.044 ns in every mode, 27 hold cells by step
   * - power
     - 27.58 mW at 150 MHz (goal 31.3 mW): sequential 9.43, clock 6.22, combinational 3.65, macros 8.28 mW
   * - cell area
     - 480,676 um2 (goal 488,841 um2), starting utilization 52.74%
   * - die area
     - 2,073,598 um2 (goal 2,075,000 um2)
   * - coverage and mutants
     - lines 98.80%, branches 97.79%; 28 of 30 and 19 of 20 mutants caught
   * - hand-off
     - ``make handoff`` (``doc/integration.rst``, Revision 3.0)

The recorded sign-off run on the working build of commit 42deed6 gave ``SIGNOFF PASS sfb_3_0: 30 passed`` and wrote
the ``sfb_3_0`` rows of ``runs/signoff.csv``. The own checks passed 11 of 11. One of the two surviving mutants of the
whole draw lies in the new admission logic (survivor 21: ``port_state[0]`` stuck at 0 where ``transfer_due`` compares
the port state with idle); the locked bench cannot reach the single cycle in which it differs. The unit bench of the
entry (``make rev3_0-unit``, ``tests/cases/bist_entry``), which CI runs, sweeps the entry over whole transfers cycle by
cycle and fails on that mutant and on two more faults of the admission.

Revision 3.0 with these repairs is commit e26b5bc. A fresh clone of it, with an empty home folder and an empty build
folder, ran ``make signoff handoff THREADS=10`` in 179 min. It gave ``SIGNOFF PASS sfb: 30 passed``, ``SIGNOFF PASS
sfb_1_1: 31 passed``, ``SIGNOFF PASS sfb_1_2: 31 passed``, ``SIGNOFF PASS sfb_1_3: 31 passed``, ``SIGNOFF PASS
sfb_2_0: 31 passed``, ``SIGNOFF PASS sfb_2_1: 31 passed`` and ``SIGNOFF PASS sfb_3_0: 31 passed``, each with the
record check, the own checks 7 of 7, 8 of 8, 10 of 10, 11 of 11, 13 of 13, 13 of 13 and 11 of 11, the release GDS
check passed for releases 1.0 to 2.1, and the hand-off set of revision 3.0. The GDS of revision 3.0 has the sha256
304e19742b9d, and it and the final DEF equal those of the recorded run's working build. ``signoff run
signoff/sfb_3_0.toml --release`` on the same clone, at four threads beside the rebuild, gave ``SIGNOFF PASS sfb_3_0:
31 passed`` in 39 min, with the record check and every goal. It left out the kit's extra DRC rules, as it does above
10,000 cells; the ``make signoff`` run of the same build ran them and passed. ``make check-bad`` on that build failed all 61 bad inputs for their expected reasons, and all 64 once the clone was brought to 61ee5d3. CI in a fresh clone of 61ee5d3,
which adds the unit bench of the BIST entry, passed 11 of 11 steps in 23 min 38 s with an empty home folder, beside
the rebuild. The commits after e26b5bc add that unit bench with its bad inputs and CI step, and documents.

Release 3.0, first layout
-------------------------

Revision 3.0 is revision 2.1 laid out afresh in a tall outline, 1140.48 x 1818.18 um with the long side
north-south, for a column between the beam switch and the converter interface (``doc/revision_3_0.rst``). The RTL,
synthesized netlist, ports, registers, ID, clocks, modes and constraints are those of revision 2.1. The ``sb_*``
pins moved to the north edge, the ``out_*`` pins to the south edge and the rest to the west edge with ``clk`` at its
middle; the ten taps stand on the short north and south edges at kW/6. The plan sized the die from the site and
strap grids, put the SRAMs in seven rows with channels sized from the nets that cross each row, and compared two
floorplans at placement and global route (``runs/21_revision_3_0_floorplans.rst``). Revision 3.0 has its own
floorplan, placement, clock-tree and routing stages (``rev3_0/flow``); the grid is the release's and the ECO stage
revision 2.1's (``runs/22_revision_3_0.rst``). The release scripts and those of revisions 2.0 and 2.1 are unchanged,
and releases 1.0 to 2.1 rebuild with their release GDS.

.. list-table::
   :header-rows: 1

   * - revision 3.0
     - figure
   * - timing
     - setup +0.447 ns at 6.666 ns (goal +0.14 ns), hold +0.039 ns, 18 hold cells by step
   * - power
     - 27.04 mW at 150 MHz (goal 31.3 mW): sequential 9.40, clock 5.92, combinational 3.45, macros 8.28 mW
   * - cell area
     - 469,806 um2 (goal 488,841 um2), starting utilization 52.65%
   * - die area
     - 2,073,598 um2 (goal 2,075,000 um2)
   * - hand-off
     - ``make handoff`` (``doc/integration.rst``, Revision 3.0); ``make handoff-2.1`` writes the set of revision 2.1

The recorded sign-off run on the working build of commit 89f185b gave ``SIGNOFF PASS sfb_3_0: 30 passed`` and wrote
the ``sfb_3_0`` rows of ``runs/signoff.csv``, which commit 8743b13 holds. The own checks passed 11 of 11 and
``make check-bad`` failed all 61 bad inputs for their expected reasons.

Release 3.0 is commit 8743b13. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make
signoff handoff THREADS=10`` in 140 min. It gave ``SIGNOFF PASS sfb: 30 passed``, ``SIGNOFF PASS sfb_1_1: 31
passed``, ``SIGNOFF PASS sfb_1_2: 31 passed``, ``SIGNOFF PASS sfb_1_3: 31 passed``, ``SIGNOFF PASS sfb_2_0: 31
passed``, ``SIGNOFF PASS sfb_2_1: 31 passed`` and ``SIGNOFF PASS sfb_3_0: 31 passed``, each with the record check,
the own checks 7 of 7, 8 of 8, 10 of 10, 11 of 11, 13 of 13, 13 of 13 and 11 of 11, the release GDS check passed for
releases 1.0 to 2.1 (edcb45a8d6b4, 81d61d2dca39, 120887533baf, 7ba99c726ab6, 5b12a95ad4b9 and 5b59a41d85e3), and the
hand-off set of revision 3.0. The GDS of revision 3.0 has the sha256 a2a37ec4156a, and it and the final DEF equal
those of the recorded run's working build. ``signoff run signoff/sfb_3_0.toml --release`` on the same clone, at four
threads beside the rebuild, gave ``SIGNOFF PASS sfb_3_0: 31 passed`` in 29 min, with the record check and every
goal. It left out the kit's extra DRC rules, as it does above 10,000 cells; the ``make signoff`` run of the same
build ran them and passed. CI in a fresh clone of 8743b13 with an empty home folder passed 11 of 11 steps in 13 min
52 s, beside the rebuild. The commits after 8743b13 change only documents and ``runs/``.

Release 2.1
-----------

Revision 2.1 is the function of revision 2.0 at the 150 MHz grade, ``clk`` at 6.666 ns (``doc/revision_2_1.rst``).
The re-timing census of release 2.0 at the new period found four groups under +0.14 ns, worst the DCT lane products
at -0.258 ns (``runs/19_revision_2_1_census.rst``). The timing patch (``rev2_1/timing.patch``) gives each pair of DCT
lanes its own copy of the broadcast sample, each lane its own start flag, and each BIST collar a registered
injection select. Synthesis now counts the layout's 5% derate and half the tree latency as skew in its estimate
(``tools/synth_2_1.tcl``). The floorplan, grid and placement are those of revision 2.0, and revision 2.1 has its own
clock-tree, routing and ECO stages (``rev2_1/flow``), which record the cells that each repair step inserts and put a
diode on the nets into the SRAM inputs that the router's antenna count leaves short (``runs/20_revision_2_1.rst``).
The release scripts and those of revision 2.0 are unchanged, and releases 1.0 to 2.0 rebuild with their release GDS.

.. list-table::
   :header-rows: 1

   * - revision 2.1
     - figure
   * - timing
     - setup +0.450 ns at 6.666 ns (goal +0.14 ns), hold +0.027 ns, 33 hold cells by step
   * - power
     - 26.76 mW at 150 MHz (goal 31.3 mW): sequential 9.39, clock 5.75, combinational 3.36, macros 8.27 mW
   * - cell area
     - 461,583 um2 (goal 488,841 um2), starting utilization 52.79%
   * - drop-in
     - ports, pins, pin order and outline as in revision 2.0 (frozen check), taps and grid equal, LEF size and pins equal
   * - hand-off
     - ``make handoff`` (``doc/integration.rst``, Revision 2.1); ``make handoff-2.0`` writes the set of revision 2.0

The recorded sign-off run on the working build of commit 69be1c0 gave ``SIGNOFF PASS sfb_2_1: 30 passed`` and wrote
the ``sfb_2_1`` rows of ``runs/signoff.csv``, which commit 8eefec2 holds. The own checks passed 13 of 13.

Release 2.1 is commit e2eb2d0. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make
signoff handoff THREADS=10`` in 144 min. It gave ``SIGNOFF PASS sfb: 30 passed``, ``SIGNOFF PASS sfb_1_1: 31
passed``, ``SIGNOFF PASS sfb_1_2: 31 passed``, ``SIGNOFF PASS sfb_1_3: 31 passed``, ``SIGNOFF PASS sfb_2_0: 31
passed`` and ``SIGNOFF PASS sfb_2_1: 31 passed``, each with the record check, the own checks 7 of 7, 8 of 8, 10 of
10, 11 of 11, 13 of 13 and 13 of 13, the release GDS check passed for releases 1.0 to 2.0 (edcb45a8d6b4,
81d61d2dca39, 120887533baf, 7ba99c726ab6 and 5b12a95ad4b9), and the hand-off set of revision 2.1. The GDS of revision
2.1 has the sha256 5b59a41d85e3, and its final DEF equals that of the recorded run's working build.
``signoff run signoff/sfb_2_1.toml --release`` on the same clone gave ``SIGNOFF PASS sfb_2_1: 31 passed`` in 9 min, with the record check and every goal. It left out the kit's extra DRC rules, as it does above 10,000 cells; the ``make signoff`` run of the same build ran them and passed. CI in a fresh clone of commit 3461838, whose successors up to the release change only the own clock report and documents, passed 10 of 10 steps in 16 min 28 s, beside the rebuild. ``make check-bad`` failed all 46 bad inputs for the expected reason. The commits after e2eb2d0 change only documents and ``runs/``.

Release 2.0
-----------

Revision 2.0 is the function of revision 1.3, synthesized and laid out again for a full new mask set (``doc/revision_2_0.rst``). A power patch on the revision 1.3 sources (``rev2_0/rtl.patch``, ``rev2_0/power_changes.rst``) gives load enables to 1,010 register bits that are read only behind a valid or a read, which synthesis gates with 139 clock gates. Its own flow (``rev2_0/flow``) takes the outline, macros and pins of revision 1.3 from tables, places the 52 spare clusters of the revision 1.2 pattern at the floorplan, keeps the placer from buffering, builds the trees of high-fanout nets by location, stitches the scan chains again by clock leaf after the clock tree, and puts decap in before detailed routing. The release scripts are unchanged, and releases 1.0 to 1.3 rebuild with their release GDS.

The first release candidate, commit 605ba05, met every goal but cell area. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record`` in 99 min. It gave ``SIGNOFF PASS`` on releases 1.0 to 1.3 (29, 30, 30 and 30 passed) and ``SIGNOFF OPEN sfb_2_0 (not signed off): 29 passed; open: goals``, the own checks 7 of 7, 8 of 8, 10 of 10, 11 of 11 and 13 of 13, the release GDS check passed, and ``signoff run signoff/sfb_2_0.toml --release`` gave ``SIGNOFF FAIL sfb_2_0 (not signed off): 30 passed; failed: goals`` on the open cell-area row: 479,486 um2 against 464,000 um2, at 26.23 mW, setup +0.388 ns, hold +0.028 ns and 26 hold cells (``runs/17_revision_2_0.rst``). CI in a fresh clone of commit 2b2790f passed 9 of 9 steps in 658 s.

The area patch (``rev2_0/area.patch``, commits acc151f and 236fb72, planned in the amendment of ``doc/revision_2_0.rst``) takes out two kinds of register that the layout of that candidate showed: the eight equal copies of the DCT lanes' sample stage, which become one, and the two partial products of each of the ten MAC lanes, which become one 32-bit product register. With a placement density of 0.65 (commit 1623c49) the netlist with scan flops fell from 430,018 to 402,632 um2 and the cells that the flow adds came to 33,980 um2 (``runs/18_revision_2_0_area.rst``).

.. list-table::
   :header-rows: 1

   * - revision 2.0
     - figure
   * - power
     - 25.22 mW against 31.30 mW (goal 28.2 mW, met): sequential 8.54, clock 5.33, combinational 3.39, macros 7.95 mW
   * - cell area
     - 449,726 um2 against 488,841 um2 (goal 464,000 um2, met)
   * - timing
     - setup +0.349 ns, hold +0.022 ns, no hold cell
   * - drop-in
     - ports, pins, pin order and outline as in revision 1.3 (frozen check), taps and grid equal, LEF size and pins equal
   * - masks
     - all new
   * - hand-off
     - ``make handoff`` (``doc/integration.rst``, Revision 2.0); ``make handoff-1.3`` writes the set of revision 1.3

On the working build of commit 1623c49 the whole sign-off run passed every check that judges the layout (29) and the own checks 13 of 13. It failed ``goals`` only on the cell-area row that ``signoff/pending`` still held, which that commit removes, and ``record`` on the figures of the candidate's recorded run.

Release 2.0 is commit f43175d. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record`` in 103 min. It gave ``SIGNOFF PASS sfb: 29 passed``, ``SIGNOFF PASS sfb_1_1: 30 passed``, ``SIGNOFF PASS sfb_1_2: 30 passed``, ``SIGNOFF PASS sfb_1_3: 30 passed`` and ``SIGNOFF PASS sfb_2_0: 30 passed``, the own checks 7 of 7, 8 of 8, 10 of 10, 11 of 11 and 13 of 13, the release GDS check passed (edcb45a8d6b4, 81d61d2dca39, 120887533baf and 7ba99c726ab6 again), and the hand-off set of revision 2.0. The ``--record`` flag renewed the ``sfb_2_0`` rows of ``runs/signoff.csv`` (commit f5fa235), and no other row moved. The GDS of revision 2.0 has the sha256 5b12a95ad4b9, and its final DEF equals that of the working build on which the run record's figures were taken (``runs/18_revision_2_0_area.rst``).

``signoff run signoff/sfb_2_0.toml --release`` on the same clone then gave ``SIGNOFF PASS sfb_2_0: 31 passed`` in 19 min, with the record check and every goal, leaving out the kit's extra DRC rules as it does above 10,000 cells; the ``make signoff`` run of the same build ran them and passed. CI in a fresh clone of commit 06a71b8, which adds only the run record's mutant results to f43175d, passed 9 of 9 steps in 701 s. ``make check-bad`` failed all 38 bad inputs for the expected reason. The commits after f43175d change only documents and ``runs/``.

Targets and results at release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the table that ``README.rst`` gave at release 2.1, word for word.

Revision 2.1 figures come from the sign-off command's whole run of ``signoff/sfb_2_1.toml`` with ``--record`` on the working build of commit 69be1c0, and the own checks after it (``runs/20_revision_2_1.rst``). Revision 2.0 figures are those of release 2.0, commit f43175d (``runs/18_revision_2_0_area.rst``). Release 2.1 is commit e2eb2d0: a fresh clone of it rebuilt all six levels with ``make signoff handoff`` (``SIGNOFF PASS`` on all six, releases 1.0 to 2.0 with their release GDS, every own check passed), found the same final DEF and figures, and ``signoff run signoff/sfb_2_1.toml --release`` gave ``SIGNOFF PASS sfb_2_1: 31 passed`` (``doc/releases.rst``). Rows that name one of the project's own scripts ran on the same layout. Earlier releases are in ``doc/releases.rst`` and ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - revision 2.0 at 137.5 MHz
     - revision 2.1 at 150 MHz
   * - core clock, setup at the slow corner
     - 7.272 ns and +0.15 ns (2.0); 6.666 ns and +0.14 ns (2.1)
     - +0.349 ns
     - +0.450 ns
   * - hold at every corner
     - slack 0 or more; at most 40 hold cells, each traced
     - +0.022 ns, no hold cell
     - +0.027 ns, 33 hold cells by step, all on the ``sb_*`` link registers (``scripts/check_hold_buffers.py``)
   * - power at the peak workload, typical corner
     - 28.2 mW (2.0); 31.3 mW (2.1)
     - 25.22 mW
     - 26.76 mW
   * - cell area, standard and spare cells
     - 464,000 um2 (2.0); 488,841 um2 (2.1)
     - 449,726 um2
     - 461,583 um2
   * - drop-in
     - ports, pins, pin order, outline, taps and grid as the revision before
     - as revision 1.3
     - as revision 2.0 (frozen check, ``scripts/check_taps.py``, ``scripts/check_views.py``)
   * - link registers against the mean clock arrival
     - 0.1 ns
     - 0.084 ns slow, 0.029 ns fast
     - 0.025 ns slow, 0.022 ns fast (``scripts/clock_report``)
   * - SRAM clock lead over the register sinks
     - 0.4 ns or more fast (governs), about 0.8 ns slow
     - 0.564 ns fast, 1.436 ns slow
     - 0.544 ns fast, 1.325 ns slow
   * - static IR drop per rail at 1.25 times the peak power
     - 2%
     - 0.23% VDD, 0.22% VSS; largest tap 7.06 mA
     - 0.23% VDD, 0.30% VSS; largest tap 7.32 mA, worst segment 19.7% of the DC limit (``scripts/grid_current.py``)
   * - starting utilization
     - 52% to 54%
     - 52.28%
     - 52.79% (``scripts/check_floorplan.py``)
   * - decap and spares
     - 1.693 nF or more, no clear run of four filler-only sites; every cell within 150 um of a cluster, 3% of cells or less
     - 2.241 nF; 149.2 um, 2.96%
     - 2.202 nF, longest clear run 3 sites; 149.0 um, 2.86%
   * - scan
     - eight chains, every flop
     - 3,251 flops
     - 3,321 flops, chains of 461 (0 to 4), 460 (5 and 6) and 96; each shifts its pattern through (``scripts/scan_shift_sim``)
   * - throughput and latency at the peak workload
     - 8 output samples per 32 cycles, 160 cycles
     - 8.0, 74 cycles
     - 8.0, 74 cycles
   * - DRC, LVS, antennas, layers
     - no marker, no waiver, nothing on TopMetal2
     - passed
     - drc, lvs 12 of 12 and antenna passed, TopMetal2 empty and TM2.bR clean
   * - coverage and mutants
     - 90% of lines and branches, 85% of 30 and 70% of 20 mutants
     - 98.78% and 97.49%, 29 of 30 and 19 of 20
     - 98.79% and 97.76%, 29 of 30 and 19 of 20; every hand-made mutant of revisions 1.1, 1.3 and 2.0 fails a run with all three patches (``make rev2_1-mutants``)
   * - earlier releases
     - each rebuilt with its release GDS
     - 1.0 to 1.3
     - ``make signoff`` compares the GDS of releases 1.0 to 2.0 with ``signoff/release_gds.sha256``

Closed and open at release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is what ``README.rst`` listed at release 2.1, word for word.

Closed for revision 2.1: setup, hold, power and cell area at 150 MHz, ``SIGNOFF PASS`` of ``sfb_2_1`` on the recorded run, on the clean rebuild of the release commit (31 checks) and with ``--release``, the own checks (13 of 13) and their bad inputs (46 of 46), and the locked bench at 6.666 ns (16 of 16). Open:

* The SRAM lead at the slow corner is 1.325 ns, over the 0.8 ns of the slow target; the fast target of 0.4 ns governs and is met.
* The ECO stage's antenna margin for nets into the SRAMs (60% of the limit by the router's count) rests on one net where sign-off read 275 and the router 144.
* 33 hold cells stand against the bound of 40, all on the ``sb_*`` link inputs, whose hold margin is thin in every revision (+0.022 ns in revision 2.0, which needed no cell there).
* Synthesis's estimate reads the ``sb_ready`` output 0.23 ns short at 6.666 ns, because its skew figure also shortens port budgets that sign-off counts from the mean clock arrival; the layout keeps more than +0.7 ns there.
* The DCT lanes' start-flag copies are listed under ``[[retimed]]``: the rtl check cannot pair them, and they rest on the equivalence check's proof from reset and the check's random runs.
* The savings of the 2.0 power and area patches were measured in total, not group by group; the gain of each 2.1 change is an estimate, and only the result was measured.
* The power patch's history write-back queue: after a reset in a loading cycle only the idle write data differs from revision 1.3 (``rev2_0/power_changes.rst``); the bench passes.
* Carried from revision 1.3: the one-cycle gap of the interrupt level, which the bench does not check; the earliest-rise check of the new term from the interface's description; no four-state run of the revision 1.3 runs; three equivalent mutants; the kit's density rules not run, since fill is the chip's; timing inside the SRAMs from the kit's views.
* Revisions 1.0 to 2.0 keep their open items (``doc/releases.rst``).

Targets and results at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the table that ``README.rst`` gave at release 2.0, word for word.

Figures are those of revision 2.0 with the area patch, from the sign-off command's whole run of ``signoff/sfb_2_0.toml`` on the working build of commit 1623c49 and the own checks after it (``runs/18_revision_2_0_area.rst``). Release 2.0 is commit f43175d: a fresh clone of it rebuilt all five levels with ``make signoff handoff SIGNOFF_FLAGS=--record`` (``SIGNOFF PASS`` on all five, releases 1.0 to 1.3 with their release GDS, every own check passed) and found the same final DEF and figures, and ``signoff run signoff/sfb_2_0.toml --release`` gave ``SIGNOFF PASS sfb_2_0: 31 passed`` (``doc/releases.rst``). The first release candidate, commit 605ba05, missed the cell-area goal (``runs/17_revision_2_0.rst``). Rows that name one of the project's own scripts ran on the same layout. The figures of release 1.0 and revisions 1.1 to 1.3 are in ``doc/releases.rst`` and ``doc/integration.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - limit or goal
     - result
   * - power at the peak workload, typical corner
     - 28.2 mW or less (10% under revision 1.3's 31.30 mW)
     - 25.22 mW, met
   * - cell area, standard and spare cells
     - 464,000 um2 or less (5% under revision 1.3's 488,841 um2)
     - 449,726 um2, met
   * - core clock, setup at the slow corner
     - 7.272 ns, slack +0.15 ns or more
     - +0.349 ns
   * - hold at every corner
     - slack 0 or more
     - +0.022 ns, no hold cell (at most 40, each traced to its cause, ``scripts/check_hold_buffers.py``)
   * - drop-in for revision 1.3
     - ports, pins, pin order, outline, taps and grid as in revision 1.3
     - sign-off's frozen check passes against the revision 1.3 DEF; taps and grid equal (``scripts/check_taps.py``); LEF size and pins equal (``scripts/check_views.py``)
   * - link registers against the mean clock arrival
     - 0.1 ns
     - 0.084 ns slow, 0.029 ns fast (``scripts/clock_report``)
   * - SRAM clock lead over the register sinks
     - 0.4 ns or more fast (governs), about 0.8 ns slow
     - 0.564 ns fast, 1.436 ns slow
   * - static IR drop per rail at 1.25 times the peak power
     - 2%
     - 0.23% VDD, 0.22% VSS; largest tap 7.06 mA, worst segment 19.5% of the DC limit (``scripts/grid_current.py``)
   * - starting utilization
     - 53%
     - 52.28% at the floorplan with the spare clusters, within the check's band of 52% to 54% (``scripts/check_floorplan.py``)
   * - decap and spares
     - 1.693 nF or more, no clear run of four filler-only sites; every cell within 150 um of a cluster, 3% of cells or less
     - 2.241 nF, longest clear filler run 3 sites; 149.2 um, 2.96%, every spare input tied, cluster 2 in the ``reg_clk`` logic
   * - scan
     - eight chains, every flop
     - 3,251 flops, chains of 451 (0 to 4), 450 (5 and 6) and 96, stitched again by clock leaf; each shifts its pattern through (``scripts/scan_shift_sim``)
   * - throughput and latency at the peak workload
     - 8 output samples per 32 cycles, 160 cycles
     - 8.0 and 74 cycles, as revision 1.3
   * - DRC, LVS, antennas, layers
     - no marker, no waiver, nothing on TopMetal2
     - drc 3 of 3, lvs 12 of 12, antenna passed, TopMetal2 empty and TM2.bR clean
   * - coverage and mutants
     - 90% of lines and branches, 85% of 30 and 70% of 20 mutants
     - 98.78% and 97.49%, 29 of 30 and 19 of 20; every hand-made mutant of revisions 1.1 and 1.3 fails a run with the power and area patches (``make rev2_0-mutants``)
   * - earlier releases
     - each rebuilt with its release GDS
     - ``make signoff`` compares the GDS of releases 1.0 to 1.3 with ``signoff/release_gds.sha256``

Closed and open at release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is what ``README.rst`` listed at release 2.0, word for word.

Closed for revision 2.0: power, cell area, setup, hold, ``SIGNOFF PASS`` of ``sfb_2_0`` with 30 checks on the clean rebuild of the release commit, and the own checks (13 of 13) and their bad inputs. Open:

* The SRAM lead at the slow corner is 1.436 ns, 0.64 ns over the 0.8 ns of the slow target; the fast target of 0.4 ns governs and is met.
* The savings of the power patch and of the area patch were measured in total (6.08 mW against revision 1.3), not group by group.
* The hold check finds hold cells by their name (``hold*``); with the area patch there is none, and the flow's figures count none either.
* The power patch's history write-back queue no longer shifts: after a reset that asserts in the cycle in which a pass would load, only the idle write data of the banks differs from revision 1.3 (``rev2_0/power_changes.rst``); the bench passes.
* Carried from revision 1.3: the one-cycle gap of the interrupt level, which the bench does not check; the earliest-rise check of the new term from the interface's description; no four-state run of the revision 1.3 runs (``tb/README.rst``, Revision 1.3); three equivalent mutants; the kit's density rules not run, since fill is the chip's; timing inside the SRAMs from the kit's views.
* Revisions 1.0 to 1.3 keep their open items (``doc/releases.rst``).

Release 1.3
-----------

Revision 1.3 adds ``EVENT[2]`` input_drop, set whenever ``ORDER_DROPS`` would count, with its enable ``IRQ_ENABLE[6]``, and the ID reads 0x5FB0_0003 (``doc/interface.rst``, Revision 1.3). The new bit enters ``reg_irq``'s level from its registered value, one ``clk`` cycle after the other bits. It is made in metal alone on the final layout of revision 1.2: the stage ``eco/rev1_3/eco.tcl`` wires 18 spare cells of clusters 2 and 12 into the register core as ``eco/rev1_3/mapping.txt`` lists them, puts the two spare flops on chains 0 and 2, and routes the 46 changed nets incrementally (``eco/rev1_3/README.rst``). No cell was added, removed, moved or resized, no filler or decap cell changed, and the power grid is untouched. The GDS comparison finds no layer below Metal1 changed and names Metal1 to Metal5 and Via1 to Via4 as the masks to remake.

The whole ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit 04c03b9, in a checkout with an empty build folder, rebuilt release 1.0 and revisions 1.1, 1.2 and 1.3 and gave ``SIGNOFF PASS sfb: 29 passed``, ``SIGNOFF PASS sfb_1_1: 30 passed``, ``SIGNOFF PASS sfb_1_2: 30 passed`` and ``SIGNOFF PASS sfb_1_3: 30 passed``, with the own checks 7 of 7, 8 of 8, 10 of 10 and 11 of 11 (``runs/14_revision_1_3.rst``). The frozen check of revision 1.3 found 0 cells added, removed, moved and resized and 55 nets rerouted against the bound of 92 recorded before the first layout run.

.. list-table::
   :header-rows: 1

   * - revision 1.3
     - figure
   * - change
     - 18 of 624 spare cells used (2 flops, 16 gates), 46 nets changed, 55 rerouted, 0 cells added, removed, moved or resized
   * - masks
     - Metal1 to Metal5 and Via1 to Via4 changed, no layer below Metal1 and neither TopMetal layer (``scripts/compare_gds_layers.py``)
   * - timing and power
     - setup +0.275 ns (the level register +0.292 ns), hold +0.092 ns, 31.30 mW
   * - scan
     - 3,507 flops, chains 0 and 2 of 488, five of 487, one of 96
   * - hand-off
     - the set of revision 1.2 with ``sfb_spare_cells.csv`` marking the used cells, plus ``sfb_changed_masks.txt`` and ``sfb_spares_left.csv`` (``doc/integration.rst``, Revision 1.3)

Release 1.3 is commit 6e07798. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make signoff handoff`` in 80 min and gave ``SIGNOFF PASS sfb: 30 passed``, ``SIGNOFF PASS sfb_1_1: 31 passed``, ``SIGNOFF PASS sfb_1_2: 31 passed`` and ``SIGNOFF PASS sfb_1_3: 31 passed`` with the record check, the own checks 7 of 7, 8 of 8, 10 of 10 and 11 of 11, the final DEFs of the recorded run for all four and the whole hand-off set. The GDS hashes are edcb45a8d6b4 (1.0), 81d61d2dca39 (1.1), 120887533baf (1.2) and 7ba99c726ab6 (1.3). ``signoff run signoff/sfb_1_3.toml --release`` then gave ``SIGNOFF PASS sfb_1_3: 31 passed`` in 13 min, leaving out the kit's extra DRC rules as it does above 10,000 cells; the ``make signoff`` run of the same build ran them and passed. CI in a fresh clone of commit b771463 passed 8 of 8 steps in 530 s (``runs/14_revision_1_3.rst``). The commits after 6e07798 change only documents, ``tools/README.rst``, ``make rev1_3-timing`` and the own spare check, which now also compares the supply grid.

Targets and results at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the table that ``README.rst`` gave at release 1.3, word for word.

Figures are those of revision 1.3, from the sign-off command's whole recorded run on commit 04c03b9 with ``signoff/sfb_1_3.toml`` (``runs/signoff.csv``, ``runs/14_revision_1_3.rst``). Release 1.3 is commit 6e07798: a fresh clone of it rebuilt all four revisions with ``make signoff handoff`` (``SIGNOFF PASS`` on all four, the same final DEFs, GDS sha256 7ba99c726ab6 for 1.3) and ``signoff run signoff/sfb_1_3.toml --release`` gave ``SIGNOFF PASS sfb_1_3: 31 passed``. Rows that name one of the project's own scripts ran on the same layout. The figures of the earlier revisions are in ``runs/13_revision_1_2.rst``, ``runs/11_revision_1_1.rst``, ``runs/10_readback.rst`` and ``doc/integration.rst``, and the same run found them again.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - core clock, setup at the slow corner
     - 7.272 ns, slack >= 0
     - +0.275 ns (func and mbist), +2.381 ns in shift; the level register that the change feeds keeps +0.292 ns (+0.281 for revision 1.2)
   * - hold at the slow and fast corners
     - slack >= 0
     - +0.092 ns at the fast corner, +0.236 ns at the slow corner
   * - clock-pin slew at the typical corner
     - 150 ps
     - 54.7 ps
   * - link registers against the mean clock arrival
     - 0.1 ns
     - 0.084 ns slow, 0.061 ns fast, and the ``reg_irq`` register 0.005 ns from the ``reg_clk`` mean (``scripts/clock_report``)
   * - SRAM clock lead over the register sinks
     - about 0.8 ns slow, 0.4 ns or more fast
     - 1.185 ns slow, 0.492 ns fast (``scripts/clock_report``)
   * - throughput at the peak workload
     - 8 output samples per 32 cycles
     - 8.0
   * - latency, last subband to first output
     - 160 cycles
     - 74 cycles
   * - size
     - about 31,000 cells
     - 25,557 cells in the synthesis of the patched RTL (the equivalence reference), 31,466 placed cells as in revision 1.2, with 832 spare and tie cells, 15 macros and 50,958 decap cells
   * - outline, die aspect
     - 1.6:1, long side east-west
     - 1.600:1 (1814.40 x 1134.00 um, 2,057,530 um2)
   * - starting utilization
     - 53%
     - 52.9% at the floorplan (``doc/floorplan.rst``), 56.0% in revisions 1.2 and 1.3, decap not counted
   * - static IR drop per rail at 1.25 times the peak power
     - 2%
     - 0.23% VDD, 0.29% VSS at 1.25 times 31.3 mW (``scripts/grid_current.py``)
   * - supply current density at 1.25 times the peak power
     - 70% of the LEF's DC limit
     - 30.5% worst segment (a decap cell's VSS finger), 5.6% worst tap, 8.37 mA largest tap (``scripts/grid_current.py``)
   * - layers
     - signals Metal1 to Metal5, nothing on TopMetal2
     - routing passes, no shape above TopMetal1, TM2.bR clean (``scripts/check_topmetal2.py``)
   * - global-route overflow before detailed routing
     - 0 tracks at the kept adjustments
     - 0 tracks in release 1.0 after its congestion ECO, and 0 in the incremental global routes of revisions 1.1, 1.2 and 1.3, counted from the router's stored markers; detailed routing ends with no violation in all four
   * - scan
     - eight chains, every flop
     - 3,507 scan flops, chains 0 and 2 of 488, five of 487 and one of 96, each shifts its pattern through; the 102 unused spare flops are on no chain (``scripts/scan_shift_sim``)
   * - memory BIST on the final netlist
     - all 15 macros pass
     - the ``test=mbist`` run passes on the final netlist from three random starts and from all ones (gatesim)
   * - DRC and LVS
     - no marker, no waiver
     - drc 3 of 3, lvs 12 of 12
   * - coverage and mutants
     - 90% of lines and branches, 85% of 30 and 70% of 20 mutants
     - 98.7% of lines, 97.3% of branches, mutants 28 of 30 and 19 of 20; the seven hand-made mutants of revision 1.3 each fail a bench run (``tb/README.rst``)
   * - revision 1.3 against the revision 1.2 layout (frozen check)
     - metal only: no cell added, removed, moved or resized, base layers, placement, outline, pins and pin order kept with no exception, rerouted nets within the recorded bound
     - 0 added, 0 removed, 0 moved, 0 resized, 55 nets rerouted (bound 92); the GDS comparison finds no layer below Metal1 changed and names the changed masks Metal1 to Metal5 and Via1 to Via4 (``scripts/compare_gds_layers.py``)
   * - spare cells in revision 1.3
     - used spare inputs off their tie nets, unused spares tied, every changed net at most 8 loads
     - 18 of 624 spare cells used in clusters 2 and 12, 606 left tied, 46 changed nets with 8 loads at most (``scripts/check_spares.py``)
   * - decap in revision 1.3
     - no filler or decap cell changed; clear runs that the router left are reported
     - every filler and decap cell as in revision 1.2, 1.693 nF, longest clear filler run 3 sites (``scripts/check_decap_fill.py``)
   * - earlier revisions
     - each signed off at its own targets
     - release 1.0, revisions 1.1 and 1.2 rebuild and sign off unchanged (``doc/releases.rst``)

Closed and open at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is what ``README.rst`` listed at release 1.3, word for word.


Closed: ``SIGNOFF PASS`` of the sign-off command for release 1.0 and revisions 1.1, 1.2 and 1.3 (function, equivalence, crossings, timing, clocks, electrical limits, placement, routing, antennas, power grid and drop, DRC, LVS, coverage, mutants, frozen check); the own checks (``doc/signoff_checks.rst``) pass 7 of 7, 8 of 8, 10 of 10 and 11 of 11 on 1.0, 1.1, 1.2 and 1.3 and fail on their bad inputs (26 of 26, ``make check-bad`` on the working build after the release); every target is met. Revision 1.3 met timing in metal alone at its first layout run.

Open, in brief (full wording for 1.0 to 1.2: ``doc/releases.rst``, Closed and open at release 1.2):

* 1.3: the new term reaches the level one ``clk`` cycle after the other bits, so the level can be low for one ``clk`` cycle (``reg_irq`` for one ``reg_clk`` cycle) when another enabled term falls as it rises; documented in ``doc/interface.rst``, not checked by the bench.
* 1.3: the plan's slack estimates were 0.2 to 0.55 ns optimistic, and the level register keeps +0.292 ns against the plan's +0.837 ns (``runs/14_revision_1_3.rst``).
* 1.3: the bench's earliest-rise check of the new term comes from the interface's description of the registered term; no mutant of a term one cycle late was built; the drop sweep and resets in a drop stream do not run under the latency model; no four-state run of the new runs (``tb/README.rst``, Revision 1.3).
* 1.3: the random simulation that checked the spare mapping against the patched RTL before the run was by hand; sign-off's equivalence is the proof.
* No target: overflow, the last, was cleared by the congestion ECO (``runs/10_readback.rst``); ``signoff/pending`` is gone.
* Three mutants survive, each argued equivalent at every port (``tb/README.rst``).
* 1.1: of two surviving interrupt mutants, the late level fails only under the simulation-only latency model (in ``rtl/sfb_sync2.sv`` behind a define, run in the coverage check only, without the input-errors run); the early acknowledge is argued equivalent at the ports.
* 1.1: ``reg_irq`` pin 0.5 um outside the south-pin region; 14 ECO gates up to 200 um from their nets, three on the worst setup path.
* 1.2: decap is an oxide upper bound (91% simulated); the clear-site query leaves out 15,445 Metal1 patches; the first rerouted-net bound (100) was missed (109); ``reg_clk`` nets with room up to 1,760 um from far clusters; spare flops' clocks tied, so untimed.
* Weakness: 136 hold buffers since the readback register (8 before), put down to the clock tree with no path traced; hold met.
* Not run: the kit's density rules, fill being the chip's (Metal2 to Metal5 below the 35% minimum, the chip's fill must add metal; ``doc/releases.rst``, Metal density); the kit's extra DRC rules in the release runs, above 10,000 cells (``make signoff`` ran them, passed); timing inside the SRAMs (Liberty views); timing, LVS and sign-off of the decap trial layouts.

Release 1.2
-----------

Revision 1.2 gives the chip the block's on-die decoupling and makes the next late change possible in metal alone. It is a scripted stage on the routed database of revision 1.1 (``eco/decap_spare.tcl``, ``eco/README.rst``), with the design, synthesis and constraints of revision 1.1. The stage finds the filler sites that no signal Metal1 or Via1 comes near, places 52 clusters of 12 spare cells and 4 tie cells there in a pattern derived from the floorplan's bands, fills every other clear run with decap cells, and routes the 208 tie nets incrementally. No cell of revision 1.1 moves or changes master. A trial on release 1.0 settled why the release flow left decap out: decap placed before the detailed route passes the kit's whole DRC deck, and only decap dropped into a routed layout without a clearance breaks M1.b (``runs/12_decap_trial.rst``).

The whole ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit 72733c6, in a checkout with an empty build folder, rebuilt release 1.0, revision 1.1 and revision 1.2 and gave ``SIGNOFF PASS sfb: 29 passed``, ``SIGNOFF PASS sfb_1_1: 30 passed`` and ``SIGNOFF PASS sfb_1_2: 30 passed``, with the own checks 7 of 7, 8 of 8 and 10 of 10 (``runs/13_revision_1_2.rst``). The frozen check of revision 1.2 found 832 cells added (all ``spare_*``), none removed, moved or resized, and 317 nets rerouted (the 208 new tie nets and 109 nets of revision 1.1) against a bound of 416 recorded before the run.

.. list-table::
   :header-rows: 1

   * - revision 1.2
     - figure
   * - decap
     - 35,575 ``sg13g2_decap_8`` and 15,383 ``sg13g2_decap_4`` in 310,557 sites, 1.693 nF (oxide upper bound), 112 mV of droop if it alone supplied one ``clk`` cycle's 189.4 pC at the peak workload; no run of four or more clear sites holds filler alone
   * - spare cells
     - 52 clusters of 12 spare and 4 tie cells, 832 cells, 2.64% of the 31,466 standard cells, every cell within 145.4 um of a cluster's centre, 208 tie nets of at most 8 loads
   * - timing and power
     - setup +0.281 ns and hold +0.092 ns, 31.29 mW with 34 uW of decap leakage
   * - hand-off
     - the set of revision 1.1 plus ``sfb_spare_cells.csv``, ``sfb_spare_reach.csv`` and ``sfb_decap.csv`` (``doc/integration.rst``, Revision 1.2)

Release 1.2 is commit 80c6a40. A fresh clone of it, with an empty home folder and an empty build folder, ran ``make signoff handoff`` in 52 min and gave ``SIGNOFF PASS sfb: 30 passed``, ``SIGNOFF PASS sfb_1_1: 31 passed`` and ``SIGNOFF PASS sfb_1_2: 31 passed`` with the record check, the own checks 7 of 7, 8 of 8 and 10 of 10, the final DEFs of the recorded run for all three and the whole hand-off set. ``signoff run signoff/sfb_1_2.toml --release`` then gave ``SIGNOFF PASS sfb_1_2: 31 passed`` in 11 min, leaving out the kit's extra DRC rules as it does above 10,000 cells; the ``make signoff`` run of the same build ran them and passed. CI in a fresh clone of commit 8935158, which changes only a comment of ``.ci/run``, passed 7 of 7 steps in 454 s (``runs/13_revision_1_2.rst``). The commits after 80c6a40 change only that comment, documents and ``runs/``.

Revisions 1.0 and 1.1 still rebuild from the same checkout: ``make signoff`` rebuilds and signs off all three in turn, and ``make handoff-1.1`` and ``make handoff-1.0`` write the earlier sets. Two files of the release changed, neither in what it builds. ``rtl/sfb_sync2.sv`` holds the synchronizer's simulation-only latency model behind a define, and synthesis writes the same netlist as before, byte for byte. The comment in ``flow/route.tcl`` now says what the M1.b trial found, and the release GDS is as it was (sha256 edcb45a8d6b4).

The picture in ``README.rst``, ``runs/sfb_1_2_layout.png``, is drawn from the final layout of revision 1.2 by ``make spare-image`` (``scripts/layout_picture.py``): the SRAMs in grey-blue, the standard cells coloured by unit, the decap cells in sand under them, the 832 spare and tie cells of the 52 clusters in black, the TopMetal1 straps as blue outlines and the Metal5 straps as thin dark lines. ``runs/sfb_1_1_layout.png`` is revision 1.1 and ``runs/sfb_layout.png`` release 1.0.

Release 1.1
-----------

Revision 1.1 adds ``reg_irq``, a level on ``reg_clk`` that is high while any enabled bit of ``ERR`` or of the new ``EVENT`` register (swap done, block lost) is set, with its enables in ``IRQ_ENABLE`` and the ID 0x5FB0_0002 (``doc/interface.rst``, Revision 1.1). It is made as a block owner changes a released block: ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` stay as released, and the change is the patches in ``eco/``, which make applies to a copy. The ECO stage synthesizes the patched RTL, copies the changed registers' cones into the release 1.0 final database, sweeps the dead gates, places the new cells in free sites beside their logic with every release cell fixed, hangs the new flops on buffers of their own, appends them to the scan chains, adds the pin and its port buffer, and routes the changed nets again (``eco/README.rst``).

The whole ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit af0bca1 rebuilt release 1.0 and the ECO on it and gave ``SIGNOFF PASS sfb: 29 passed`` and ``SIGNOFF PASS sfb_1_1: 30 passed``, with the own checks 7 of 7 on release 1.0 and 8 of 8 on revision 1.1. The frozen check found 280 cells added, 80 removed, none moved or resized, and 758 nets rerouted against a bound of 958 recorded before the run (``runs/11_revision_1_1.rst``). ``doc/integration.rst`` gives what changed for the chip.

Release 1.1 is commit 12e977a. A fresh clone of it ran ``make signoff handoff``, which gave ``SIGNOFF PASS sfb: 30 passed`` and ``SIGNOFF PASS sfb_1_1: 31 passed`` with the record check, the own checks 7 of 7 and 8 of 8, the same final DEF and GDS for both revisions and the whole hand-off set, and ``signoff run signoff/sfb_1_1.toml --release`` then gave ``SIGNOFF PASS sfb_1_1: 31 passed`` (``runs/11_revision_1_1.rst``). The commits after 12e977a change only ``README.rst``, ``runs/`` and ``tools/log_excerpts.rst``.

Release 1.0 still rebuilds from the same checkout: ``make gds`` builds it alone, ``make signoff`` signs it off with ``signoff/sfb.toml`` before the ECO, and ``make handoff-1.0`` writes its hand-off set into ``build/handoff_1_0/``.

Release 1.0
-----------

The RTL was frozen at commit c127ebe (``DCT_LANES`` = 8) and has changed once since, at commit f6dc179, with its reason from the congestion report: the register port registers the upper band's memory word before it crosses the macro spine (``doc/design_review.rst`` C6, ``runs/10_readback.rst``). The die is 1814.40 x 1134.00 um and the core 1776.00 x 1111.32 um. The routing stage ends with a congestion ECO that cleared the last track of global-route overflow (``runs/10_readback.rst``). The whole ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on commit 2f75505 gave SIGNOFF PASS (29 passed) and the project's own checks 7 of 7, with every target of the project met. Release 1.0 was rebuilt from a fresh clone of commit 3a288ec by ``make signoff handoff``, which gave ``SIGNOFF PASS sfb: 30 passed`` with the record check and the own checks 7 of 7, and ``signoff run signoff/sfb.toml --release`` on the same build gave ``SIGNOFF PASS sfb: 30 passed`` (``runs/09_release.rst``). The clean build's final DEF and GDS are those of the recorded run.

Metal density
-------------

The kit's density rules are not run on the block. Fill is the chip's: it fills every layer over the whole die at once, and a block filled on its own would fix metal that the chip's routing and fill may need. ``scripts/metal_density.py`` measures the block's metal from the final GDS so that the chip's fill can be planned: Metal1 35.6%, Metal2 15.6%, Metal3 18.6%, Metal4 17.3%, Metal5 15.6%, TopMetal1 38.6% and TopMetal2 0% of the die in revision 1.2. The decap cells' Metal1 raised Metal1 from 26.1% in revision 1.1 (26.0% in release 1.0), and the other layers stayed as they were. The lowest and highest 800 um windows are in ``doc/signoff_checks.rst``. Metal2 to Metal5 lie below the deck's 35% minimum, so the chip's fill must add metal on those four over the block.

Closed and open at release 1.2
------------------------------

Signed off by the sign-off command, for release 1.0 and for revisions 1.1 and 1.2: function, equivalence, crossings, timing in every mode at both corners, clocks, electrical limits, placement, routing, antennas, the power grid and static drop, DRC, LVS, coverage and mutants, and for each revision the frozen check against the layout before it. Equivalence compares the netlists of both revisions with the resynthesized patched RTL. The project's own checks (``scripts/signoff_checks``, with ``--eco`` for revision 1.1 and ``--spare`` for revision 1.2, ``doc/signoff_checks.rst``) cover the scan shift, the four-state reset, the grid current per tap and segment at 1.25 times the peak power, the clock report, TopMetal2, the metal density and the hand-off views with their ``clk`` and ``reg_clk`` arcs, and for revision 1.2 the decap fill and the spare clusters. ``make check-bad`` shows each of them failing on its bad input (17 of 17). Shift times ``scan_en`` and the capture cycle. The bench runs from random starts (seeds 1 to 6) and holds both resets low from time zero at gate level.

Open:

* No target of the project. Global-route overflow, the last target to close, went from 264 tracks at the first signed-off layout to 23 at the closure layout and 4 after the routing margin (more than thirty floorplan, grid, placement and routing changes, ``runs/07_closure.rst``, ``runs/08_route_margin.rst``). The register port's readback register took a quarter of the nets off the spine and left 1, and the routing stage's congestion ECO cleared it (``runs/10_readback.rst``). ``signoff/pending`` is gone.
* Three mutants survive, each equivalent at every port with its argument in ``tb/README.rst``.
* Revision 1.1: of the two hand-made mutants of the interrupt logic that survived its bench, the one that registers the level one cycle late fails the stop run under the synchronizer latency model (``SFB_SYNC2_LATENCY_MODEL``, a simulation-only model in ``rtl/sfb_sync2.sv``) for every seed tried, and the one that acknowledges in the write's own cycle is argued equivalent at the ports in ``tb/README.rst`` of the patched bench. The sign-off command runs the model's entries in its coverage check only, not in its bench check or at a release, and the input-errors run is left out of them because its same-cycle sweep needs the real synchronizer's fixed latency. The model sits in an RTL file behind a define, written without system tasks, which the design check refuses in RTL.
* Revision 1.1: the ``reg_irq`` pin stands 0.5 um east of the region that the release floorplan gave the south pins. 14 of the ECO's gates found free sites only up to 200 um from their nets' mean place, and the worst setup path (+0.282 ns, +0.281 ns in revision 1.2) runs through three of them (``runs/11_revision_1_1.rst``).
* Revision 1.2: the decap figure is an oxide-capacitance upper bound (a small-signal simulation of the cells gives 91% of it). The stage's clear-site query leaves out the 15,445 Metal1 patches of the routed database, which the decap-fill check reads and which change no clear site of revision 1.1. The first bound on rerouted revision 1.1 nets (100) was set before any run and missed (109), and the recorded bound is one net for each tie net. The ``reg_clk`` nets with room lie up to 1,760 um from the clusters far from the register port. The spare flops' clocks are tied, so the timer holds no path through them (``runs/13_revision_1_2.rst``).
* A weakness left as it is: since the readback register, the final DEF holds 136 hold buffers (the stage figures count 25 at the clock tree and 110 at global route) where the layout before held 8. They sit in front of the polyphase sample registers (25) and the history queue registers (18), which take the history memories' read data, in front of the ``sb_*`` link registers (24), and on scan paths. Both main groups hang on the clock tree of this layout (SRAM lead 0.491 ns at the fast corner against 0.471 ns, link registers up to 0.062 ns from the mean arrival against 0.018 ns), but no path was traced to confirm it. Hold is met at both corners (``runs/10_readback.rst``).
* Not run: the kit's density rules, since fill is the chip's (above). The release run left the kit's extra DRC rules out, as the sign-off command does above 10,000 cells, and the ``make signoff`` run of the same build ran them and passed. Timing inside the SRAMs rests on the kit's Liberty views. The decap trial's layouts on release 1.0 went through the kit's DRC deck but not through timing, LVS or the sign-off command (``runs/12_decap_trial.rst``).
