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
