Floorplan and power grid
========================

The block is a flat rectangle whose die is 1.6 times as wide as it is high, with the 15 SRAMs in four rows of their own. Two of the rows stand on the north and south edges and the other two sit back to back across the middle as a spine. The logic lives in the two bands between them. The upper band serves the frame buffers, merge maps and modulation memories, and the lower band serves the history banks and the taps. Every macro keeps its kit orientation or its mirror image (R0 or MX), so its Metal4 supply pins run north-south and every Metal5 strap crosses them. The flow scripts are ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/grid.tcl``, ``flow/scan_swap.tcl``, ``flow/place.tcl`` and ``flow/scan_stitch.tcl``, with their settings in ``flow/settings.tcl``. They find the macros, ports and flops by query and print the figures below on every run.

Size
----

We size the block by its starting utilization: the area of the netlist's cells, with every flop counted at the area of its scan twin, plus the area of the macros, over the area of the core, at the floorplan. The target is 53%, and this is the figure that every other page means by utilization. The flops are counted as scan flops because the swap to ``sg13g2_sdfrbpq_1`` (63.5 um2 against 49.0 um2) happens before anything is placed. Synthesis at commit f6dc179 gives these figures (``floorplan_figures.txt`` of the layout folder):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells in the netlist
     - 377,604 um2
   * - cells with scan flops (3,494 flops)
     - 428,320 um2
   * - macros (10 x 256x16, 3 x 256x32, 2 x 256x64)
     - 616,098 um2
   * - core area at 53%
     - 1,970,599 um2
   * - core width and height at 1.6:1
     - 1775.66 x 1109.79 um

Three grids then round these figures. The core width is rounded up to an even number of 0.48 um sites and the core height to a whole number of 3.78 um rows. The core stands three rows (11.34 um) in from the north and south edges, which keeps it on the 0.42 um track grid. The die is 1.6 times as wide as it is high, rounded to a multiple of 17.28 um (36 sites) so that the supply taps at W/6 and the strap pairs at W/36 fall on the site grid. The x margins take up the difference, which must be at least 10.08 um.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - die
     - 1814.40 x 1134.00 um (1.600:1, 2,057,530 um2)
   * - core
     - 1776.00 x 1111.32 um (294 rows), margins 19.20 um in x and 11.34 um in y
   * - starting utilization
     - 52.9%
   * - cells and macros over the core after placement
     - 54.4%

The floorplan script also works out the least core width that the rows need. The south edge must hold R4, the east channel and the 108 south pins (1.92 um apart, which is four Metal2 tracks). That comes to 1751.52 um, below the 1776.00 um that the area gives. A netlist much smaller than this one would get a wider core and a utilization below 53%, and the script says so. It stops when the die's aspect ratio is more than 0.5% away from 1.6:1.

Macro rows
----------

The kit's SRAMs have all their signal pins on one long edge, on Metal2 within 0.26 um of the lower edge of the LEF outline. In R0 the pins face south and in MX they face north. Each row is turned so that its pins face the band that uses them.

.. list-table::
   :header-rows: 1

   * - row
     - orientation
     - macros, west to east
     - y (um)
     - x (um)
     - pins face
   * - R1
     - R0
     - frame buffer 0, merge map 0, modulation 0
     - 1001.70 to 1120.48
     - 169.44 to 1687.36
     - south, upper band
   * - R2
     - MX
     - frame buffer 1, merge map 1, modulation 1
     - 555.08 to 673.86
     - 169.44 to 1687.36
     - north, upper band
   * - R3
     - R0
     - history 0 to 3
     - 417.40 to 536.18
     - 169.44 to 1236.64
     - south, lower band
   * - R4
     - MX
     - taps, history 4 to 7
     - 11.34 to 130.12
     - 299.04 to 1742.88
     - north, lower band

The four rows take 4 x 118.78 = 475.12 um of the core height and the spine gap takes 18.90 um (five rows). The remaining 617.30 um is shared between the bands as 340 to 300, which gives 287.28 um to the lower band (rounded down to whole rows) and 330.02 um to the upper band. R1 then moves down 2.18 um onto the row grid, so the upper band is 327.84 um between the macro edges. Macros stand exactly 40 um apart in R1, R2 and R3 and 20 um apart in R4, so that the signals between the bands can cross the spine between them. R3 starts under R2, so the first gaps of the two spine rows line up (x 406.24 to 446.24 um) and form a straight way across the spine. The second gap of R2 ends on ``hist_ram2``, so the traffic that comes down it turns along the spine to a gap of R3, and the spine gap is five rows high for it (``runs/07_closure.rst``).

R1, R2 and R3 start at least 150 um in from the west edge of the core, and R4 ends at least 50 um short of the east edge. The west channel beside the spine (150.24 um) carries the traffic of the input link, the scheduler and the register port, which sit in the lower band's west end beside the south pins, to the merge stage and the frame buffers and maps in the upper band. East of R3 the lower band reaches up to R2, and the DCT-IV lanes spread into that corner under the modulation memories. The history write-back crosses the spine along the east edge. Each channel must also hold one whole pair of TopMetal1 straps, because the short rows in it would otherwise reach only one of the two supplies. The last pair starts 11 um before 35W/36, so with the 10 um halo R4 ends at 1742.88 um.

Keep-outs
---------

Rows are cut 10 um around every macro, so no cell stands in a halo: a 40 um gap within a row keeps rows only in its middle 20 um, and the spine gap (18.90 um) keeps rows only in the columns of the gaps that open onto it and beyond the ends of R2 and R3. Two strips carry soft placement blockages: the west channel over the height of R2, and a 60 um strip along the east edge over the height of R3. Global placement keeps logic out of them and the legalizer may still use them, which keeps the router's way across the spine free without losing the rows.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - where
   * - ``sb_*``
     - west
     - Metal3
     - between R2 and R1, beside the upper band (y 683.86 to 991.70 um)
   * - ``out_*``
     - east
     - Metal3
     - between R4 and R3, beside the lower band (y 140.12 to 407.40 um)
   * - all others
     - south
     - Metal2
     - west of R4 (x 38.72 to 289.04 um)

Buses keep their bit order. The pins stay 20 um clear of the die corners and at least 1.92 um apart.

Power grid
----------

Supply enters only at ten TopMetal1 pins, five a rail, on the north and south edges of the die. The chip fixes the taps at x = kW/6 for k = 1 to 5, in the order VDD, VSS, VDD, VSS, VDD on the north edge and VSS, VDD, VSS, VDD, VSS on the south edge. A pair of TopMetal1 straps (VDD west, VSS east) is centred on every W/36, so a pair passes each tap. The tap pin stands on its own net's strap of that pair, 6 um west (VDD) or 6 um east (VSS) of kW/6, and is 10 um long.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - size
     - coverage a net
   * - Metal1
     - rails along the rows
     - 0.44 um
     -
   * - Metal5, bands
     - horizontal VDD and VSS straps in the middle of a row, 22.68 um apart
     - 2.27 um at a 45.36 um pitch
     - 5%
   * - Metal5, over each SRAM
     - horizontal straps across the Metal4 supply pins
     - 3.0 um at a 30 um pitch
     - 10%
   * - TopMetal1
     - vertical VDD and VSS pairs, 2 um apart, over the whole die
     - 10.0 um at a 50.40 um pitch
     - 20%

The rails reach TopMetal1 through stacked vias at every crossing, four cuts wide along the rail (about 1.8 um). A stack as wide as the strap would close 21 Metal2 and Metal4 tracks at each rail it meets, which is 40% of the vertical tracks in the bands, while a crossing carries a few microamperes. The band straps of Metal5 stand every twelfth row, because the static drop is a tenth of its limit (``runs/07_closure.rst``). The band straps of Metal5 lie in the middle of a row and not over a rail, because a Metal5 strap of the other net over a rail would block every stacked via of that rail along the whole row. The SRAM grid puts VDD straps at 5, 35, 65 and 95 um above the lower edge of each macro. That crosses both parts of its Metal4 VDD supply in either orientation. ``VDD!`` covers 0 to 38.8 um of the LEF outline and ``VDDARRAY!`` 45.5 to 118.8 um, so in MX they lie at 80.0 to 118.8 um and 0 to 73.3 um. The VSS straps at 20, 50, 80 and 110 um cross ``VSS!``, which runs the full height. Each crossing is a via of 6 x 6 Via4 cuts, 3,552 in all, and every supply pin shape of every macro has at least one. TopMetal2 is not used.

The grid stage checks both nets with ``check_power_grid`` and writes the vias that could not be made to ``grid_failed_vias.rpt``. The 24 on this die are all at the ends of Metal5 band straps in the gaps between macros (x 442.60 and 997.00 um), where a TopMetal1 strap overlaps the Metal5 by less than a via. Those pieces carry no current.

The wider straps and TopVia1 arrays at the taps and the via arrays at the SRAM pins are sized from the first IR-drop run, against the limits in the specification.

Scan
----

After the floorplan, every plain flop is replaced by ``sg13g2_sdfrbpq_1`` under its own name, with ``SCE`` on ``scan_en`` (``sg13g2_sdfrbp_1`` where ``Q_N`` is used). After the first global placement the flops are sorted by clock, traced from their clock pins through buffers and clock gates to ``clk`` or ``reg_clk``. Each clock's flops are then ordered in horizontal bands, west to east and back, and the ``clk`` order is cut into seven chains of equal length. Where a chain would end on a synchronizer's first stage (``*stage1_q*``), the nearest other flop takes the last place. The ``scan_out`` ports are taken off their tie cells and driven by the last flop of their chain, and ``scan_en`` and ``test_mode`` get buffer trees of at most eight loads a net. The first synthesis gives chains of 481 or 482 flops on ``clk`` and 94 on ``reg_clk``. The placement stage writes the order to ``scan_chains.txt`` in the layout folder, one flop a line as ``chain position clock instance``, with position 0 next to ``scan_in``.

Placement
---------

Global placement is timing-driven and routability-driven at a target density of 0.60, with signals on Metal2 to Metal5. Slew, load and fanout are repaired before detailed placement. Timing is then read at the slow corner (``slow_1p08V_125C``) from the functional SDC, with its 5% derates and clock uncertainty, on ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure after placement
     - value
   * - instances
     - 29,352 (3,900 added by placement and repair)
   * - cell area
     - 458,178 um2
   * - utilization
     - 54.4%
   * - setup WNS and TNS
     - +0.009 ns and 0 ns

These figures are from the placement stage at commit f6dc179. Timing repair is left to the stages after the clock tree, and the figure at this stage moves by several tenths of a nanosecond with small changes of the floorplan.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a DEF and ``flow/settings.tcl`` to the targets of this section: starting utilization (53%, down 1 and up 5 points after placement), the die's aspect ratio (1.6:1 within 0.5%, long side east-west), macro rows and orientation, pin edges, halos and channels, supply taps, layers (no signal above Metal5, nothing on TopMetal2), and the scan chains traced through the DEF's nets against the chain list. It exits with 0 only when every check passes, and fails when an input is missing or cannot be read. ``--stage grid`` checks a DEF from before placement, without the chains.

Pictures and the spine study
----------------------------

``scripts/layout_picture.py`` draws the DEF of any stage as a PNG about 900 pixels wide (``make image`` for the final layout, ``make image-congestion`` for the placement with the global router's overflowing gcells as red boxes). Standard cells take the colour of their unit, the 15 SRAMs are filled grey-blue with their wrapper's name, the Metal5 straps are thin dark lines and the TopMetal1 straps blue outlines. Fill cells, the rails and the signal wires are not drawn. Synthesis keeps hierarchical names only for flops, clock gates and the wrappers' tie cells, so about 21,000 cells have a bare name such as ``_22662_``. The script gives each of them the unit that most of its neighbours carry, one ring of neighbours per round, leaving out nets of more than 32 cells and the clock, reset and scan pins. Tried by hiding the names of a fifth of the named cells (nearly all flops), 86% got their own unit back and most others went to the unit next door. The borders between units are therefore approximate and the legend's counts are estimates.

``scripts/spine_crossings.py`` (``make spine-crossings``) counts the nets whose pins lie on both sides of a line through the spine, by the units of the driver and the sinks, with the same kind of unit guess. It is a study of the placement, not a check.

Revision 1.2: decap and spare cells
-----------------------------------

Revision 1.2 puts decap cells and clusters of spare cells into the filler sites of the routed revision 1.1 layout. Nothing of revision 1.1 moves, and the stage (``eco/decap_spare.tcl``, ``make spare-layout``) only removes fill, places the new cells and routes the new tie nets.

Clear sites
~~~~~~~~~~~

A decap cell has wide Metal1 fingers from both rails into the cell, and a spare cell has its own pins, so neither may go where a routed signal wire of revision 1.1 runs through a filler site on Metal1 or lands a Via1 there. We call a filler site clear when no Metal1 or Via1 shape of a signal net lies within 0.22 um of the site's box (0.48 x 3.78 um). That is the kit's Metal1 spacing for a line wider than 0.3 um with a parallel run over 1.0 um (*SG13G2 Layout Rules*, section 5.16 "Metal1", rule M1.e), which the decap fingers (0.725 um and 0.935 um wide) need, against 0.18 um (M1.b) for narrow lines. The stage finds the clear sites by query of the routed database before it changes anything. On the revision 1.1 layout it reads 149,648 signal Metal1 and Via1 shapes, and of the 405,892 filler sites 328,444 are clear (80.9%). The own check ``scripts/check_decap_fill.py`` reads the same rule from the DEF, with the Metal1 patches that the database query does not return, and counts the same 328,444.

Decap
~~~~~

The kit's ``sg13g2_decap_8`` (7 sites) and ``sg13g2_decap_4`` (4 sites) each hold one low-voltage PMOS and one NMOS as MOS capacitors between VDD and VSS, 1 um long. The gate areas come from the kit's cell netlists and the oxide thicknesses from *SG13G2 Process Specification*, section 2.16 "Layer Thickness Values" (target ``TGOXNW`` 2.45 nm for the PMOS in NWell and ``TGOXPW`` 2.65 nm for the NMOS in PWell, with a permittivity of 3.9 as in its section 4 "Attachment A: Measurement Conditions"). The capacitance below is the oxide capacitance of the drawn gate, C = 3.9 eps0 A / tox. It is an upper bound, because poly depletion and the inversion layer put capacitance in series, and a small-signal simulation of the cells with the kit's models at 1.2 V gave 91% of it (35.5 fF for a ``decap_8``).

.. list-table::
   :header-rows: 1

   * - cell
     - PMOS gate
     - NMOS gate
     - PMOS
     - NMOS
     - upper bound
   * - ``sg13g2_decap_8``
     - 2 x 1.00 x 1 um
     - 2 x 0.42 x 1 um
     - 28.19 fF
     - 10.95 fF
     - 39.13 fF
   * - ``sg13g2_decap_4``
     - 1 x 1.00 x 1 um
     - 1 x 0.42 x 1 um
     - 14.09 fF
     - 5.47 fF
     - 19.57 fF

Each run of clear sites that the spare cells leave free takes the mix of the two cells with the most gate, and then the most sites, so no run of four or more clear sites is left with filler alone. A ``decap_8`` has twice the gate of a ``decap_4`` in 7 sites against 8, so a run of 8 sites takes one ``decap_8`` and a run of 12 takes a ``decap_8`` and a ``decap_4``.

The peak workload of revision 1.1 draws 31.25 mW at 1.2 V, so one ``clk`` cycle of 7.272 ns takes Q = P T / V = 189.4 pC. If the block's decap alone supplied that charge, the supply would droop by Q / C. For scale, all of the 1.1 filler area as ``decap_8`` would be 57,984 cells, 2.27 nF and 83 mV. Before the route the stage places 35,575 ``decap_8`` and 15,377 ``decap_4`` in 310,533 sites. The route moves some revision 1.1 wires aside and leaves two more runs of 13 clear sites at the spine, which take six more ``decap_4`` after it. The block then holds 35,575 ``decap_8`` and 15,383 ``decap_4`` in 310,557 sites, which is 1.693 nF and a droop of 112 mV (9.3% of the supply), in the whole sign-off run of ``runs/13_revision_1_2.rst``. A layout that places decap before its detailed route, as the trial on release 1.0 did (``runs/12_decap_trial.rst``), takes 51,869 ``decap_8`` and 5,758 ``decap_4`` (2.14 nF), because the router then keeps its Metal1 off them. Revision 1.2 keeps the routed wires of revision 1.1 and gets 79% of that. The grid and the package deliver most of each cycle's charge and the logic's own capacitance is not counted, so the figure tells the chip how much decoupling it must add over the block rather than what the block will see. ``eco/decap_figures.py`` gives the decap by region for the chip (``doc/integration.rst``).

Spare clusters
~~~~~~~~~~~~~~

A cluster holds what a small late fix of this block would use: two scan flops of the block's own master ``sg13g2_sdfrbpq_1``, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_a21oi_1``, and one ``sg13g2_buf_4``, the clock tree's leaf master, so that a later change can hang its flops on a leaf of their own. Their 29 inputs, flop clocks, resets, scan enables and scan inputs included, are tied low by four ``sg13g2_tielo`` cells of at most eight loads each, and every output is left open. A spare flop therefore holds its reset value, and it is on no scan chain. The 16 cells take 144 sites (69 um of row).

Every standard cell must lie within 150 um (Manhattan) of a cluster's centre, and the spare and tie cells may take at most 3% of the placed cells, which allows about 58 clusters of 16. The points follow the bands. Two staggered rows of points in a band of height h, at a distance d inside its edges and a pitch P, reach a cell on the band's edge within d + P/2 and one on its middle line within h/2 - d + P/4. Both equal the reach R when d = (h - R)/3 and P = 2 (R - d). We plan with R = 140 um, which leaves 10 um for the spread of a cluster's cells around its point.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - rows inside the edges
     - columns
     - pitch
     - points
   * - lower band (R4 to R3)
     - 287.28 um
     - 49.09 um
     - 10
     - 177.6 um
     - 20
   * - upper band (R2 to R1)
     - 327.84 um
     - 62.61 um
     - 12
     - 148.0 um
     - 24

The band rows leave 1,445 cells out of reach beside the open ends of the macro rows (the south-west corner beside R4, the west channel, the east ends of R2 and R3) and in the spine's gaps. A greedy cover on 10 um bins of those cells adds eight points, each where it reaches the most of them. Each cluster's cells then go into the clear sites nearest its point, the widest first, with every cell of revision 1.1 fixed. On the revision 1.1 layout that gives 52 clusters of 832 cells (624 spare and 208 tie cells), 2.64% of the 31,466 standard cells, with every cell within 145.4 um of a cluster's centre and a cluster's cells at most 55 um from it.

For a metal-only change the stage also lists, for each cluster, the nearest ``clk`` leaf, ``reg_clk`` leaf, scan-enable net and reset nets of either clock that have room for one more load, with the distance from the cluster's centre to the nearest pin of that net (``spare_reach.csv`` in the hand-off set). The ``clk`` leaf, scan-enable net and ``clk`` reset are within 268 um of every cluster. The ``reg_clk`` nets serve only the register port in the lower band's west end, so they are up to 1,760 um away.

The stage writes the list below (``spare_reach.csv``) in the recorded run of ``runs/13_revision_1_2.rst``. Each entry is the net and its distance in um from the cluster's centre to the net's nearest pin.

.. csv-table:: Nearest nets with room for one more load
   :header: cluster, "centre (um)", ``clk`` leaf, ``reg_clk`` leaf, scan enable, ``clk`` reset, ``reg_clk`` reset

   c00, "64, 180", clknet_leaf_9_clk 149, clknet_leaf_2_reg_clk 200, net855 149, net4259 123, net262 166
   c01, "240, 179", clknet_leaf_23_clk 16, clknet_leaf_6_reg_clk 51, net844 16, net6109 16, net2358 84
   c02, "418, 174", clknet_leaf_121_clk 8, clknet_leaf_10_reg_clk 15, net827 8, net181 26, net2361 15
   c03, "594, 178", clknet_leaf_162_clk 38, clknet_leaf_11_reg_clk 18, net851 20, net176 38, net2359 34
   c04, "778, 180", clknet_leaf_178_clk 3, clknet_leaf_12_reg_clk 52, net805 2, net126 3, net5914 19
   c05, "954, 176", clknet_leaf_189_clk 28, clknet_leaf_12_reg_clk 223, net1351 28, net5998 96, net5914 193
   c06, "1134, 179", clknet_leaf_193_clk 9, clknet_leaf_12_reg_clk 406, net1345 13, net4080 22, net5914 376
   c07, "1307, 182", clknet_leaf_197_clk 33, clknet_leaf_12_reg_clk 581, net1269 30, net771 33, net5914 550
   c08, "1483, 180", clknet_leaf_220_clk 40, clknet_leaf_12_reg_clk 757, net1255 42, net728 42, net5914 724
   c09, "1662, 180", clknet_leaf_224_clk 28, clknet_leaf_12_reg_clk 935, net1221 28, net721 28, net5914 903
   c10, "153, 369", clknet_leaf_16_clk 41, clknet_leaf_2_reg_clk 300, net1397 41, net186 41, net262 267
   c11, "322, 369", clknet_leaf_39_clk 24, clknet_leaf_7_reg_clk 186, net1441 33, net4689 8, eco_reg_clk_reset_0 161
   c12, "511, 367", clknet_leaf_146_clk 3, clknet_leaf_11_reg_clk 205, net1378 26, net3848 20, eco_reg_clk_reset_0 137
   c13, "684, 367", clknet_leaf_168_clk 43, clknet_leaf_12_reg_clk 207, net790 4, net3836 4, net2360 185
   c14, "861, 374", clknet_leaf_175_clk 8, clknet_leaf_12_reg_clk 295, net1303 8, net6778 8, net4399 283
   c15, "1044, 370", clknet_leaf_187_clk 6, clknet_leaf_12_reg_clk 474, net1359 12, net4068 22, net4399 462
   c16, "1214, 367", clknet_leaf_1_clk 64, clknet_leaf_12_reg_clk 641, net1362 33, net3798 80, net4399 629
   c17, "1397, 370", clknet_leaf_217_clk 65, clknet_leaf_12_reg_clk 828, net1264 10, net3796 58, net4399 816
   c18, "1576, 365", clknet_leaf_222_clk 71, clknet_leaf_12_reg_clk 1001, net6192 12, net3807 51, net4399 989
   c19, "1751, 369", clknet_leaf_226_clk 50, clknet_leaf_12_reg_clk 1180, net1231 50, net3774 50, net4399 1168
   c20, "57, 741", clknet_leaf_89_clk 7, clknet_leaf_2_reg_clk 768, net6114 13, net473 8, net262 735
   c21, "205, 735", clknet_leaf_99_clk 24, clknet_leaf_2_reg_clk 618, net983 7, net505 16, net262 608
   c22, "352, 735", clknet_leaf_48_clk 58, clknet_leaf_7_reg_clk 572, net951 9, net436 9, eco_reg_clk_reset_0 497
   c23, "497, 736", clknet_leaf_138_clk 22, clknet_leaf_11_reg_clk 588, net875 12, net435 22, eco_reg_clk_reset_0 492
   c24, "648, 734", clknet_leaf_229_clk 26, clknet_leaf_11_reg_clk 551, net6172 17, net429 26, net2360 551
   c25, "796, 735", clknet_leaf_235_clk 50, clknet_leaf_12_reg_clk 592, net1050 8, net3884 6, net4399 580
   c26, "944, 740", clknet_leaf_238_clk 47, clknet_leaf_12_reg_clk 745, net1058 35, net4064 45, net4399 734
   c27, "1089, 739", clknet_leaf_242_clk 31, clknet_leaf_12_reg_clk 889, net1106 19, net4096 31, net4399 877
   c28, "1242, 738", clknet_leaf_246_clk 19, clknet_leaf_12_reg_clk 1041, net1120 19, net87 19, net4399 1029
   c29, "1384, 732", clknet_leaf_200_clk 4, clknet_leaf_12_reg_clk 1177, net1208 4, net637 19, net4399 1165
   c30, "1535, 742", clknet_leaf_262_clk 12, clknet_leaf_12_reg_clk 1338, net6154 12, net646 12, net4399 1326
   c31, "1681, 734", clknet_leaf_3_clk 54, clknet_leaf_12_reg_clk 1476, net1219 43, net646 141, net4399 1464
   c32, "130, 941", clknet_leaf_81_clk 76, clknet_leaf_2_reg_clk 894, net1004 73, net133 97, net262 861
   c33, "274, 936", clknet_leaf_66_clk 11, clknet_leaf_6_reg_clk 773, net1018 11, net264 4, eco_reg_clk_reset_0 775
   c34, "427, 941", clknet_leaf_45_clk 36, clknet_leaf_10_reg_clk 742, net883 22, net121 53, eco_reg_clk_reset_0 645
   c35, "578, 940", clknet_leaf_4_sram_clock 118, clknet_leaf_11_reg_clk 778, net881 8, net197 175, net2359 766
   c36, "723, 944", clknet_leaf_232_clk 37, clknet_leaf_12_reg_clk 763, net904 20, net197 25, net4399 763
   c37, "871, 941", clknet_leaf_232_clk 105, clknet_leaf_12_reg_clk 872, net1070 65, net50 65, net4399 860
   c38, "1018, 941", clknet_leaf_244_clk 32, clknet_leaf_12_reg_clk 1019, net1075 32, net59 32, net4399 1007
   c39, "1163, 940", clknet_leaf_244_clk 104, clknet_leaf_12_reg_clk 1164, net1171 2, net615 2, net4399 1152
   c40, "1311, 939", clknet_leaf_249_clk 47, clknet_leaf_12_reg_clk 1311, net1197 6, net34 64, net4399 1299
   c41, "1453, 945", clknet_leaf_251_clk 33, clknet_leaf_12_reg_clk 1458, net1170 30, net6673 39, net4399 1446
   c42, "1614, 942", clknet_leaf_264_clk 42, clknet_leaf_12_reg_clk 1617, net6202 25, net600 42, net4399 1605
   c43, "1759, 940", clknet_leaf_3_clk 144, clknet_leaf_12_reg_clk 1760, net1158 18, net600 189, net4399 1748
   c44, "1436, 503", clknet_leaf_215_clk 3, clknet_leaf_12_reg_clk 999, net1243 3, net700 18, net4399 987
   c45, "1285, 523", clknet_leaf_206_clk 8, clknet_leaf_12_reg_clk 869, net1292 8, net3828 26, net4399 857
   c46, "1657, 536", clknet_leaf_219_clk 101, clknet_leaf_12_reg_clk 1254, net1233 6, net557 92, net4399 1242
   c47, "195, 45", clknet_leaf_19_clk 80, clknet_leaf_3_reg_clk 9, net836 28, net268 63, net151 9
   c48, "132, 525", clknet_leaf_83_clk 11, clknet_leaf_2_reg_clk 476, net1400 11, net6007 11, net262 443
   c49, "702, 533", clknet_leaf_168_clk 98, clknet_leaf_12_reg_clk 356, net1307 98, net4096 141, net4399 362
   c50, "1770, 804", clknet_leaf_3_clk 190, clknet_leaf_12_reg_clk 1635, net1162 8, net647 264, net4399 1623
   c51, "34, 19", clknet_leaf_19_clk 268, clknet_leaf_3_reg_clk 197, net836 191, net4259 223, net5666 80
