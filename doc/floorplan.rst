Floorplan and power grid
========================

The block is a flat rectangle, 1.6 times as wide as it is high, with the 15 SRAMs in four rows of their own. Two of the rows stand on the north and south edges and the other two sit back to back across the middle as a spine. The logic lives in the two bands between them. The upper band serves the frame buffers, merge maps and modulation memories, and the lower band serves the history banks and the taps. Every macro keeps its kit orientation or its mirror image (R0 or MX), so its Metal4 supply pins run north-south and every Metal5 strap crosses them. The flow scripts are ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/grid.tcl``, ``flow/scan_swap.tcl``, ``flow/place.tcl`` and ``flow/scan_stitch.tcl``, with their settings in ``flow/settings.tcl``. They find the macros, ports and flops by query and print the figures below on every run.

Size
----

The core is sized so that cells and macros fill 53% of it. The cell area counts every flop at the area of its scan twin, because the swap to ``sg13g2_sdfrbpq_1`` (63.5 um2 against 49.0 um2) happens before anything is placed. The first synthesis gives these figures:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells in the netlist
     - 376,421 um2
   * - cells with scan flops (3,462 flops)
     - 426,672 um2
   * - macros (10 x 256x16, 3 x 256x32, 2 x 256x64)
     - 616,098 um2
   * - core area at 53%
     - 1,967,491 um2
   * - core width and height at 1.6:1
     - 1774.25 x 1108.91 um

Two grids then round these figures. The die width is a multiple of 17.28 um (36 sites of 0.48 um), so that the supply taps at W/6 and the strap pairs at W/36 fall on the site grid. The core margins are 10.08 um in x (21 sites) and 11.34 um in y (three rows), which keeps the core on both the row grid and the 0.42 um track grid. The core height is a whole number of 3.78 um rows.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - die
     - 1797.12 x 1134.00 um
   * - core
     - 1776.96 x 1111.32 um (294 rows)
   * - cells and macros over the core
     - 52.8% at the floorplan, 54.2% after placement

The floorplan script also works out the least core width that the rows need. The south edge must hold R4, the east channel and the 108 south pins (1.92 um apart, which is four Metal2 tracks). That comes to 1751.48 um, below the 1774.25 um that the area gives. A netlist much smaller than this one would get a wider core and a utilization below 53%, and the script says so.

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
     - 110.40 to 1628.32
     - south, upper band
   * - R2
     - MX
     - frame buffer 1, merge map 1, modulation 1
     - 551.30 to 670.08
     - 110.40 to 1628.32
     - north, upper band
   * - R3
     - R0
     - history 0 to 3
     - 421.18 to 539.96
     - 718.88 to 1726.08
     - south, lower band
   * - R4
     - MX
     - taps, history 4 to 7
     - 11.34 to 130.12
     - 282.24 to 1726.08
     - north, lower band

The four rows take 4 x 118.78 = 475.12 um of the core height and the spine gap takes 11.34 um (three rows). The remaining 624.86 um is shared between the bands as 340 to 300, which gives 291.06 um to the lower band (rounded down to whole rows) and 333.80 um to the upper band. R1 then moves down 2.18 um onto the row grid, so the upper band is 331.62 um between the macro edges. Macros stand exactly 40 um apart in R1 and R2 and 20 um apart in R3 and R4, so that the signals between the bands can cross the spine between them (``runs/04_routing.rst``).

R1 and R2 start at least 100 um in from the west edge of the core, and R3 and R4 end at least 50 um short of the east edge. These two gaps are the channels that cross the spine: the register path in the west and the history write-back in the east. Each channel must also hold one whole pair of TopMetal1 straps, because the short rows in it would otherwise reach only one of the two supplies. The first pair reaches 11 um past W/36 and the last pair starts 11 um before 35W/36, so with the 10 um halo the east channel is 60.96 um wide on this die. The west channel is 100.32 um wide, because the input link, the merge stage and the register port send most of the traffic between the bands through it.

Keep-outs
---------

Rows are cut 10 um around every macro, so no cell can stand in a halo, in the 40 um gaps within a row or in the spine gap. The two channels beside the spine carry soft placement blockages over the height of the row next to them (R2 in the west, R3 in the east). Global placement keeps logic out of them and the legalizer may still use them, which keeps the router's way across the spine free without losing the rows.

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
     - between R2 and R1, beside the upper band (y 680.08 to 991.70 um)
   * - ``out_*``
     - east
     - Metal3
     - between R4 and R3, beside the lower band (y 140.12 to 411.18 um)
   * - all others
     - south
     - Metal2
     - west of R4 (x 30.08 to 272.24 um)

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
     - horizontal VDD and VSS straps in the middle of a row, 11.34 um apart
     - 2.27 um at a 22.68 um pitch
     - 10%
   * - Metal5, over each SRAM
     - horizontal straps across the Metal4 supply pins
     - 3.0 um at a 30 um pitch
     - 10%
   * - TopMetal1
     - vertical VDD and VSS pairs, 2 um apart, over the whole die
     - 10.0 um at a 49.92 um pitch
     - 20%

The rails reach TopMetal1 through stacked vias at every crossing. The band straps of Metal5 lie in the middle of a row and not over a rail, because a Metal5 strap of the other net over a rail would block every stacked via of that rail along the whole row. The SRAM grid puts VDD straps at 5, 35, 65 and 95 um above the lower edge of each macro. That crosses both parts of its Metal4 VDD supply in either orientation. ``VDD!`` covers 0 to 38.8 um of the LEF outline and ``VDDARRAY!`` 45.5 to 118.8 um, so in MX they lie at 80.0 to 118.8 um and 0 to 73.3 um. The VSS straps at 20, 50, 80 and 110 um cross ``VSS!``, which runs the full height. Each crossing is a via of 6 x 6 Via4 cuts, 3,552 in all, and every supply pin shape of every macro has at least one. TopMetal2 is not used.

The grid stage checks both nets with ``check_power_grid`` and writes the vias that could not be made to ``grid_failed_vias.rpt``. The 71 on this die are all at the ends of Metal5 band straps in the gaps between macros or at the east end of R1 and R2, where a TopMetal1 strap overlaps the Metal5 by less than a via. Those pieces carry no current.

The wider straps and TopVia1 arrays at the taps and the via arrays at the SRAM pins are sized from the first IR-drop run, against the limits in the specification.

Scan
----

After the floorplan, every plain flop is replaced by ``sg13g2_sdfrbpq_1`` under its own name, with ``SCE`` on ``scan_en`` (``sg13g2_sdfrbp_1`` where ``Q_N`` is used). After the first global placement the flops are sorted by clock, traced from their clock pins through buffers and clock gates to ``clk`` or ``reg_clk``. Each clock's flops are then ordered in horizontal bands, west to east and back, and the ``clk`` order is cut into seven chains of equal length. Where a chain would end on a synchronizer's first stage (``*stage1_q*``), the nearest other flop takes the last place. The ``scan_out`` ports are taken off their tie cells and driven by the last flop of their chain, and ``scan_en`` and ``test_mode`` get buffer trees of at most eight loads a net. The first synthesis gives chains of 481 or 482 flops on ``clk`` and 94 on ``reg_clk``. The placement stage writes the order to ``scan_chains.txt`` in the layout folder, one flop a line as ``chain position clock instance``, with position 0 next to ``scan_in``.

Placement
---------

Global placement is timing-driven at a target density of 0.60, with signals on Metal2 to Metal5. Slew, load and fanout are repaired before detailed placement. Timing is then read at the slow corner (``slow_1p08V_125C``) from the functional SDC, with its 5% derates and clock uncertainty, on ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - figure after placement
     - value
   * - instances
     - 29,154 (3,658 added by placement and repair)
   * - cell area
     - 454,382 um2
   * - utilization
     - 54.2%
   * - setup WNS and TNS
     - -0.377 ns and -0.377 ns

The one failing path runs from the register port's address register through its read-data multiplexer to ``core_rdata[28]``, with 2.9 ns in two cells that drive long wires (an ``sg13g2_inv_1`` and an ``sg13g2_a22oi_1``). Timing repair is left to the stages after the clock tree. A run on the same netlist with R3 placed 0.32 um farther west met timing with +0.340 ns, so the figure at this stage moves by several tenths of a nanosecond with small changes.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a DEF and ``flow/settings.tcl`` to the targets of this section: utilization (53%, down 1 and up 5 points after placement), aspect ratio, macro rows and orientation, pin edges, halos and channels, supply taps, layers (no signal above Metal5, nothing on TopMetal2), and the scan chains traced through the DEF's nets against the chain list. It exits with 0 only when every check passes, and fails when an input is missing or cannot be read. ``--stage grid`` checks a DEF from before placement, without the chains.
