Revision 2.1 plan
=================

Revision 2.1 is the function of revision 2.0 closed at a ``clk`` period of 6.666 ns (150 MHz) at the slow corner.
For the chip it is a drop-in on the faster clock: the outline (1814.40 x 1134.00 um), the pins in their places and
order, the ten taps and the grid, the ports, registers and ID (0x5FB0_0003) all stay. The ``sb_*``, ``out_*`` and
register-port delays stay in nanoseconds, the test ports get half the new period, and the crossing limit drops from
7.0 to 6.4 ns. This plan rests on the re-timing census of the released revision 2.0 layout at 6.666 ns
(``runs/19_revision_2_1_census.rst``) and on synthesis of the candidate sources at 6.666 ns. One placement and
clock-tree run of the candidate netlist was started before this plan was committed; its routing was stopped, and
the run record says what it showed.

.. list-table:: Goals, on the sign-off command's figures
   :header-rows: 1

   * - figure
     - revision 2.0 at 137.5 MHz
     - revision 2.0 layout at 6.666 ns (census)
     - revision 2.1 goal
   * - ``setup_slack_ns``, worst mode, slow corner
     - +0.349
     - -0.258
     - +0.14 or more (2% of the period, rounded up)
   * - ``hold_slack_ns``
     - +0.022
     - +0.022
     - 0 or more
   * - ``power_mw``, peak workload
     - 25.22
     - about 27.5 (scaled)
     - 31.3 or less
   * - ``cell_area_um2``
     - 449,726
     -
     - 488,841 or less

Timing
------

The census found four groups under +0.14 ns, all register to register in ``clk`` and all at the slow corner in
func and mbist. The next groups are the merge stage (+0.157 ns), the polyphase lanes from their own sample
register (+0.229 ns) and the history write-back (+0.336 ns). The SRAM reads and writes, the ports, ``scan_en``,
shift and the crossings keep more than 0.6 ns.
Every failing group is logic-bound: its wire delay is under 0.17 ns, while the cells take 5.4 to 5.6 ns at depths
of 11 to 34. The clock costs each of them about the same, 0.18 to 0.22 ns of skew against the path and 0.37 to
0.41 ns of derate on the clock branches and the data.

Synthesis for revision 2.0 counted neither. Its estimate assumes no derate and no skew, and with area first it
builds each stage just to the period that it sees. At 6.666 ns the revision 2.0 sources meet the estimate by
+0.025 ns on the lane product, which the census shows at -0.258 ns in the released layout. The
first change is therefore to the synthesis estimate of revision 2.1 (``tools/synth_2_1.tcl``): a derate of 5% and a
skew of half the estimated tree latency. With these, and the timing patch below, the latest lane product path arrives at 5.561 ns against 6.240
ns before, 0.68 ns earlier. On the revision 2.0 sources the two figures cost 2,961 um2.

.. list-table:: Changes by path group, with the gain each needs (to +0.14 ns, plus 10% for estimate error)
   :header-rows: 1

   * - group (census worst, endpoints under +0.14)
     - change
     - estimated gain
     - needed
   * - DCT broadcast to lane product (-0.258 ns, 79)
     - synthesis with derate and skew; a copy of the broadcast sample for each pair of lanes
       (``rev2_1/timing.patch``, 48 flops), so that each copy drives 32 multiplier inputs in place of 128
     - 0.68 ns (synthesis estimate) + 0.2 ns (two buffer levels less)
     - 0.44 ns
   * - BIST compare (-0.169 ns, 1)
     - the injection select decoded into a register at each collar (15 flops); the path then starts beside the
       macro, as the compares of registered read data do, which keep more than 1 ns
     - 1.0 ns (the register port's wire and the 5-bit decode leave the path)
     - 0.34 ns
   * - DCT broadcast to accumulate (-0.019 ns, 5)
     - a start flag for each DCT lane (7 flops more), so that each drives the 36 select inputs of its own lane
       in place of 288
     - 0.3 ns (buffer levels) + synthesis
     - 0.18 ns
   * - tap RAM to polyphase lane product (+0.047 ns, 6)
     - synthesis with derate and skew (the same lane module as the DCT lanes)
     - 0.5 ns
     - 0.10 ns
   * - merge stage (+0.157 ns, 0)
     - synthesis with derate and skew; no pipeline stage
     - 0.3 ns
     - none

The candidates of the lane product stage were compared in synthesis at 6.666 ns with the same estimate figures.

.. list-table:: Lane product candidates (synthesis at 6.666 ns, netlist at the floorplan with scan flops)
   :header-rows: 1

   * - candidate
     - netlist (um2)
     - flops
     - latest lane path arrives (estimate)
     - chosen
   * - one product register, broadcast copies for pairs of lanes (``rev2_1/timing.patch``)
     - 412,683
     - 3,321
     - 5.561 ns
     - yes
   * - the two partial products of revision 1.3 with the three-word accumulate, on top of it
     - 431,490
     - 3,481
     - 5.564 ns
     - no
   * - a carry-save pair
     - not built
     -
     -
     - no

The partial products cost 18,807 um2 and gain nothing in the estimate, because synthesis builds the smaller stage
just as close to the period. A carry-save pair would need the reduction tree written out by hand and gives up the
synthesis's own choice of multiplier, for the same reason. Neither adds a cycle, so ``POLY_DELAY`` stays at 49 (the
last history write of pass P at cycle 32P + 50, its first read at 32P + 51). No change adds latency, and the block
schedule, every port's cycle behavior and the register map stay. The injection register delays a change of
``MBIST_INJECT`` by one ``clk`` cycle, which is far below the register port's own crossing. As in revision 2.0, every
SRAM's read data goes straight into a register in its wrapper beside the macro, with nothing in front of it, in
function and in memory test, and the BIST collar compares that registered data.

Area
----

The core is 1,973,704 um2 and the macros take 616,098 um2. The floorplan check wants a starting utilization of 52%
to 54%, so the netlist with scan flops may reach 436,588 um2 beside the 13,114 um2 of spares.

.. list-table:: Cell area by class at the floorplan, um2 (``rev2_1/netlist_area.py``)
   :header-rows: 1

   * - netlist
     - flops
     - clock gates
     - buffers and inverters
     - ties
     - logic
     - total
   * - revision 2.0 at 7.272 ns (release)
     - 206,452
     - 4,719
     - 20,140
     - 15
     - 171,307
     - 402,632
   * - revision 2.0 sources at 6.666 ns, revision 2.0 synthesis
     - 206,452
     - 4,719
     - 20,519
     - 15
     - 173,760
     - 405,464
   * - revision 2.0 sources at 6.666 ns, with derate and skew
     - 206,452
     - 4,719
     - 21,013
     - 15
     - 176,227
     - 408,425
   * - revision 2.1 (timing patch, derate and skew)
     - 210,897
     - 4,719
     - 19,962
     - 15
     - 177,091
     - 412,683

Revision 2.1 starts at 52.79%, 23,905 um2 under the ceiling. The flow added 47,094 um2 to revision 2.0 (spares
included), so the cell area should land near 460,000 um2, 29,000 um2 under the goal of 488,841 um2. Faster repair
at the shorter period may add more; the goal leaves room for 76,000 um2.

Clock tree
----------

The tree stays as in revision 2.0: clusters of at most 8 sinks, the SRAM clock pins on a branch of their own, and
the register tree delayed by lead buffers until the SRAMs lead by about 1.4 ns at the slow corner and at least
0.4 ns at the fast one. In revision 2.0 the ``clk`` insertion was 2.1 to 2.4 ns at the slow corner, and the 5%
derates on both branches with the common-path credit cost the failing groups 0.37 to 0.41 ns. That is why the
synthesis estimate now counts them.

The SRAM lead helps reads and costs writes. A write must meet setup of up to 0.97 ns at the macro, so from 6.666
ns less the 1.4 ns lead and 0.22 ns of uncertainty, 4.08 ns remain, and the 5% derates on the register branch
(about 2.2 ns), the SRAM branch (about 0.8 ns) and the data path leave about 3.7 ns for clock to output, logic and
wire. The census shows the SRAM writes at +0.621 ns and the reads at +0.747 ns with revision 2.0's lead of
1.436 ns, so the lead stays. The link registers stay within 0.1 ns of the mean arrival (revision 2.0: 0.080 ns),
and hold is repaired as in revision 2.0, padding only the ends that miss. The census shows hold unchanged by the
period (+0.022 ns on the ``sb_*`` inputs).

Power
-----

Revision 2.0 took 25.22 mW at 137.5 MHz: flops 8.54, clock 5.33, combinational 3.39 and macros 7.95 mW. Scaled by
the clock, 27.51 mW. The 70 added flops (2% of the flops) and about 2.5% more logic add about 0.3 mW, for an
estimate of 27.8 mW against the goal of 31.3 mW. This is an estimate from the revision 2.0 breakdown, not a
measurement.

Flow
----

Revision 2.1 runs the floorplan, grid and placement scripts of revision 2.0 unchanged, with its own netlist and
constraints, and has its own clock-tree, routing and ECO stages in ``rev2_1/flow``. These record every cell that a
repair step inserts in ``inserted_cells.tsv``, so that hold cells are counted by the step that put them in. Setup
repair still runs only where the margin is missed, and the ECO stage on the routed database takes the last misses.
