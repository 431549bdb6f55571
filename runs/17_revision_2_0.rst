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
     - laypnr's repair still split the tie groups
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

Synthesis was tried with area first (``-goal area``, 1,050 um2 less at the same clock estimate, kept) and with a free
period at trade-offs of 1 and 0.3, which built faster and larger netlists (1,014,299 and 1,015,202 um2 with the
macros, against 994,759).
