Revision 2.0
============

Revision 2.0 is the function of revision 1.3 built again from the RTL with the power patch (``rev2_0/rtl.patch``) and
the flow of ``rev2_0/flow``, to the plan in ``doc/revision_2_0.rst``. Every run below started from the committed
plan (commit cb4696c) and went into its own folder ``build/rev2_0/trial_*``, at 2 to 10 threads. The flow's figures
come from each stage's ``*_figures.txt``, the power and slack from the sign-off command's checks with
``-D layout=...`` on a routed trial. The bench of revision 2.0 is the locked bench of revision 1.3, run as revision
1.3 builds it, with no patch and no note of its own here beyond its results.

Trials
------

.. list-table:: Layout trials (flow figures; area in um2; setup at the slow corner, hold at the fast one)
   :header-rows: 1

   * - run
     - change against the run before
     - placed area
     - final area
     - setup, hold
     - hold cells
     - outcome
   * - baseline
     - revision 1.3 synthesis, release settings (``runs/16_revision_2_0_baseline.rst``)
     - 472,214
     - 488,769
     - +0.672, +0.036
     - 103
     - sign-off power 31.949 mW
   * - a
     - power patch; placer buffering off, synthesis buffers out, trees by location over 32 loads, skew 0.10 ns,
       clock buffers up to buf_8, chains by leaf
     - 481,369
     -
     - -2.545 at placement
     -
     - stopped twice: removing the buffers took the tied ``scan_out`` ports with them, then spare clusters sat on the
       rows of the link registers; both mended in the scripts
   * - b
     - as a, synthesis buffers kept
     - 482,796
     - 492,998
     - +0.826, +0.016
     - 61
     - setup repair after the tree resized 4,203 cells up from 63 failing ends; area over the baseline
   * - c, d
     - power recovery above 0.30 ns; placer buffering off (c) and on (d)
     - 477,490 / 474,299
     - - / 490,962
     - +0.447, +0.035 (d after the tree)
     -
     - recovery gave back 0 and 2,816 um2; the route stage's record failed on a hold miss of 0.029 ns, which the ECO
       stage mends, so that record now leaves timing to the ECO stage
   * - e, f
     - setup repair only where the margin is missed; placer buffering on (e), off with synthesis buffers out (f)
     - 474,299 / 475,768
     - 485,860 / 486,190
     - +0.379, +0.061 / +0.376, +0.067
     - 142 / 95
     - sign-off power 25.838 and 25.920 mW; sign-off slack of e +0.295 and +0.057 ns
   * - g, h, i
     - trees on the placement of e: skew 0.15 ns and buffers to buf_8, skew 0.20 ns, skew 0.10 ns with the stock list
     - (e)
     - 485,749 to 487,498 after the tree
     - +0.451 to +0.457
     - 12 to 25
     - 702 and 645 clock buffers against 950; the tree is not where the area is
   * - j
     - tie groups of 8, ``sg13g2_buf_1`` trees, hold margin 0
     - 472,319
     - 485,943
     - +0.550, +0.032
     - 90
     - the layout tool's repair still split the tie groups
   * - l, k
     - hold repair only on ends that miss the margin; placer on (l), off with synthesis buffers out (k)
     - 472,319 / 473,582
     - 485,033 / 487,738
     - +0.525, +0.004 / +0.460, +0.017
     - 9 / 6
     - hold cells solved
   * - m
     - placer off, synthesis buffers out, tie groups kept from repair, clock buffers up to buf_4, hold margin 0.02 ns
     - 469,371
     - 480,718
     - +0.585, +0.027
     - 31
     - sign-off power 25.189 mW, slack +0.503 and +0.030 ns
   * - p2
     - as m with synthesis buffers kept, scan ports keep their buffers when the chains are stitched again
     - 470,057
     - 479,087
     - +0.610, +0.024
     - 2
     - best area; the committed settings
   * - r, s
     - as p2 with trees over 16 and over 64 loads
     - 470,091 / 469,979
     - 479,306 / 482,569
     - +0.561, +0.041 / +0.693, +0.076
     -
     - no better
   * - t1, t2
     - trees on the placement of p2 with sink clusters up to 120 um across, and also a skew bound of 0.25 ns
     - (p2)
     - 481,908 / 479,221 after the tree
     - +0.594 / +0.606
     - 12 / 0
     - 660 um2 at most; left out
   * - u
     - as p2 with the stock clock buffers
     - (p2)
     - 479,481
     - +0.480, +0.036
     - 26
     - the committed settings: on sign-off's parasitics p2's small buffers put an output link register 0.139 ns from the
       mean arrival, u's 0.080 ns

Synthesis was tried with area first (``-goal area``, 1,050 um2 less at the same clock estimate, kept) and with a free
period at trade-offs of 1 and 0.3, which built faster and larger netlists (1,014,299 and 1,015,202 um2 with the
macros, against 994,759).

Three whole sign-off runs judged the routed trials. On the layout of the first committed settings (buffers up to
buf_4, synthesis buffers out) every check passed but three: ``electrical`` found four scan ports with no buffer,
because the chains stitched again after the tree had gone round the port buffers, ``goals`` found 481,150 um2, and
``record`` had no row yet. With the ports mended and synthesis buffers kept (p2) only ``goals`` (479,090 um2) and
``record`` failed, at 25.599 mW, +0.529 ns and +0.054 ns, but the own clock report put ``out_data_q[4]`` 0.139 ns
from the mean arrival at the slow corner. The stock clock buffers (u) mended that at 0.6 mW more power, and two own
checks found the last faults of the scripts: decap and fill had left the sites of the placement blockages empty, and
the route stage had removed the soft blockages of the channels, which the floorplan check wants to find. Both were
mended (commits f134db4 and 605ba05) before the release run, and the cells and wires stayed as they were.

Result
------

The figures below come from the whole sign-off run of ``signoff/sfb_2_0.toml`` on the working build of commit
f134db4 and the own checks after it, whose layout the release commit 605ba05 rebuilds with the same cells and wires.
All 29 checks that judge the layout passed, ``goals`` is open on cell area, and ``record`` waited for the recorded
run.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1.3
     - baseline
     - revision 2.0
     - goal
   * - ``power_mw``
     - 31.298
     - 31.949
     - 26.234
     - 28.2 or less, met
   * - ``cell_area_um2``
     - 488,841
     - 488,769 (flow)
     - 479,486
     - 464,000 or less, missed by 15,486 (``signoff/pending``)
   * - ``setup_slack_ns``
     - +0.275
     -
     - +0.388
     - +0.15 or more, met
   * - ``hold_slack_ns``
     - +0.092
     -
     - +0.028
     - 0 or more, met
   * - hold cells
     - 136
     - 103
     - 26
     - 40 or less, met

.. list-table:: Power by class against the plan (mW)
   :header-rows: 1

   * - class
     - revision 1.3
     - revision 2.0
     - change
   * - sequential
     - 13.802
     - 9.335
     - -4.467
   * - clock
     - 6.048
     - 5.637
     - -0.411
   * - combinational
     - 3.483
     - 3.312
     - -0.171
   * - macro
     - 7.964
     - 7.950
     - -0.014
   * - total
     - 31.298
     - 26.234
     - -5.064

The plan estimated 6.0 mW (5.85 mW from the power patch and 0.15 mW from the placer's buffering). The change came to
5.06 mW against revision 1.3 and 5.72 mW against the baseline. The gated flops gave 4.47 mW in the sequential class
and a little of the clock class, where the stock buffers that the port registers needed cost about 0.6 mW against the
buffers up to buf_4 (25.599 mW on p2).

.. list-table:: Cell area against the plan's budget (um2, ``scripts/buffer_census.py`` on the layout of u)
   :header-rows: 1

   * - class
     - budget
     - revision 2.0
   * - synthesis netlist with scan flops
     - 423,981 (synthesis buffers out)
     - 430,018 as synthesized, synthesis buffers kept
   * - spare clusters
     - 13,114
     - 13,114
   * - everything the flow adds
     - 26,350
     - 36,354
   * - total
     - 463,445
     - 479,486

The netlist came out 6,037 um2 over its budget because the synthesis buffers stayed (removing them cost more in
repair, trials f, k and m against e, l and p2). The flow's cells came out 10,004 um2 over: the clock tree took 12,594
um2 in 620 cells against 7,650, design repair 9,377 against 8,000, the setup repair after the tree 6,434 um2 in 959
cells (named ``rebuffer*``, which the census files under the placer's name) against 1,500, the trees of ``scan_en``,
``test_mode`` and the resets 8,216 against 5,000, and the tie cells 3,121 against 2,600.

Clock tree and hold
-------------------

On sign-off's parasitics the ``clk`` tree has an insertion of 2.233 ns at the slow corner and 0.975 ns at the fast one,
with a skew of 0.235 and 0.193 ns over 3,441 sinks. The SRAM lead is 1.312 ns slow and 0.541 ns fast, over the 0.4 ns
target at the fast corner that governs. The port registers stand within 0.080 ns of the mean arrival (0.1 ns allowed)
and the ``reg_irq`` register 0.003 ns from the ``reg_clk`` mean (``scripts/clock_report``).

.. list-table:: The 26 hold cells by cause (``scripts/hold_trace.tcl`` at the fast corner on sign-off's parasitics)
   :header-rows: 1

   * - group
     - cells
     - mean slack without them (ns)
   * - ``sb_*`` link registers (input delay 0 against a capture 0.915 ns late)
     - 18
     - +0.008
   * - scan shift between clock leaves
     - 7
     - +0.096
   * - other
     - 1
     - +0.118

The chains stitched again by clock leaf took the scan group from 50 cells in revision 1.3 to 7. The SRAM read data into
the polyphase lanes needs none now.

Bench, coverage and mutants
---------------------------

The revision 2.0 bench is the locked revision 1.3 bench. Sign-off's bench check passed 16 of 16 items, coverage was
98.77% of lines and 97.48% of branches, and the mutant check caught 28 of 30 and 19 of 20. Gate simulation passed 24
of 24. ``make rev2_0-mutants`` ran every hand-made mutant of revisions 1.1 and 1.3 with the power patch through the
12 bench runs and the 8 latency-model runs (``scripts/hand_mutants``); each fails at least one run, and the
unchanged copy passes all 20. ``irq_level_one_cycle_late`` changes a line that the revision 1.3 patch rewrites, so
its port onto that patch runs instead (``tests/cases/rev2_0_mutants``); it fails the three latency-model stop runs.
``irq_ack_in_write_cycle``, which the 1.1 bench could not tell from the design, now fails five latency-model runs,
with and without the power patch.

Not run or open
---------------

* The cell-area goal is missed after three attempts and stays in ``signoff/pending``.
* The power figures of the trials are sign-off's on each routed trial. The flow's own estimate was recorded for the
  baseline only, since its flop power differs from sign-off's by a factor (``runs/16``), and the trials were judged
  on sign-off's check instead.
* The SRAM lead at the slow corner (1.312 ns) is 0.5 ns over the 0.8 ns that the slow target names. Only the fast
  target binds by the plan.
* The power patch's savings per group were not measured one by one, only in total.

Release run
-----------

A fresh clone of the release commit 605ba05, with an empty home folder and an empty build folder, ran
``make signoff handoff THREADS=10 SIGNOFF_FLAGS=--record`` in 99 min. Its verdicts and own checks:

::

   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed
   SIGNOFF PASS sfb_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   8 passed, 0 failed
   SIGNOFF PASS sfb_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   10 passed, 0 failed
   SIGNOFF PASS sfb_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   11 passed, 0 failed
   SIGNOFF OPEN sfb_2_0 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   13 passed, 0 failed
    release: sign-off exit 0, own checks exit 0; eco: sign-off exit 0, own checks exit 0; spare: sign-off exit 0, own checks exit 0; rev13: sign-off exit 0, own checks exit 0; rev20: sign-off exit 0, own checks exit 0; release GDS check exit 0

The final DEF of revision 2.0 equals that of the working build, its figures equal those above, and the GDS of
revision 2.0 has the sha256 9902f41c3ac6. The mutant check of this run caught 29 of 30 and 19 of 20. ``--record``
added the ``sfb_2_0`` rows to ``runs/signoff.csv``.

``signoff run signoff/sfb_2_0.toml --release`` on the same clone, 11 min::

   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL sfb_2_0 (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The release bars take the open cell-area row as a failure. It left out the kit's extra DRC rules, as it does above
10,000 cells; the ``make signoff`` run ran them and passed.

Sign-off excerpt
----------------

The verdict lines of the whole run on the working build of commit f134db4 (``signoff run signoff/sfb_2_0.toml -j 10``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  frozen       4 of 4 items passed, 116 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  placement    3 of 3 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  crossings    14 of 14 items passed, 317 s
   PASS  grid         7 of 7 items passed, 319 s
   PASS  bench        16 of 16 items passed, 319 s
   PASS  lvs          12 of 12 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   28 of 28 items passed, 623 s
   PASS  corners      15 of 15 items passed, 624 s
   PASS  slack        60 of 60 items passed, 624 s
   PASS  coverage     3 of 3 items passed, 625 s
   PASS  macros       15 of 15 items passed, 700 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  constrained  26 of 26 items passed, 730 s
   PASS  clocks       24 of 24 items passed, 730 s
   PASS  exceptions   3 of 3 items passed, 730 s
   PASS  sdc          33 of 33 items passed, 730 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  rtl          7 of 7 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1251 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        6 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sfb_2_0 (not signed off): 29 passed; failed: record; open: goals; not applicable: rebuilt, levels, faults
