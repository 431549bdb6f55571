Revision 2.1 re-timing census
=============================

Before any change we timed the released revision 2.0 layout at the new period. ``make rev2_1-census`` reads
``build/rev2_0/layout/final.odb`` with sign-off's parasitics of the revision 2.0 run (``build/signoff/sfb_2_0``,
slow and fast corner) and the constraints of revision 2.1 (``clk`` at 6.666 ns in func and mbist, the crossing
limit at 6.4 ns), one mode and one corner a session, with the 5% derates of the SDC. ``rev2_1/census.tcl`` writes
every setup endpoint under +1 ns and every hold endpoint under +0.14 ns, each split into clock arrivals, the
common-path credit, clock to output, cell and wire delay, depth and largest fanout, and ``rev2_1/census.py`` groups
them. At 7.272 ns the same script finds no setup endpoint under +0.14 ns, as the release's +0.349 ns says.

Setup
-----

Shift mode has no setup endpoint under +1 ns. Func and mbist give the same rows; the func rows at the slow corner:

::

  group                                            n   neg  worst   skew    crpr   ocv    clk-q  cell   wire   depth  fanout
  DCT broadcast -> DCT lane product                79  50   -0.258  -0.192  0.117  0.406  0.608  5.644  0.042  24     6
  BIST compare                                     1   1    -0.169  -0.222  0.153  0.365  0.527  5.502  0.162  11     3
  DCT broadcast -> DCT accumulate                  5   2    -0.019  -0.195  0.117  0.393  0.372  5.603  0.067  34     8
  u_tap_ram -> polyphase lane product              6   0    +0.047  -0.221  0.136  0.372  0.520  5.414  0.037  25     8
  merge -> merge                                   0   0    +0.157  -0.181  0.117  0.384  0.554  5.308  0.020  27     7
  polyphase lane sample -> polyphase lane product  0   0    +0.229  -0.189  0.189  0.313  0.414  5.411  0.024  29     8
  u_engine.u_history -> u_engine.u_history         0   0    +0.336  -0.281  0.117  0.367  0.613  4.676  0.167  10     8
  SRAM wrapper u_mod_ram1 -> DCT lane product      0   0    +0.402  -0.189  0.117  0.371  0.543  4.796  0.119  16     6
  polyphase accumulate -> polyphase accumulate     0   0    +0.421  -0.214  0.208  0.287  0.483  5.174  0.023  24     8
  u_engine.u_dct -> DCT broadcast                  0   0    +0.520  -0.268  0.153  0.331  0.974  4.404  0.096  11     8
  u_regport_core -> u_regport_core                 0   0    +0.545  -0.185  0.153  0.325  0.340  4.922  0.119  13     8
  u_engine.u_scheduler -> u_engine.u_scheduler     0   0    +0.563  -0.223  0.206  0.279  0.460  5.014  0.028  20     8
  polyphase accumulate -> u_engine.u_polyphase     0   0    +0.565  -0.273  0.117  0.361  0.418  4.905  0.037  26     6
  SRAM write                                       0   0    +0.621  -1.486  0.000  0.340  0.340  3.335  0.139  7      4
  other port                                       0   0    +0.688  +2.168  0.000  0.463  5.705  1.507  0.117  2      1
  u_input_link -> u_input_link                     0   0    +0.719  -0.221  0.117  0.360  0.411  4.812  0.064  18     8
  SRAM read                                        0   0    +0.747  +1.183  0.000  0.460  5.530  0.750  0.053  1      1
  sb_* link                                        0   0    +0.770  +2.117  0.000  0.466  7.110  0.344  0.001  1      1

``n`` counts endpoints under +0.14 ns and ``neg`` those under zero. ``skew`` is capture minus launch arrival (for a
port or an SRAM the launch is the input delay or the macro's clock, so the figure is large), ``ocv`` the derates'
share, estimated as 5% of the launch clock, clock to output and data delay and of the capture clock less ``crpr``.
The groups that the plan lists but that do not appear here (``out_*``, ``scan_en``, the crossings) have no setup
endpoint under +1 ns.

The four failing groups:

* Lane product of the DCT lanes: ``u_engine.u_dct.lane_sample_q[9]`` to ``g_lane[4].u_lane.product_q[30]``. The
  shared sample register drives the multipliers of all eight lanes, and the stage is the whole 16 by 16 product.
* BIST compare: ``u_regport_core.mbist_inject[1]`` to ``u_mod_ram1.bist_fail``, the injection select decoded and
  taken across the die into the compare. The compares of registered read data keep more than +1 ns.
* Accumulate of the DCT lanes: ``u_engine.u_dct.lane_first_sum_q`` to ``g_lane[2].u_lane.acc_q[35]``, the start
  flag that selects the restart value in all 288 accumulator bits.
* Lane product of the polyphase lanes from the tap RAM's read register: ``u_tap_ram.rdata[5]`` to
  ``u_engine.u_polyphase.u_lane0.product_q[30]``.

Hold
----

Hold does not move with the period. The fast corner has 64 endpoints under +0.14 ns in each mode, none under zero:
26 on the ``sb_*`` inputs (worst +0.022 ns), 15 on the other ports (+0.024 ns), 14 on ``out_*`` (+0.116 ns) and 9
between registers (+0.121 ns and more).

Synthesis at 6.666 ns
---------------------

``make rev2_1-census-syn`` synthesized the revision 2.0 sources at 6.666 ns with the revision 2.0 script. The
estimate's latest path is the DCT lane product, ``lane_sample_q[7]`` to ``g_lane[6].u_lane.product_q[28]``,
arriving at 6.240 ns, slack +0.025 ns. The estimate counts no derate and no skew (``derate 0``, ``skew 0`` in its
figures), which the census shows cost each failing group about 0.6 ns.

.. list-table:: Synthesis at 6.666 ns (area with the macros; netlist at the floorplan with scan flops)
   :header-rows: 1

   * - build
     - synthesis area (um2)
     - netlist (um2)
     - latest lane path arrives
   * - revision 2.0 sources, revision 2.0 synthesis at 7.272 ns (release)
     - 971,432
     - 402,632
     -
   * - revision 2.0 sources, revision 2.0 synthesis at 6.666 ns
     - 974,269
     - 405,464
     - 6.240 ns
   * - revision 2.0 sources, estimate with derate 0.05 and skew 0.3
     - 977,230
     - 408,425
     - 5.731 ns
   * - revision 2.0 sources, estimate with derate 0.05 and skew 0.5
     - 978,397
     -
     - 5.530 ns
   * - revision 2.1 sources (timing patch), derate 0.05 and skew 0.5
     - 980,466
     - 412,683
     - 5.561 ns
   * - the same with the partial products of revision 1.3 in every lane
     - 996,954
     - 431,490
     - 5.564 ns

The fourth build's netlist was overwritten before its area by class was taken, so that cell stays empty. The last
build took ``rev2_1/timing.patch`` and, in place of the single product register, the lane hunk of
``rev2_0/area.patch`` in reverse (``low_q`` and ``high_q`` with the three-word accumulate); it is not kept.

A layout run before the plan
----------------------------

The placement and clock tree of the revision 2.1 netlist (timing patch, derate 0.05, skew 0.5) ran once as
``build/rev2_1/trial_a`` before ``doc/revision_2_1.rst`` was committed, and its routing was stopped a minute in.
Its floorplan gave 412,683 um2 at 52.79%, and after the clock tree the flow's own estimate read +0.611 ns of setup
and +0.033 ns of hold, with an SRAM lead of 1.201 ns slow and 0.484 ns fast after three lead buffers and a ``clk``
insertion of 2.114 ns. The plan's figures do not rest on this run.
