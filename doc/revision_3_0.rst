Revision 3.0 plan
=================

Revision 3.0 is revision 2.1 laid out afresh for a column between the beam switch (north) and the converter
interface (south): the same ports, registers, ID (0x5FB0_0003), clock (``clk`` 6.666 ns) and modes, in a die 1.6
times as high as it is wide. Its RTL and constraints are those of revision 2.1 with two repairs
(``rev3_0/bist_entry.patch``, ``rev3_0/constraints.patch``). The memory BIST lets the register transfer in flight at
its entry finish, as ``doc/interface.rst`` asks, and the crossings of the register port keep their hold checks in
shift, where a capture cycle may pulse ``clk`` and ``reg_clk`` together. The netlist is synthesized from these
sources with the settings of revision 2.1. The ``sb_*`` pins move to the north edge, the
``out_*`` pins to the south edge, the register port, clocks, resets and test pins to the west edge with ``clk`` near
its middle, and no pin stands on the east edge. This plan derives the floorplan from the revision 2.1 netlist and
spares (``make rev3_0-plan``, ``rev3_0/plan_crossings.py``) and from a comparison of two candidates at placement and
global route (``runs/21_revision_3_0_floorplans.rst``). The two placement and global-route trials of that
comparison ran before this plan was committed; no detailed routing ran before it.

Outline (J1)
------------

Taps at kW/6 and TopMetal1 strap pairs at W/36 stay on the 0.48 um site grid only when the width W is a multiple of
17.28 um; the core is a whole number of 3.78 um rows, with x margins of at least 10.08 um. With the revision 2.1
netlist with scan flops (412,683 um2), spares (13,114 um2 in 2.1) and macros (616,098 um2), the width that 53% gives
(1135 um) is off the grid, and two dies qualify:

.. list-table::
   :header-rows: 1

   * - die (um)
     - x margins
     - rows
     - core (um)
     - utilization, 2.1 spares
     - die area (um2)
   * - 1123.20 x 1799.28
     - 13.44
     - 470
     - 1096.32 x 1776.60
     - 53.49%
     - 2,020,951
   * - **1140.48 x 1818.18** (chosen)
     - 19.20
     - 475
     - 1102.08 x 1795.50
     - 52.65%
     - 2,073,598

The larger die is taken: its 5.8 um of extra core width goes to the channels, which this outline is short of
(below), and its x margins are the release's. Aspect 1818.18 / 1140.48 = 1.5942, 0.36% from 1.6. Die area
2,073,598 um2 against the goal of at most 2,075,000 um2. The floorplan script checks the grid rules, the aspect
and the starting utilization (52% to 54%) and stops on a miss. With the 52 spare clusters of this outline
(below) the starting utilization is 52.65%.

Units and bands
---------------

Cell area by unit, flops at their scan size, traced on the revision 2.1 floorplan (``make rev3_0-plan``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
     - band
   * - DCT
     - 13,493
     - 193,620
     - 2
   * - merge and gain
     - 2,055
     - 46,024
     - 1
   * - polyphase
     - 3,063
     - 43,337
     - 3
   * - register port
     - 1,997
     - 37,017
     - 2 (west end)
   * - collars of the 15 SRAMs
     - 414
     - 26,291
     - beside their SRAMs
   * - input link
     - 1,116
     - 22,593
     - 1 (north-east)
   * - history
     - 841
     - 21,809
     - 3
   * - scheduler
     - 589
     - 11,583
     - 1 (beside the input link)
   * - BIST controller
     - 643
     - 7,996
     - 2 (west end)
   * - output link, resets
     - 97
     - 2,348
     - 4, 2

Bands, between the macro rows (heights between the macros, halos of 10 um inside them):

.. list-table::
   :header-rows: 1

   * - band
     - rows between
     - height (um)
     - area of rows (um2)
     - units planned (um2)
   * - 1
     - R1 and R2
     - 195.0
     - 193,000, with 80,000 beside R1 and R2
     - 86,800
   * - 2
     - R3 and R4
     - 418.0
     - 438,600, with 70,000 beside R3 and R4
     - 247,500
   * - 3
     - R5 and R6
     - 221.4
     - 222,000
     - 74,000
   * - 4
     - R6 and R7
     - 85.3
     - 72,000, with 40,500 beside R7
     - 5,300

Band 2 holds the DCT lanes between the two modulation memories and the register port, BIST controller and
resets at its west end beside their pins (J3). The middle of the west edge (y = 909 um) lies in band 2.

Left to itself, the placer took the scheduler to band 2 beside the DCT and the BIST controller to the west of band 3
beside the history banks (``runs/21_revision_3_0_floorplans.rst``). The scheduler's largest partner is still the
input link (93 nets against 31 to the DCT, on the revision 2.1 netlist), so global placement holds the named
registers of each unit in a fence, which goes again once the cells stand: the scheduler in the east of band 1
(x 900.00 to 1121.28 um, y 1560.00 to 1675.88 um) and the BIST controller in the west end of band 2, north of the
register-port pins (x 19.20 to 160.00 um, y 1095.00 to 1222.28 um). Their logic follows the registers.

Macro rows and channels (J2)
----------------------------

All macros R0 or MX, never rotated, so that their Metal4 supply pins run north-south under the Metal5 straps;
halos 10 um; 20 um between macros in a row; 18.9 um (five rows) between back-to-back rows. Chosen candidate B,
north to south:

.. list-table::
   :header-rows: 1

   * - row
     - orientation, pins face
     - macros, west to east
     - x (um)
     - y (um)
   * - R1, north edge
     - R0, band 1
     - merge map 0, merge map 1
     - 19.20 to 872.48
     - 1685.88
   * - R2
     - MX, band 1
     - frame buffer 0, frame buffer 1
     - 179.52 to 673.12
     - 1372.14
   * - R3, back to back with R2
     - R0, band 2
     - modulation 0
     - 179.52 to 964.00
     - 1232.28
   * - R4
     - MX, band 2
     - modulation 1
     - 179.52 to 964.00
     - 695.52
   * - R5, back to back with R4
     - R0, band 3
     - history 0, 1, 2
     - 179.52 to 929.92
     - 555.66
   * - R6
     - MX, band 3
     - prototype taps, history 4, 5
     - 120.00 to 1050.24
     - 215.46
   * - R7, south edge
     - MX, band 4
     - history 3, 6, 7
     - 19.20 to 769.60
     - 11.34

The nets that cross each row are counted on the revision 2.1 netlist by the units on either side
(``rev3_0/plan_crossings.py``): every net that a flop, an SRAM output or an input port drives, with pins north and
south of the row, SRAM pins at the band they face; plus 16 for the scan chains, which are stitched after placement.
Each channel is an opening of the row kept free of logic by a soft blockage and holding at least one whole
TopMetal1 strap pair, so that its short rows reach both supplies.

.. list-table:: Crossing nets against the openings (candidate B)
   :header-rows: 1

   * - row
     - crossing nets, largest groups
     - openings (um): west channel, east channel, gaps
     - nets per um
   * - R2 and R3
     - 184: tap bus 32, frame buffers to DCT 26, map and merge read-back 22, input link 16, BIST 11, scan 16
     - 150.32, 147.28 (R3's, the narrower)
     - 0.62
   * - R4 and R5
     - 159: history write-back 47, tap bus 32, tap load 20, BIST 18, scan 16
     - R4: 150.32, 147.28; R5: 150.32, 181.36, 2 x 20
     - 0.53 (R4), 0.43 (R5)
   * - R6
     - 130: history banks 3, 6, 7 read and write 93, BIST 11, scan 16
     - 90.80, 61.04, 2 x 20
     - 0.68

R1 and R7 stand on the edges and no net crosses them. The register port's load and read-back nets, the BIST nets
to all 15 collars, the reset and scan-enable trees and the scan chains take the west channels (pairs 1 to 4 of
TopMetal1 over them, pairs 1 to 3 beside R6); the broadcast and the history write-back take the east channels
(pairs 32 to 35, 34 and 35 beside R6). With the taps in R7 (candidate A) the R6 count is 169 in 371.7 um (0.45
nets per um), but the tap word then crosses R6.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer and pitch
     - span (um)
     - pins against the edge
   * - north
     - ``sb_valid``, ``sb_ready``, ``sb_frame_start``, ``sb_beam[0:2]``, ``sb_subband[0:4]``, ``sb_data[0:15]``,
       west to east
     - Metal2, 1.92 um
     - x = 960.00 to 1009.92, beside R1 in the north-east corner
     - 27 in 49.9 um of 1140.48 um
   * - south
     - ``out_valid``, ``out_beam[0:2]``, ``out_data[0:15]``, west to east
     - Metal2, 1.92 um
     - x = 1000.32 to 1036.80, east of R7
     - 20 in 36.5 um of 1140.48 um
   * - west
     - ``scan_in[0:7]``, ``scan_out[0:7]``, ``scan_en``, ``test_mode``, ``mbist_mode``, ``mbist_done``,
       ``mbist_fail``, ``rst_n``, ``clk``, ``reg_rst_n``, ``reg_clk``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_irq``, ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_rdata[0:31]``, south to north
     - Metal3, 2.10 um
     - y = 862.68 to 1089.48, beside band 2; ``clk`` at 908.88 (the edge's middle is 909.09)
     - 109 in 226.8 um of 1818.18 um
   * - east
     - none
     -
     -
     -

Every pin's offset is in the integration notes (``doc/integration.rst``) and in ``rev3_0/pins.csv``, and the
floorplan script places them from the order and pitches of ``rev3_0/flow/settings.tcl``.

Power grid
----------

The release's grid on the new die: Metal1 rails; Metal5 straps of 2.27 um every 12 rows across the bands;
TopMetal1 pairs (10 um straps, 2 um apart) every W/36 = 31.68 um, now about 1,800 um long; Metal5 straps of 3 um
every 30 um over the SRAMs, joined to their Metal4 pins. Ten taps, five a rail, on the north and south edges (the
short ones) at x = kW/6 = 190.08, 380.16, 570.24, 760.32, 950.40 um: north VDD, VSS, VDD, VSS, VDD and south VSS,
VDD, VSS, VDD, VSS. The taps stand 190 um apart in place of 302 um. A two-layer model of the grid gives about the
same static drop as revision 2.1 (0.23% and 0.30% measured there), against 1.6% at 1.25 times the peak power, with
the worst Metal5 segment at 18% to 26% of the DC limit; each tap feeds a tenth of the die, about 7.3 mA. These
are estimates: the widths stay the release's unless the first IR run of this outline, per rail and per tap, shows
a drop over 1% or a segment over 50% of its limit. The first IR run (the first routed layout, sign-off's static
analysis, ``scripts/grid_current.py`` at 1.25 times its power) gave 0.211% on VDD and 0.179% on VSS, 6.66 mA at the
largest tap and 19.3% of the DC limit at the worst segment, so the widths stay.

Clock
-----

``clk`` enters the west edge at y = 908.88 um, in band 2. The register tree is built at the slow corner with
sink clusters of 8 or fewer (the kit's fanout limit), the SRAM branch from its own buffer at the clock pin, and
the register tree delayed a buffer at a time until the SRAM lead is at least 0.4 ns at the fast corner, as in
revision 2.1. The farthest sinks (the ``sb_*`` link registers at the north-east corner and the ``out_*`` ones at
the south-east corner) are about 1.05 mm and 1.05 mm from the entry; both sets must stay within 0.1 ns of the
mean clock arrival at both corners. Hold on the ``sb_*`` inputs (minimum input delay 0) is repaired at the link
registers, with at most 40 hold cells by the steps that insert them.

The SRAM lead puts the ``clk`` registers about 1.4 ns (slow) and 0.66 ns (fast) behind those of ``reg_clk``. In
shift both clocks come from one tester waveform, and the register port's crossing paths (holding registers, request
and level synchronizers, read data) are timed for hold there, so a gap of that size would need hold buffers on
each of the 52 bits from ``reg_clk`` to ``clk``. The ``reg_clk`` tree therefore starts later by a chain of ``sg13g2_buf_4``
after its pin, a buffer at a time, until the mean arrival at the ``u_regport_reg`` registers is within 0.05 ns of
that at the ``u_regport_core`` registers at the fast corner, where hold binds. Each buffer takes about 0.05 ns off
the fast gap and 0.12 ns off the slow one, so the slow gap ends a little below zero. ``reg_clk``'s port budgets
follow its tree, so the later arrival costs the register port nothing.

Spares
------

The 52 clusters of revision 2.0's pattern (16 cells each) are placed anew by ``rev3_0/spare_plan.py`` over the
rows of this floorplan, where each reaches the most row length within 143 um (Manhattan, from its centre): 832
cells, about 2.9% of the placed cells. What no cluster reaches is blocked, so that no cell stands beyond 150 um of a
cluster. The routing stage removes those blockages before decap and fill, and its antenna diodes stand beside the
SRAM pins, so the rows within 20 um of an SRAM's pin edge weigh ten times the others and must all be reached. In the
second routed layout a diode stood 154.7 um from every cluster before this rule.

Repair
------

Repair follows revision 2.1, with these changes. Power recovery stays off: at the clock tree of the first routed
layout it rebuffered 189 cells, which count as cells of a hold step, while power and cell area keep wide margins
without it. Output ports get ``sg13g2_buf_4``, the driver of the chip's specified 20 fF load, held through repair,
and the register-port output registers stand in the rows of their pins at the west edge, as the link registers do at
theirs. With the smallest buffer 70 to 80 um from its register, the block's clock-to-output on the register port
differed from its timing model by 2.2% (0.020 ns). The ``reg_clk`` tree starts in one buffer at its pin, as ``clk``
does: the clock-tree stage adds one where the tree builder leaves the port driving several loads. The routing stage is revision 2.1's, which stops when the first global route has no overflow and so writes no
congestion report; revision 3.0's own copy takes that case.

Comparison at placement and global route
----------------------------------------

Both candidates went through this floorplan, the release's grid and revision 3.0's placement, then global routing
at the flow's adjustments with timing on the global routes (``rev3_0/flow/trial_route.tcl``) and
``rev3_0/compare_floorplans.py`` (``runs/21_revision_3_0_floorplans.rst``, with both pictures). Clocks are ideal
and no timing repair has run, so the figures compare the floorplans and are not closure figures.

.. list-table::
   :header-rows: 1

   * - figure
     - A: taps in R7 between banks 3 and 7
     - B: taps in R6 with banks 4 and 5
   * - DCT lane product
     - +0.792 ns
     - -0.282 ns (1 end)
   * - tap RAM to polyphase product
     - +0.073 ns
     - +0.333 ns
   * - BIST compare
     - +0.906 ns
     - -0.397 ns (1 end, ``mbist_done``)
   * - DCT start flag, SRAM writes
     - over +1.5 ns
     - over +1.5 ns
   * - ``sb_*`` ports
     - +0.845 ns
     - +0.309 ns
   * - ``out_*`` ports
     - over +1.5 ns
     - over +1.5 ns
   * - history bank addresses
     - -0.720 ns (27 ends)
     - -0.339 ns (2 ends)
   * - all groups, ends under 0
     - -0.720 ns, 48 ends
     - -0.397 ns, 17 ends
   * - global route overflow
     - 2 markers, in band 2
     - 2 markers, in band 2
   * - nets crossing R6 on the placed layout
     - 258
     - 151

B is chosen. Its misses are two single endpoints that repair reaches, while A misses on 27 history address
registers, whose banks then stand in three rows, and keeps only +0.073 ns on the tap word, which crosses R6 there.
B also takes 107 fewer nets across R6. Neither candidate overflows in a channel.

Checks of this outline
----------------------

``scripts/signoff_checks --rev3_0`` holds the final layout to this plan (``doc/signoff_checks.rst``).
