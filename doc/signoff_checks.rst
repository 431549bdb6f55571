Own sign-off checks
===================

The sign-off command judges most of the block, but it does not flush the scan chains, look for unknowns after reset, judge current density in the grid, measure the clock lead of the SRAMs, look above TopMetal1, measure metal density or compare the hand-off views with the layout. Seven scripts in ``scripts/`` cover these. ``scripts/signoff_checks`` runs all seven after the sign-off command, with the inputs below, and ends with a line such as ``7 passed, 0 failed``. Each script prints ``FIGURE name value`` lines and exits with 0 only when its check passes. A missing input, a line it cannot read, a crash or a check with nothing to measure makes it fail. Every input path can be given on the command line (``--help`` lists the options).

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - inputs by default
   * - ``scan_shift_sim``
     - a pattern reaches ``scan_out[i]`` after exactly the length of chain i, for all eight chains
     - ``build/layout/final.def``, ``build/layout/scan_chains.txt``
   * - ``xprop_reset``
     - no control output is unknown after both resets, in the RTL and the synthesized netlist
     - ``rtl/*.sv``, ``build/syn/sfb_synth.v``
   * - ``grid_current.py``
     - current density of every grid segment and every tap, and the drop of each rail, at 1.25 times the workload's power
     - ``build/signoff/sfb/ir/``, ``build/layout/final.def``
   * - ``clock_report``
     - utilization, insertion delay and skew, SRAM clock lead, clock arrival at the link's port registers, clock slew where an SDC limits it
     - ``build/layout/final.def``, ``build/signoff/sfb/parasitics/``, ``constraints/``
   * - ``check_topmetal2.py``
     - no shape above TopMetal1, and rule TM2.bR on TopMetal2
     - ``build/layout/sfb.gds``
   * - ``metal_density.py``
     - density of each metal over the die and over the kit deck's windows, measured for the chip's fill
     - ``build/layout/sfb.gds``
   * - ``check_views.py``
     - the LEF abstract against the DEF and the GDS, the supply taps against ``doc/integration.rst``, the Liberty models' setup, hold and clock-to-output arcs of ``clk`` and ``reg_clk`` against the block's own timing, and each mode's hand-off constraints
     - ``build/layout/views/``, ``build/layout/final.def``, ``final.odb``, ``sfb.gds``, ``doc/integration.rst``

Scan shift
----------

``scan_shift_sim`` writes the Verilog netlist of the final DEF and checks it against the chain list that ``flow/scan_stitch.tcl`` writes at placement (one flop a line as ``chain position clock instance``). Chains 0 to 6 must be on ``clk`` and chain 7 on ``reg_clk``, every listed flop must be in the netlist and every scan flop of the netlist in exactly one chain.

The testbench (``scripts/scan_shift_tb.sv``) holds ``test_mode`` and ``scan_en`` high and both resets released, and runs both clocks at 40 ns in phase. Every flop starts unknown. Each chain gets its own pseudo-random pattern, as long as the longest chain plus 128 bits, presented after each falling edge. ``scan_out`` is sampled at the falling edges. For each chain we then try every lag and require that exactly one lag reproduces the pattern on every sampled bit, and that this lag is the chain's length. The figures are ``scan_flops`` and ``scan_chain_N_shift_cycles``.

The kit's cell models switch Q with no delay. A flop behind a deeper branch of the clock tree could then take its neighbour's new value in the same edge and make a chain look shorter. The script therefore simulates with a copy of the kit's cell models in the build folder in which every flop's outputs have a delay of 0.1 ns. The SRAMs use the kit's behavioural models. The run does not check capture, the scan-enable timing or the chains at speed.

Unknowns after reset
--------------------

``xprop_reset`` runs ``scripts/xprop_reset_tb.sv`` in four states on the RTL and on the synthesized netlist (with the kit's cell and SRAM models). Every register and memory starts unknown. Both resets go from unknown to asserted at time 0, before the first clock edge, and are released after the minimum of 120 ns. The block then stays idle for 400 ``clk`` cycles with every input at its idle level and the clocks at 7.272 ns and 40 ns. From 40 ns after the resets are asserted, ``sb_ready``, ``out_valid``, ``mbist_done`` and ``mbist_fail`` are sampled at every falling ``clk`` edge and ``reg_ack`` at every falling ``reg_clk`` edge. Each must be exactly 0 or 1 (four-state equality), and since nothing is requested they must also be low. ``out_beam`` is checked whenever ``out_valid`` is high.

The run covers the reset and idle state only. An unknown that appears later, after a register access or a start, is left to the bench and to the sign-off's gate simulation.

Grid current
------------

``grid_current.py`` reads the current and voltage files of the sign-off run's drop analysis (``ir/VDD.current.csv``, ``ir/VSS.current.csv`` and the two voltage files, in amperes and volts). The current file has one row for each resistor of the solver's grid, from one node (layer, x, y) to another. The solver does not give the width of a wire, so the script reads the supply shapes of the DEF through OpenROAD (``scripts/grid_geometry.tcl``) and places each resistor on them:

* A resistor within one layer takes the width across its direction of the widest shape that holds both ends. Resistors that lie only on the pins of cells and macros are reported separately from the grid (``Metal1 pins``).
* A resistor between two layers belongs to the via array nearest its ends. The solver joins an array to nodes that can lie a few um outside it and splits it into parts, so each part is given an equal share of the array's cuts, and the busiest part sets the current per cut.
* The current of a tap is the current that leaves the solver's nodes inside the TopMetal1 pin, divided by the pin's width.

Every current is multiplied by 1.25 and held to 70% of the layer's ``DCCURRENTDENSITY`` in the technology LEF, which gives these limits:

.. list-table::
   :header-rows: 1

   * - layers
     - DC limit
     - limit at 70%
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
   * - TopMetal1 (straps and taps)
     - 15 mA/um
     - 10.5 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut

The drop of each rail is the largest difference between a terminal's voltage and the rail's level (1.20 V for VDD at the typical corner, 0 V for VSS), times 1.25, and must stay within 2% of the supply. This is the same bar as the sign-off's ``ir_drop_pct`` of 1.6% at the workload's power, so it only gives the figure at 1.25 times. The tap currents of VDD and VSS must also agree within 2%, because every instance draws the same current from both. The script writes ``taps.csv`` (one row a tap), ``layers.csv`` (the worst resistor of each layer and rail) and ``rails.csv`` (each rail's total current, static drop at the workload and at 1.25 times, and its worst layer) to ``build/checks/grid_current/`` and prints the first two.

The check is as good as the solver's model. It is a static average current at one workload, and it says nothing about the wiring inside the SRAMs or about AC and peak limits.

Clock report
------------

``clock_report`` runs ``scripts/clock_report.tcl`` in OpenROAD once for each corner, on the final DEF with the corner's SPEF from the sign-off run. The slow corner reads the slow Liberty of the cells and SRAMs (``slow_1p08V_125C``). The fast corner reads ``fast_1p32V_m40C`` of the cells and ``fast_1p32V_m55C`` of the SRAMs, which is the kit's only fast view of them. The functional SDC is read with the tree built and every clock propagated. Arrivals are the late arrivals of the rising edge at the clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - ``core_utilization_pct``
     - cells and macros, fill and decap aside, over the core
     - none
   * - ``clock_CLOCK_insertion_CORNER_ns``, ``clock_CLOCK_skew_CORNER_ns``
     - mean arrival, and the spread from the earliest to the latest, over the rising-edge registers of the clock (clock gates and SRAMs aside)
     - none
   * - ``sram_clock_lead_CORNER_ns``
     - mean arrival at the registers of ``clk`` less the mean arrival at the 15 SRAM ``A_CLK`` pins
     - at least 0.6 ns at slow (target 0.8 ns) and 0.4 ns at fast
   * - ``port_register_offset_CORNER_ns``
     - largest distance of a port register's arrival from the mean of the ``clk`` registers
     - 0.1 ns
   * - ``clock_slew_CORNER_MODE_ns``
     - worst slew at any pin of the clock network, in every mode
     - the SDC's ``set_max_transition -clock_path``, when one is set

The SRAMs are clocked early for the hold of their inputs (design review R7). A lead below 0.6 ns would leave more hold repair at the macro pins than the floorplan allows for. A slow-corner lead more than 0.2 ns from 0.8 ns is printed as a note and not failed, because a larger lead only takes time from the SRAM inputs' setup, which the sign-off's timing judges. The port registers are the capture flops of the ``sb_*`` inputs (traced from the pins through buffers and delay cells), the flop behind ``sb_ready`` and the flops behind ``out_*``. No SDC sets a clock-path transition now, so the slew part is not run. ``--estimate`` takes placement estimates instead of the SPEF, for a layout that is not routed yet.

Nothing above TopMetal1
-----------------------

``check_topmetal2.py`` runs in KLayout's Python on the final GDS. It takes the layer numbers from the kit's ``sg13g2.lyp`` and fails on any shape, in any datatype, on TopVia2 (133), TopMetal2 (134) or Passiv (9). It also needs shapes on TopMetal1 (126/0), so that an empty or wrong file cannot pass. Rule TM2.bR is measured on the merged TopMetal2 drawing all the same: two lines must be at least 5 um apart where one of them is wider than 5 um and they run side by side for more than 50 um. The kit's deck runs this rule only among its recommended rules. The figures are ``shapes_above_topmetal1`` and ``tm2_br_violations``.

Metal density
-------------

The kit's density rules are not run on the block, because fill is the chip's: the chip fills every layer over the whole die at once, and a block filled on its own would fix metal that the chip's router and fill may need. ``metal_density.py`` measures what the chip's fill has to add. It runs in KLayout's Python on the merged GDS, so the metal inside the SRAMs is counted. It follows the kit's density deck (``libs.tech/klayout/tech/drc/rule_decks/density.drc``): a metal is its drawing and filler datatypes less its slit datatype, the layer numbers come from ``sg13g2.lyp``, and the bounds and the window come from ``sg13g2_tech_default.json``, which the deck reads. The die is the top cell's prBoundary (189/4 in our GDS), or its bounding box when it has none. Windows are 800 um squares stepped by 400 um from the lower left corner, with one more column and row flush with the right and top edges, as the deck lays them, which gives eight windows on this die. The deck has a window rule for Metal1 to Metal5 only (MFil.h and MFil.k), and global bounds alone for TopMetal1 and TopMetal2.

Each layer gets a line such as ``FIGURE density Metal1 overall 26.1% min 25.7% max 29.2% (window 800 um)`` and a ``note`` where a value lies outside the deck's bounds. The figures are a measurement and not a rule, so the script ends with ``PASS density measured`` once every layer has been measured. It fails when the GDS, its top cell or the kit's files are missing, or when one of Metal1 to Metal5 or TopMetal1 has no shapes. TopMetal2 is empty by design.

.. list-table:: ``metal_density.py`` on the GDS of the layout of commit 2f75505 (sha256 ``edcb45a8d6b4``), in the whole run on that commit
   :header-rows: 1

   * - layer
     - overall
     - window min
     - window max
     - deck, overall
     - deck, window
   * - Metal1
     - 26.0%
     - 25.6%
     - 28.9%
     - 35 to 60%
     - 25 to 75%
   * - Metal2
     - 15.5%
     - 14.8%
     - 19.6%
     - 35 to 60%
     - 25 to 75%
   * - Metal3
     - 18.5%
     - 18.6%
     - 24.0%
     - 35 to 60%
     - 25 to 75%
   * - Metal4
     - 17.3%
     - 16.8%
     - 22.5%
     - 35 to 60%
     - 25 to 75%
   * - Metal5
     - 15.5%
     - 14.9%
     - 18.3%
     - 35 to 60%
     - 25 to 75%
   * - TopMetal1
     - 38.6%
     -
     -
     - 25 to 70%
     -
   * - TopMetal2
     - 0.0%
     -
     -
     - 25 to 70%
     -

Every metal from Metal1 to Metal5 lies below the deck's global minimum of 35%, and Metal2 to Metal5 lie below the window minimum of 25% in every window, so the chip's fill must add metal on all five layers over the block. The overall figure of a layer can lie below its smallest window, because the windows overlap and metal in several windows counts in each. The deck reads prBoundary only on 189/0, which our GDS does not hold, and falls back to the layout's extent, which is the same box here. The kit's ``density.drc`` itself was not run for comparison.

Hand-off views
--------------

``check_views.py`` runs in KLayout's Python and starts the layout tool (``LAYOUT_TOOL``, which the make include sets) for its timing sessions, one corner a session with that corner's libraries alone. It compares:

* the LEF's macro name, origin and size with the DEF's die area, the GDS's prBoundary and the top cell's extent, and every LEF pin with the DEF's pins (name, direction, use, layer and rectangle within 0.005 um) and with the GDS's pin shapes and labels
* the ten supply pins of the LEF and the DEF with the tap table of ``doc/integration.rst``, and that table with the rule of kW/6 and 6 um
* the timing arcs of each Liberty model with the block's own timing at that model's corner, for the ports of both clocks (table below), each within 2%
* each mode's hand-off constraints: no ``source`` line, read back on the final database with no warning, and the same setup and hold slack as the project's SDC of that mode within 0.5 ps, both sessions with the flow's final parasitics (``final.spef``) read first, as the session that wrote the file read them, because the port delays follow the register nearest the mean clock arrival

.. list-table:: Ports whose model arcs are compared
   :header-rows: 1

   * - clock
     - inputs (setup and hold)
     - outputs (clock to output)
   * - ``clk``
     - the 26 ``sb_*`` inputs
     - ``out_*`` and ``sb_ready`` (21)
   * - ``reg_clk``
     - ``reg_req``, ``reg_write``, ``reg_addr[15:0]`` and ``reg_wdata[31:0]`` (50)
     - ``reg_ack``, ``reg_rdata[31:0]`` and, in revision 1.1, ``reg_irq`` (34)

Every arc is read at clock and data slew 0. The setup of a model (``setup_rising``) is compared with the period less the block's worst setup slack from that port, and its hold (``hold_rising``) with the negated worst hold slack, both with input delay 0 and with the driving cell and the clock uncertainty left out. The late clock-to-output arc (the group without ``sdf_cond``) is read at the SDC's 0.020 pF and compared with the block's arrival at the port, without derate. A block figure must come from a path to or from a register of the same clock.

The ports of each clock are also compared by name with the LEF. A model that lacks a LEF pin, or has a port that the LEF lacks, fails, so ``reg_irq`` must be in both models whenever the LEF has it. Where the LEF has no ``reg_irq`` (release 1.0), the script says so in a ``note`` line and compares ``reg_ack`` and ``reg_rdata`` alone. The early clock-to-output groups, other table points, the scan, reset and BIST ports (with the reset setup arcs of ``rst_n`` and ``reg_rst_n``), the models' pin capacitances and the netlist are not compared, and the script says so in ``note`` lines.

.. list-table:: Worst deviation of the models from the block, slow and fast corner
   :header-rows: 1

   * - arcs
     - release 1.0
     - revision 1.1
   * - ``clk`` setup and hold (52 each)
     - 0.00% and 0.00%
     - 0.00% and 0.00%
   * - ``clk`` clock to output (42)
     - 0.97% and 0.89%
     - 0.97% and 0.89%
   * - ``reg_clk`` setup (100)
     - 0.01% and 0.01%
     - 0.01% and 0.01%
   * - ``reg_clk`` hold (100)
     - 0.01% and 0.02%
     - 0.01% and 0.03%
   * - ``reg_clk`` clock to output (66 in 1.0, 68 in 1.1)
     - 0.52% and 0.53%
     - 0.52% and 0.53%

The block's clock-to-output at 0.020 pF lies 0.4% to 1% above the table's value, because the table's load index starts at the port net's own capacitance. In revision 1.1 the model gives ``reg_irq`` 1.2374 ns (rise) and 1.1878 ns (fall) at the slow corner, against 1.2439 ns and 1.1929 ns on the block. The bad input for this part is written by ``tests/cases/bad/check_views_irq/make_model.py``. It copies the views of revision 1.1 into the build folder with both ``reg_irq`` delay groups of the slow model 10% longer, and the check then fails with ``slow reg_clk clock_to_output over 2%: reg_irq rise: Liberty 1.3611 ns, block 1.2439 ns (+9.4%)`` and the same for the fall arc.

Revision 1.1
------------

``scripts/signoff_checks --eco`` runs the same scripts on the ECO layout of revision 1.1, with its patched sources in ``build/eco/src/``, its layout in ``build/eco/layout/`` and its sign-off run in ``build/signoff/sfb_1_1/``. The reset check then takes ``--irq``, which connects ``reg_irq`` in its testbench and judges it like the other outputs, and runs on the ECO layout's netlist instead of the synthesized one, since the ECO copies gates into the layout. The clock report gives the offset of the ``reg_irq`` register from the mean ``reg_clk`` arrival, as a figure only, because ``reg_irq`` has half a ``reg_clk`` period of budget. Because the ECO appends flops to the scan chains, ``scripts/check_floorplan.py`` runs on the ECO layout and its chain list as an eighth check, which ends with ``8 passed, 0 failed``.

Bad inputs
----------

``make check-bad`` (``scripts/signoff_checks --bad``, with the layout tool that the make include names) runs each script on an input that it must fail on, and passes only when each fails for the expected reason. The inputs are small files in ``tests/cases/bad/``, apart from the clock report's.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - seen failing with
   * - ``scan_shift_sim``
     - ``scan_shift/netlist.v``: eight chains of two flops, but chain 3 lists three flops and its last flop takes its scan input from the first
     - ``chain 3: the pattern arrives after 2 cycles, expected 3``
   * - ``xprop_reset``
     - ``xprop_reset/sfb.sv``: an ``sfb`` whose ``mbist_done`` flop has no reset
     - ``mbist_done is x`` from the first sample on, 411 unknown samples of 1719
   * - ``xprop_reset --irq``
     - ``xprop_reset_irq/sfb.sv``: an ``sfb`` of revision 1.1 whose ``reg_irq`` flop has no reset
     - ``reg_irq is x``, 75 unknown samples of 1794
   * - ``grid_current.py``
     - ``grid_current/``: one tap feeding 200 mA into a 10 um strap, a 33-cut TopVia1 array and a 3 um Metal5 strap
     - TopMetal1 and the tap at 25 mA/um, TopVia1 at 7.6 mA a cut, Metal5 at 41.7 mA/um
   * - ``clock_report``
     - ``build/layout/place.def`` with ``--estimate``: the placed layout, before the clock tree
     - all 47 port registers 4.4 to 6.7 ns from the mean at slow and 2.4 to 4.5 ns at fast
   * - ``check_topmetal2.py``
     - ``topmetal2/make_gds.py`` writes a TopMetal1 strap and a 6 um and a 2 um TopMetal2 line 4 um apart over 100 um
     - two shapes on TopMetal2, and TM2.bR broken at one place
   * - ``metal_density.py``
     - ``metal_density/make_gds.py`` writes a 200 um die with a strap on Metal1, Metal2, Metal4, Metal5 and TopMetal1 and none on Metal3
     - ``FAIL Metal3 has no shapes``
   * - ``check_views.py``
     - ``check_views/make_taps.py`` writes the final DEF's tap table with the third south tap 1 um east
     - ``tap table row not in the DEF: VSS south``, and that tap 7.000 um from 3W/6

Revision 1.2
------------

Revision 1.2 is a physical ECO on the routed database of revision 1.1, whose ``build/eco/layout/final.def`` is the start. It puts decap cells into clear filler sites, and about 50 clusters of spare cells with their tie cells into clear sites near the points of a pattern. Two scripts check the result against the start, ``check_decap_fill.py`` and ``check_spares.py``. Both read the DEFs with Python's standard library and the kit's LEFs under ``$PDK_ROOT/ihp-sg13g2/libs.ref``, print ``FIGURE`` lines, and end with a ``PASS`` line only when every check holds. A missing file, a line they cannot read, a section that holds a different number of statements than its header says, or an unknown via or master makes them fail.

The checks use these terms:

* A site is one 0.48 um column of a core row, as the DEF's ``ROW`` statements lay them out, and a row is 3.78 um high. The fillers are ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8``. The decaps are ``sg13g2_decap_4`` (4 sites) and ``sg13g2_decap_8`` (7 sites).
* A site is clear when no Metal1 or Via1 shape of a signal net comes within 0.22 um of its 0.48 x 3.78 um box. That is the kit's Metal1 spacing for shapes 0.3 um wide or more, as the supply plates of the decap cells are. Signal nets are those of the DEF's ``NETS`` section, so the supply grid in ``SPECIALNETS`` does not count. The shapes are the routed Metal1 wires with their width and end extensions (half the width unless the DEF gives one), the Metal1 ``RECT`` patches, and the Metal1 shapes and cuts of every via whose bottom layer is Metal1. The via geometry comes from the DEF's ``VIAS`` section or from the kit's ``sg13g2_tech.lef``. Distance is Euclidean at the corners, and a shape exactly 0.22 um away leaves the site clear.
* Spare cells and their tie cells are named ``spare_cNN_...``, where ``cNN`` is the cluster (for example ``spare_c07_flop0``, ``spare_c07_nand2_1`` and ``spare_c07_tielo0``). The tie cells are ``sg13g2_tielo`` and ``sg13g2_tiehi``. The point of a cluster is the mean of its cells' centres.
* The standard cells are all components except the SRAMs (``RM_IHPSG13_*``), the fillers and the decaps. Spare and tie cells are standard cells too, so they count in the share's denominator.

Decap fill
~~~~~~~~~~

``check_decap_fill.py --start START.def --final FINAL.def`` places every component of both DEFs on the sites of their rows and fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - fillers kept
     - a site that a filler held in the start is empty in the final, or held by something other than a filler, a decap or a ``spare_`` cell, or the two DEFs have different rows
   * - sites held
     - a site of a row is empty or held by more than one component, or a cell stands off the rows or off the site grid (the rows are already cut around the SRAMs)
   * - clear runs
     - four or more consecutive clear sites of a row are held by fillers alone, counted in sites

The clear sites are worked out on the final DEF's own routing. The figures are the decap cells of each master, ``decap_sites`` and their share of the start's filler sites, the filler sites before and after, ``filler_sites_clear`` and ``filler_sites_not_clear`` in the final, the number of clear filler runs of four sites or more and the longest run. ``decap_sites_not_clear`` is printed for information and is not judged.

Revision 1.1 has no decaps, so run with its DEF as both start and final the first two checks pass and the clear runs fail. It takes 7 s.

.. list-table:: ``check_decap_fill.py`` with the 1.1 DEF as start and final
   :header-rows: 1

   * - figure
     - value
   * - sites
     - 668,087
   * - filler sites
     - 405,892
   * - clear filler sites
     - 328,444
   * - filler sites that are not clear
     - 77,448
   * - clear filler runs of 4 sites or more
     - 8,209 (321,349 sites)
   * - longest clear filler run
     - 1,410 sites (``ROW_60`` from x = 1118.40 um)

We checked the shape reading against OpenROAD's own reading of the same DEF. Its wire iterator gives 243,788 Metal1 and Via1 shapes for the signal nets, and the script finds each of them with the same coordinates, plus the 15,445 Metal1 ``RECT`` patches that the iterator leaves out. A separate distance test on 20,000 random filler sites agreed with the script's clear flag on every one.

``tests/cases/bad/decap_fill/make_defs.py DEF OUT`` writes ``filler_removed.def``, which is the DEF less its first filler. With ``--filled`` it also writes ``filled.def``, in which every clear stretch of filler sites is taken by ``sg13g2_decap_8`` and then ``sg13g2_decap_4`` as far as they fit and the rest is refilled with fillers. The check passes on the ``filled.def`` of the 1.1 DEF (10 s): 42,158 ``decap_8`` and 4,270 ``decap_4`` hold 312,186 sites, which is 76.9% of the start's filler sites, and the longest clear filler run left is 3 sites. A fill that passes cannot cover much less, because it may leave at most three clear filler sites together.

Spare cells
~~~~~~~~~~~

``check_spares.py --def FINAL.def [--start START.def]`` fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - spare names
     - a ``spare_`` cell is not named ``spare_cNN_...``, or is a filler, a decap or an SRAM
   * - reach
     - the centre of a standard cell lies more than 150 um (Manhattan) from the point of every cluster, or there is no cluster
   * - share
     - spare and tie cells are more than 3% of the standard cells
   * - tied inputs
     - an input pin of a spare cell other than a tie cell is on no net, or on a net that is not driven by exactly one spare tie cell of its own cluster
   * - tie loads and tie nets
     - a tie net has more than 8 loads, or reaches a port or a pin of a cell that is not a spare
   * - open outputs
     - an output pin of a spare cell other than a tie cell is on a net with any other pin (a net that holds the output alone counts as open)
   * - start (``--start``)
     - the start has a ``spare_`` cell, or a component of the start other than a filler is missing from the final or has another master

Pin directions come from the kit's ``sg13g2_stdcell.lef``, and supply pins are skipped. The figures are the largest distance and its cell, the number of clusters, spare cells, tie cells and standard cells, the share, the number of tie nets and their largest load, and with ``--start`` the start's cells lost and moved. Moved cells are only counted. On the 1.1 DEF the check fails as it should, because there is no cluster, and it finds 30,634 standard cells and every cell of the start in place (4 s).

Spare flops off the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are ``sg13g2_sdfrbpq_1`` cells named ``spare_*`` and sit on no scan chain, with their scan inputs tied. ``check_floorplan.py`` (for the chains) and ``scan_shift_sim`` accept them only when they are named as an exclusion:

.. list-table::
   :header-rows: 1

   * - option
     - meaning
   * - ``--exclude-prefix PREFIX``
     - scan flops whose names begin with PREFIX must be off the chains
   * - ``--exclude-count N``
     - exactly N such flops must be found off the chains

The two options go together. The check fails when the number of flops with the prefix off the chains differs from N, when a flop with the prefix is in a chain, or, as before, when any other scan flop is off the chains. ``check_floorplan.py`` also leaves the excluded flops out of its scan-enable check, since their ``SCE`` is tied. Without the options both scripts behave exactly as before. The 1.1 DEF passes ``check_floorplan.py`` with ``--exclude-prefix spare_ --exclude-count 0`` and fails with a count of 2. A copy of that DEF with two spare flops and a ``tielo`` for each, kept in the build folder only, fails without the options (``2 scan flops are in no chain``) and passes with a count of 2. The netlist in ``tests/cases/bad/chains/`` passes ``scan_shift_sim`` with a count of 1, all eight chains shifting after two cycles.

``scripts/signoff_checks --bad`` runs these inputs as well, which adds about 23 s:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - seen failing with
   * - ``check_decap_fill.py``
     - ``filler_removed.def`` written by ``decap_fill/make_defs.py`` from the 1.1 DEF, against that DEF
     - ``sites held: 8 sites are empty``, and ``fillers kept`` for the same 8 sites
   * - ``check_decap_fill.py``
     - the 1.1 DEF as its own final
     - ``clear runs: 8209 runs of 4 or more clear sites hold fillers alone (321349 sites)``
   * - ``check_spares.py``
     - ``untied.def`` from ``spares/make_defs.py`` (two clusters among 400 cells), with ``SCE`` of ``spare_c01_flop0`` on no net
     - ``tied inputs: spare_c01_flop0 SCE is on no net``
   * - ``check_spares.py``
     - ``tie9.def``, one more spare ``nand2`` on the ``tielo`` net of ``c00``
     - ``tie loads: spare_c00_lo of spare_c00_tielo0 has 9 loads``
   * - ``check_spares.py``
     - ``far.def``, one cell 200 um north of ``c00``
     - ``reach``, the farthest ``u_far`` at 200.8 um
   * - ``check_spares.py --start``
     - ``lost.def`` against ``start.def``, which still has ``u_logic_17``
     - ``start cells kept: u_logic_17 of the start is not in the final``
   * - ``check_floorplan.py``
     - the 1.1 DEF with ``--exclude-prefix spare_ --exclude-count 2``
     - ``0 scan flops named spare_* are off the chains, expected 2``
   * - ``scan_shift_sim``
     - ``chains/netlist.v``, eight chains of two flops and one tied spare flop, with ``--exclude-count 2``
     - ``1 scan flops named spare_* are off the chains, expected 2``

``spares/make_defs.py`` also writes ``good.def``, on which the check passes with a largest distance of 127.7 um and a share of 2.44%.

On the revision 1.2 layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff_checks --spare`` runs the whole set on ``build/spare/layout`` after the sign-off command. The four-state reset check reads the revision 1.2 netlist, in which every spare flop has its reset tied active. The grid current reads the sign-off run's own grid analysis, whose power holds the decap cells' leakage (34 uW at the typical corner). The chain checks take the spare flops as an exclusion, with a count of two for each cluster that the stage's plan lists. In the recorded run (``runs/13_revision_1_2.rst``) all ten passed:

.. list-table::
   :header-rows: 1

   * - check
     - revision 1.2
   * - scan shift
     - 3,609 scan flops, 104 of them excluded, seven chains of 487 and one of 96
   * - four-state reset
     - 1,794 samples of the control outputs on the RTL and on the netlist, none unknown
   * - grid current at 1.25 times the peak power
     - 0.226% drop on VDD and 0.294% on VSS, worst segment 30.5% of the DC limit, largest tap 8.37 mA
   * - clock report
     - ``clk`` insertion 1.998 ns slow and 0.868 ns fast, port registers within 0.084 ns of the mean, the ``reg_irq`` register within 0.005 ns
   * - floorplan and chains
     - passed with the exclusion
   * - decap fill
     - 0 fillers lost, 0 empty sites, longest clear filler run 3 sites, 310,557 decap sites
   * - spare clusters
     - 52 clusters, 145.4 um largest distance, 2.64%, 208 tie nets of at most 8 loads
   * - TopMetal2, metal density
     - nothing above TopMetal1; Metal1 35.6% with the decap, the rest as in revision 1.1
   * - hand-off views
     - ``clk`` and ``reg_clk`` arcs of both models within 0.9% of the block, 158 pins

Revision 1.3
------------

Revision 1.3 is a metal-only ECO on the final database of revision 1.2. Two new flops and 16 gates are mapped onto the spare cells, and only Metal1 to Metal5 and their vias change. No cell is added, removed, moved or resized, and every filler and decap stays where it is. ``scripts/signoff_checks --rev1_3`` runs the set of ``--spare`` on ``build/rev1_3/layout`` with the sources in ``build/rev1_3/src`` and the sign-off run in ``build/signoff/sfb_1_3``. In place of the two checks of revision 1.2 it runs three against the final layout of revision 1.2 in ``build/spare/layout``, which is the start of the change. The variables ``REV1_3_LAYOUT``, ``REV1_3_SIGNOFF`` and ``REV1_3_CHECKS`` point the run at another layout folder, sign-off folder and output folder.

The two new flops take one spare flop each and join two ``clk`` chains, so 3,507 flops are on the chains and 2 x 52 - 2 = 102 spare flops stay off them. The chain checks get ``--exclude-count 102 --chained-count 2``. ``scan_shift_sim`` and ``check_floorplan.py`` then fail unless exactly 102 ``spare_`` flops are off the chains and exactly 2 are in them (``--chained-count`` is 0 by default, as for revision 1.2).

Layers of the GDS
~~~~~~~~~~~~~~~~~

``compare_gds_layers.py --start START.gds --final FINAL.gds --out FOLDER`` runs in KLayout's Python and compares the two files layer by layer. The layer names come from the kit's ``sg13g2.lyp``. Each layer falls in one of three classes:

.. list-table::
   :header-rows: 1

   * - class
     - layers
     - when it differs
   * - metal
     - Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2, in every datatype
     - reported
   * - marker
     - ``TEXT`` and ``prBoundary``, which make no mask
     - reported
   * - base
     - every other layer of the kit's table (Activ, GatPoly, Cont, pSD, NWell, DigiBnd and the rest)
     - the check fails

The hierarchies are compared first, with cells matched by name. A layer that no differing shape and no differing cell instance touches is equal after flattening, so it needs no XOR. Every other layer gets an XOR of the top cell's shapes in KLayout's deep mode, in four processes, and its area in um2 and the differing texts decide whether the layer differs. A moved cell is therefore compared on every layer that it holds. The script fails when a base layer differs or when the GDS holds a layer that the kit's table lacks. It prints one line a layer and the changed masks, and writes ``layers.csv`` and ``changed_layers.txt`` into the output folder.

.. list-table:: ``compare_gds_layers.py`` on the GDS of revisions 1.1 and 1.2
   :header-rows: 1

   * - start and final
     - result
     - time
   * - 1.2 and 1.2
     - passes, 33 layers, none changed
     - 2 s
   * - 1.1 and 1.2
     - fails on Activ, GatPoly, Cont, pSD and NWell (223,085 um2 of Activ), because the decap and spare cells were added
     - 58 s

Spare cells used
~~~~~~~~~~~~~~~~

``check_spares.py --def FINAL.def --start START.def --used-table TABLE.csv`` reads the pins, nets and components of both DEFs. A spare cell is used when any of its inputs has left its tie net or its output drives a net with another pin. It fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - cells kept
     - a component of the start is missing in the final, has another master, place or orientation, or the final has a component that the start lacks
   * - grid kept
     - a line of the final's ``SPECIALNETS`` section differs from the start's, so the supply grid changed
   * - unused spares
     - an input of an unused spare is not on a tie net of its own cluster, or its output is on a net with another pin
   * - used spares
     - a pin of a used spare is on no net, an input is on a net without exactly one driver, or an output drives a net with no load
   * - tie loads and tie nets
     - a tie net has more than 8 loads, or reaches a port or a cell that is not a spare
   * - changed nets
     - a net whose pins differ from the start's, or that is new, has more than 8 loads (the release's fanout limit)

Loads are the pins of a net other than its driver, which is a cell output or an input port. The table lists every spare and tie cell with its master, cluster, place, orientation, ``used`` (``yes``, ``no`` or ``tie``) and the net on each pin, and is written as the spare table of the hand-off set, with the used cells marked. On the 1.2 DEF as its own final the check passes with 624 spare cells, none used, and takes 3 s.

Fill kept
~~~~~~~~~

``check_decap_fill.py --metal-only --start START.def --final FINAL.def`` runs the checks of revision 1.2 and also requires every filler and decap of the start to be in the final under the same name, with the same master, place and orientation. The final may hold no filler or decap that the start lacks. Clear filler runs are worked out on the final's own routing as before, but a run of four or more clear sites is printed as a ``note`` and not failed, because a metal-only change cannot place a decap. On the 1.2 DEF as its own final it counts 24,930 fillers and 50,958 decaps and the longest clear filler run is 3 sites. With the 1.1 DEF as start and final it passes and reports the 8,209 clear runs.

Bad inputs
~~~~~~~~~~

``scripts/signoff_checks --bad`` runs these inputs as well. The generators write their files into ``build/checks/bad/`` from the layout of revision 1.2.

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - seen failing with
   * - ``compare_gds_layers.py``
     - ``gds_layers/make_gds.py`` copies the 1.2 GDS with one ``sg13g2_nand2_1`` moved three sites east and one more placed
     - ``base layers differ`` on Activ, GatPoly, Cont, pSD and NWell (4.75 um2 of Activ), in 26 s
   * - ``check_spares.py --used-table``
     - ``spares_1_3/make_defs.py`` writes ``good.def``, in which ``spare_c00_nand2_0`` takes a signal net on ``A`` and drives a cell input from ``Y``, and which passes. ``untied.def`` also takes ``A`` of ``spare_c01_inv0`` off its tie net
     - ``used spares: spare_c01_inv0 A is on no net``
   * - ``check_spares.py --used-table``
     - ``fanout9.def``, in which ``spare_c00_nand2_0`` joins a net of 8 loads
     - ``changed nets: _00427_ has 9 loads``
   * - ``check_spares.py --used-table``
     - ``moved.def``, with ``spare_c02_xor2`` one site east
     - ``cells kept: spare_c02_xor2 is at (412320 181440) FS``
   * - ``check_decap_fill.py --metal-only``
     - ``decap_fill_1_3/make_defs.py`` writes ``decap_moved.def``, with the first decap one site east
     - ``fillers and decaps kept``, and ``sites held`` for the site it left and the one it overlaps
   * - ``check_decap_fill.py --metal-only``
     - ``filler_removed.def``, the 1.2 DEF less its first filler
     - ``FILLER_0_162 (sg13g2_fill_1) of the start is not in the final``

Revision 2.0
------------

Revision 2.0 is the function of revision 1.3 synthesized and laid out afresh with its own flow (``rev2_0/flow/``). It keeps the outline, the pins and their order, the ten TopMetal1 taps and the supply grid of revision 1.3. The spare clusters of the revision 1.2 pattern are placed at the floorplan from ``rev2_0/spares.csv``, in which cluster ``spare_c02`` is moved into the ``reg_clk`` logic (``u_regport_reg``). Decap goes into every gap before detailed routing and fillers after it. Since no start layout is kept, the checks hold the layout to the files and figures that revision 2.0 must keep, not to a start DEF.

``scripts/signoff_checks --rev2_0`` runs the common checks on ``build/rev2_0/layout`` with the sources in ``build/rev2_0/src`` and the sign-off run in ``build/signoff/sfb_2_0``, and five checks of its own. The variables ``REV2_0_LAYOUT``, ``REV2_0_SIGNOFF`` and ``REV2_0_CHECKS`` point the run at another layout folder, sign-off folder and output folder. ``REV2_0_HOLD_TRACE`` names the trace of the hold buffers. Without it the hold buffers are counted only, and the run says so in a ``note`` line.

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - limit
   * - ``scan_shift_sim``
     - every chain of ``scan_chains.txt`` shifts in its own length, and the spare flops stay off the chains
     - exactly two spare flops a cluster of ``rev2_0/spares.csv`` off the chains (104), none in a chain
   * - ``xprop_reset --irq``
     - the control outputs after both resets, on ``build/rev2_0/src/rtl`` and ``sfb_final.v`` of the layout
     - no unknown sample
   * - ``grid_current.py``
     - the sign-off run's drop results at 1.25 times the peak power, per segment, per tap and per rail
     - as for the release
   * - ``clock_report``
     - link registers and SRAM clock lead at both corners, clock slew in every mode where an SDC limits it
     - as for the release
   * - ``check_floorplan.py`` on ``final.def``
     - outline, pin sides and layers, macro rows, the grid's layers, utilization, scan flops, chains and scan-enable trees
     - utilization 52 to 58%, chains 0 to 6 within one flop of each other, 104 ``spare_`` flops off the chains
   * - ``check_floorplan.py --stage grid`` on ``grid.def``
     - the same floorplan before placement, with the starting utilization
     - 52 to 54%
   * - ``check_taps.py``
     - supply pins, and the special wiring and its vias on TopMetal1 and Metal5, against ``build/rev1_3/layout/final.def``
     - equal
   * - ``check_decap_fill.py`` without ``--start``
     - sites, clear filler runs and decap capacitance of the final DEF
     - every site held once, no clear run of four or more filler sites, at least 1.693 nF
   * - ``check_spares.py --cluster-near spare_c02 u_regport_reg``
     - reach, share and tie nets of the clusters, and the point of ``spare_c02`` against the ``reg_clk`` logic
     - 150 um, 3%, 8 loads a tie net, ``spare_c02`` within 150 um of the centre of the ``u_regport_reg*`` cells
   * - ``check_hold_buffers.py``
     - the hold repair's cells (``hold*``) of the final DEF, and with a trace each of them in it
     - at most 40
   * - ``check_topmetal2.py``, ``metal_density.py``
     - the GDS
     - as for the release
   * - ``check_views.py --reference-lef``
     - the views as before, and the LEF's size, pin names and pin shapes against ``build/rev1_3/layout/views/sfb.lef``
     - equal within 0.005 um

The 1.693 nF is the decap of revisions 1.2 and 1.3 (``doc/floorplan.rst``).

Taps and grid
~~~~~~~~~~~~~

``check_taps.py --def FINAL.def --reference REFERENCE.def`` reads the ``PINS``, ``SPECIALNETS`` and ``VIAS`` sections of both DEFs. For every pin of ``USE POWER`` or ``GROUND`` it compares each port's net, layer, shape, place and orientation, so a tap that moves, changes layer or size, or goes missing fails. The special wiring is split into its segments (each ``ROUTED`` or ``NEW`` part), with every ``*`` in a point replaced by the value it stands for. The segments on TopMetal1 and Metal5 are compared as two sets, so the order in which a tool writes them does not matter. These are the straps and TopVia1 arrays that carry the taps' current into the grid. Each via that such a segment places must have the same definition in both ``VIAS`` sections. The check fails when a section is missing, when its count differs from its header, or when the reference has no supply pin or no wiring on one of the layers. On the 1.3 DEF it compares 10 tap ports and 8,723 segments (73 on TopMetal1 and 8,650 on Metal5) with 17 vias, in 1 s.

Decap of a fresh layout
~~~~~~~~~~~~~~~~~~~~~~~

``check_decap_fill.py --final FINAL.def --min-decap-nf 1.693 --max-filler-run 3`` runs with no start DEF. It keeps the site and clear-run checks of revision 1.2 (every site held exactly once, and no more than ``--max-filler-run`` consecutive clear sites held by fillers alone) and adds the decap capacitance. The capacitance is the count of each decap master times its oxide-capacitance upper bound (39.13 fF for ``sg13g2_decap_8`` and 19.57 fF for ``sg13g2_decap_4``, ``doc/floorplan.rst``), read from ``eco/decap_figures.py``, so both scripts use the same figures. The check prints ``decap_nf`` in every mode, and fails on it only when ``--min-decap-nf`` is given. A fresh layout cannot be checked without that option. The 1.2 DEF passes with 1.6931 nF.

The ``reg_clk`` cluster
~~~~~~~~~~~~~~~~~~~~~~~

``--cluster-near CLUSTER PREFIX`` takes the point of the cluster (the mean of its cells' centres, as for the reach) and the centre of every standard cell whose name begins with PREFIX, and fails when the point lies more than 150 um (Manhattan) from the mean of those centres. That is the place that ``scripts/layout_tables.py`` moves the cluster to. The check does not ask every one of those cells to lie within 150 um of the cluster, because the ``reg_clk`` logic is spread out. In the baseline its 94 cells lie between x = 180 um and 851 um and between y = 51 um and 210 um. The count that does is printed as ``near_cluster_logic_cells_within_reach``, for information.

Hold buffers
~~~~~~~~~~~~

``check_hold_buffers.py --def FINAL.def --max 40 [--trace TRACE.csv]`` counts the components whose names begin with ``hold``. The trace must have the columns ``instance``, ``group`` and ``cause``, and the check fails when a hold buffer of the DEF has no row or a row with an empty ``group``. Rows that name no hold buffer of the DEF are reported in a ``note``. The figures give the count and, with a trace, the count of each group.

Bad inputs
~~~~~~~~~~

``scripts/signoff_checks --bad`` runs these inputs as well, from the layouts of the release and of revisions 1.2 and 1.3:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - seen failing with
   * - ``check_taps.py``
     - ``taps/make_defs.py`` writes ``tap_moved.def``, the 1.3 DEF with its first ``VDD`` tap 1 um east
     - ``tap pins: VDD port 1 is VDD TopMetal1 (-5000 -5000 5000 5000) at (297400 1129000) N``
   * - ``check_taps.py``
     - ``strap_removed.def``, the 1.3 DEF less its first full TopMetal1 strap after the first wire of a net
     - ``straps: 1 TopMetal1 segments of the reference are missing``, the ``VDD`` strap at x = 1758 um
   * - ``check_decap_fill.py``
     - ``decap_fill_2_0/make_defs.py`` writes ``decap_removed.def``, the 1.2 DEF less its first 100 ``sg13g2_decap_8``
     - ``decap: 1.6892 nF in 50858 decap cells, below 1.693 nF``, and ``sites held`` for the 700 sites they left
   * - ``check_decap_fill.py``
     - ``filler_run.def``, the 1.2 DEF with its first ``sg13g2_decap_4`` replaced by four ``sg13g2_fill_1``
     - ``clear runs: 1 runs of 4 or more clear sites hold fillers alone (4 sites)``
   * - ``check_spares.py --cluster-near``
     - ``spares_2_0/make_defs.py`` writes ``good.def``, three clusters among 546 logic cells and 20 ``u_regport_reg`` cells with ``c02`` among the latter, and ``untied.def`` with ``SCE`` of ``spare_c01_flop0`` on no net
     - ``tied inputs: spare_c01_flop0 SCE is on no net``
   * - ``check_spares.py --cluster-near``
     - ``far.def``, one more cell at (235, 295) um, far north of the logic
     - ``reach``, the farthest ``u_far`` at 274.8 um
   * - ``check_spares.py --cluster-near``
     - ``share.def``, eight more inverters and a ``tielo`` in ``c01``, all tied
     - ``share: 24 spare and tie cells are 4.07% of the 590 standard cells``
   * - ``check_spares.py --cluster-near``
     - ``reg_moved.def``, with ``c02`` beside ``c00``, where the other clusters still reach every cell
     - ``cluster near logic: spare_c02 at (157.9, 119.1) um is 200.2 um from the centre``
   * - ``check_floorplan.py --stage grid``
     - the routed release DEF as a floorplan (52.9% at its own grid stage)
     - ``utilization: 55.2% of the core, target 53% (-1/+1 at grid)``
   * - ``check_views.py --reference-lef``
     - the views of revision 1.3 against ``reference_lef/make_lef.py``'s copy of their LEF with pin ``clk`` 1 um east
     - ``reference LEF: clk Metal2 (97.340 0.000 97.540 0.720) differs from the reference``, in 6 s
   * - ``check_hold_buffers.py``
     - ``hold_buffers/make_inputs.py`` writes ``hold41.def`` with 41 hold buffers
     - ``hold buffers: 41 in the DEF, more than 40``
   * - ``check_hold_buffers.py --trace``
     - ``hold40.def`` with ``trace_missing.csv``, which lacks ``hold39``
     - ``trace: hold39 is not in``

``good.def`` of the spares passes with a largest distance of 146.1 um, a share of 2.58% and ``c02`` 10.1 um from the registers' centre. ``hold40.def`` passes with ``trace.csv``.

On the baseline
~~~~~~~~~~~~~~~

Until the layout of revision 2.0 exists, ``build/rev2_0/baseline`` stands in for it: the revision 1.3 netlist through the revision 2.0 flow, with its GDS and views made by ``make rev2_0-gds`` and ``make rev2_0-views``. ``REV2_0_LAYOUT=build/rev2_0/baseline scripts/signoff_checks --rev2_0`` ended with ``9 passed, 4 failed`` in 57 s:

.. list-table::
   :header-rows: 1

   * - check
     - baseline
   * - scan shift
     - passed, 3,611 scan flops, 104 excluded, chains of 488, 488, 487 (five times) and 96
   * - four-state reset
     - passed, 1,794 samples on the RTL and on the netlist, none unknown
   * - grid current, clock report
     - not run, because ``build/signoff/sfb_2_0`` holds no sign-off run yet
   * - floorplan and chains
     - passed, utilization 56.0%
   * - starting utilization
     - passed, 53.7% on ``grid.def``
   * - taps and grid
     - passed, as in revision 1.3
   * - decap fill
     - passed, 50,387 ``decap_8`` and 6,109 ``decap_4`` (2.0912 nF), longest clear filler run 3 sites
   * - spare clusters
     - failed on reach: 385 cells beyond 150 um, the farthest 207.6 um from cluster ``c50``, all between y = 206 um and 667 um. Share 2.65%, every spare tied, ``spare_c02`` 43.5 um from the centre of the 94 ``u_regport_reg`` cells
   * - hold buffers
     - failed, 103 in the DEF
   * - TopMetal2, metal density
     - passed, Metal1 37.2%, Metal2 to Metal5 15.5% to 18.9%, TopMetal1 38.6%
   * - hand-off views
     - passed, the LEF's size and 158 pins as in revision 1.3, model arcs within 0.86% of the block

The grid current cannot take the drop results of revision 1.3 as a stand-in for the baseline. The solver's Metal1 nodes lie on the cell pins of the 1.3 placement, and 91,126 of its ``VDD`` resistors found no supply shape of the baseline DEF. Run on the layout of revision 1.3 with its own sign-off results (``REV2_0_LAYOUT=build/rev1_3/layout REV2_0_SIGNOFF=build/signoff/sfb_1_3``), the grid current, the clock report, the taps, the decap fill and the views passed. The chain checks, the hold buffers, the spare check and the grid-stage floorplan failed there as they should, because revision 1.3 uses two spare flops and 18 spare cells, holds 136 hold buffers and has no ``grid.def``. The clock report of the baseline was also run on the flow's own extraction from ``make rev2_0-views`` in place of the sign-off's parasitics, as a trial only. It passed with an SRAM lead of 1.476 ns at slow and 0.581 ns at fast, and port registers within 0.090 ns of the mean. No SDC of revision 2.0 sets a clock-path transition, so the clock slew is not judged.

Revision 2.1
------------

Revision 2.1 is revision 2.0 laid out afresh at a ``clk`` period of 6.666 ns, with the outline, pins, taps and grid
of revision 2.0. ``scripts/signoff_checks --rev2_1`` runs the checks of ``--rev2_0`` on ``build/rev2_1/layout`` with
the sources in ``build/rev2_1/src`` (constraints at 6.666 ns) and the sign-off run in ``build/signoff/sfb_2_1``. The
variables ``REV2_1_LAYOUT``, ``REV2_1_SIGNOFF`` and ``REV2_1_CHECKS`` point it at other folders. These checks differ
from revision 2.0's:

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - limit
   * - ``check_taps.py``
     - supply pins and the special wiring on TopMetal1 and Metal5 against ``build/rev2_0/layout/final.def``
     - equal
   * - ``check_views.py --reference-lef``
     - the LEF's size, pin names and pin shapes against ``build/rev2_0/layout/views/sfb.lef``
     - equal within 0.005 um
   * - ``check_hold_buffers.py --inserted``
     - the cells that a hold step inserted (``inserted_cells.tsv`` of the layout, steps ending in ``_hold``) and are
       still in the final DEF, each traced to its group at the fast corner (``make rev2_1-hold-fast``); a cell named
       ``hold`` and a number that no row lists fails
     - at most 40
   * - ``clock_report --clock-slew``
     - as before, and the clock slew and clock-pin slew at the slow, typical and fast corners in every mode
     - judged where an SDC limits it; a mode with nothing measured fails

The flow writes ``inserted_cells.tsv`` from the tables that its clock-tree, routing and ECO stages keep: every cell
that a repair step adds, with the step's name. Hold repair and power recovery, which repairs the hold misses that its
smaller cells cause, are the hold steps. The table must start with the line ``step``, ``instance``, ``master``
(tab-separated), and a missing table, another header or a row of other than three fields fails the check. On the
layout of the recorded run (``runs/20_revision_2_1.rst``) it counts 33 hold cells, 26 from the tree stage, 4 from
hold repair at routing and 3 from power recovery there, all on the ``sb_*`` link registers. ``make check-bad`` adds
eight bad inputs for these checks (41 hold-step cells, a 41st named ``rebuffer12``, a cell missing from the trace, a
bad header, a bad row, a missing table, the trace given a bad header, and a shift clock with no source), 46 in all.

Revision 3.0
------------

Revision 3.0 is the netlist of revision 2.1 in a tall die of 1140.48 x 1818.18 um (``doc/revision_3_0.rst``).
``scripts/signoff_checks --rev3_0`` runs the common checks on ``build/rev3_0/layout`` with the sources of revision 3.0
(``build/rev3_0/src``) and the sign-off run in ``build/signoff/sfb_3_0``. The variables ``REV3_0_LAYOUT``,
``REV3_0_SIGNOFF`` and ``REV3_0_CHECKS`` point it at other folders. ``check_floorplan.py``, its grid stage and
``check_taps.py`` are not run, because they hold the wide outline of the release and the taps of revision 2.0.
``check_outline.py`` holds the layout to its own outline in their place. These checks differ from revision 2.1's:

.. list-table::
   :header-rows: 1

   * - check
     - compares
     - limit
   * - ``check_outline.py``
     - outline, starting utilization, pins, macros, halos, channels, taps, layers and scan chains of ``final.def``
       against ``floorplan.def``, ``rev3_0/pins.csv``, ``rev3_0/macros.csv``, ``floorplan_channels.csv`` and
       ``scan_chains.txt`` (table below)
     - as in the table
   * - ``check_spares.py`` without ``--cluster-near``
     - reach, share and tie nets of the 52 clusters placed anew
     - 150 um, 3%, 8 loads a tie net
   * - ``check_views.py --pin-table rev3_0/pins.csv --integration doc/integration_taps_3_0.rst``
     - the views as before, and the LEF's signal pins against the pin table; no earlier LEF, since the outline and pins
       are new; the taps against the tap table of the tall outline, which the integration notes include
     - equal within 0.005 um
   * - ``scan_shift_sim``, ``clock_report --clock-slew``, ``check_decap_fill.py``, ``check_hold_buffers.py --inserted``
     - as for revision 2.1, the hold cells traced with ``make rev2_1-hold-fast`` on the layout and sign-off run of 3.0
     - 104 ``spare_`` flops off the chains, 1.693 nF, at most 40 hold cells

Outline check
~~~~~~~~~~~~~

``check_outline.py --def FINAL.def`` reads the DEFs with ``check_floorplan.py``'s reader and the kit's LEFs, and runs
that script's layer and scan chain checks. The floorplan, channel table and chain list default to the files beside the
DEF, the pin and macro tables to those of ``rev3_0/``. CI runs it on the placed DEF as well (``make rev3_0-outline``),
with the chain list of the placement (``scan_chains_place.txt``), so that a change to the settings that moves a pin, a
macro or a channel fails there before any routing. With ``clk_y`` moved 39.9 um north in a copy of the settings, that
target failed on 109 pin places. It fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - aspect, die width, core rows, x margins
     - the die is not 1:1.6 within 0.5% with the long side north-south, its width is not a multiple of 17.28 um, the
       core (the extent of the rows) is not a whole number of 3.78 um rows or a row lies off them, or an x margin is
       under 10.08 um
   * - utilization
     - the standard cells and macros of the floorplan DEF (LEF sizes, fill and decap aside) over its core lie outside
       52% to 54%, or the floorplan's die differs from the final's
   * - pin edges, places and order
     - an ``sb_*`` pin is not on the north edge, an ``out_*`` pin not on the south edge, another signal pin not on the
       west edge; a pin's layer or rectangle differs from its row of the pin table (centre less and plus half the size)
       or a pin is only in one of them; the pins along an edge stand in another order than the table's
   * - clk
     - ``clk`` lies more than 10% of the west edge's length from its middle
   * - macro orientation and places
     - an SRAM is in another orientation than N (R0) or FS (MX), or its master, place or orientation differs from its
       row of the macro table, or it is only in one of them
   * - halos
     - any other component, filler and decap included, overlaps an SRAM's box grown by 10 um
   * - channels, channel straps
     - a channel of the table overlaps an SRAM over its planned width, or holds no TopMetal1 strap of ``VDD`` or of
       ``VSS`` that lies wholly within its x range and runs over its whole height
   * - taps
     - the supply pins are not five on the north edge (``VDD VSS VDD VSS VDD`` west to east) and five on the south edge
       (``VSS VDD VSS VDD VSS``), a tap is more than a strap width from k W/6, is not on TopMetal1 or on no TopMetal1
       strap of its own net, or a supply pin stands on the east or west edge
   * - signal layers, supply layers
     - a wire of ``NETS`` or a signal pin is above Metal5, the grid uses a layer other than Metal1, Metal4, Metal5 and
       TopMetal1, or anything in the DEF but its non-default rules names TopMetal2
   * - scan flops, scan chains, scan enable trees, chain list
     - as ``check_floorplan.py`` with ``--exclude-prefix spare_ --exclude-count 104``

The figures are the die, aspect, width in 17.28 um steps, core, rows and margins, the floorplan's areas and
utilization, the pins of each edge, the pins that differ from the table, the distance of ``clk`` from the middle of
the west edge, the macros, the components in and outside the halos, each channel's width and whole straps, and the
taps of each edge. Passed checks of ``check_floorplan.py`` are printed as ``note`` lines. The check does not compare
the pin table with the order of ``rev3_0/flow/settings.tcl``, which the floorplan script placed the pins from, and it
takes the channels' widths from the floorplan's table rather than from the plan.

On the final layout in ``build/rev3_0/layout``, before its views and sign-off run existed, the check passed in 6 s:
die 1140.48 x 1818.18 um (1:1.5942, 66 steps of 17.28 um), 475 rows, margins 19.20 um and 11.34 um, 52.65% at the
floorplan, 27 pins north, 20 south, 109 west and none east as in the table, ``clk`` 0.21 um from the middle of the
west edge, 15 macros, no component in a halo, 10 channels with 2 to 14 whole strap pairs (61.04 um the narrowest),
taps five and five, chains of 460 and 461 flops on ``clk`` and 96 on ``reg_clk`` with the 104 spare flops off them.

Pin table of the views
~~~~~~~~~~~~~~~~~~~~~~

``check_views.py --pin-table TABLE.csv`` reads a table with the columns ``name``, ``direction``, ``layer``, ``x_um``,
``y_um``, ``width_um`` and ``height_um`` (lines beginning with ``#`` aside), such as ``rev3_0/pins.csv``, which
``scripts/layout_tables.py`` writes from the floorplan DEF. Every signal pin of the LEF must have a row, every row a
pin, and each pin the row's direction and exactly one shape, of the row's layer and rectangle within 0.005 um. The
figures are ``pin_table_rows``, ``pin_table_lef_signal_pins`` and ``pin_table_differences``. Without the option the
script runs as before. The views of revision 2.1 pass with the table written from their floorplan DEF.

Bad inputs
~~~~~~~~~~

``tests/cases/bad/outline_3_0/make_defs.py`` writes copies of the final DEF of revision 3.0 with one fault each into
``build/checks/bad/outline_3_0/``, and ``scripts/signoff_checks --bad`` runs ``check_outline.py`` on each with the
layout's floorplan, tables and chain list:

.. list-table::
   :header-rows: 1

   * - bad input
     - seen failing with
   * - ``pin_east.def``, ``scan_en`` on the east edge
     - ``pin edges: scan_en is on the east edge, not the west``
   * - ``pin_shifted.def``, ``reg_ack`` 0.48 um north
     - ``pin places: reg_ack is Metal3 (0.000 919.760 0.720 919.960), the table has Metal3 (0.000 919.280 0.720 919.480)``
   * - ``pins_swapped.def``, ``reg_req`` and ``reg_write`` in each other's place
     - ``pin order: west edge, pin 26 from the south is reg_write, the table has reg_req``
   * - ``macro_fn.def``, ``u_hist_ram3.u_macro`` turned to FN
     - ``macro orientation: u_hist_ram3.u_macro is FN (MY), only N (R0) or FS (MX)``
   * - ``halo_cell.def``, the first ``sg13g2_fill_2`` moved into the halo west of ``u_tap_ram``, 4.8 um from the macro
     - ``halos``: the filler ``is in the 10 um halo of u_tap_ram.u_macro``
   * - ``tap_moved.def``, the first north ``VDD`` tap one strap pair (31.68 um) east, on the next ``VDD`` strap
     - ``taps: north tap 1 (VDD) is 25.68 um from 1W/6 = 190.08 um, more than a strap width of 10.00 um``
   * - ``taps_swapped.def``, the first north ``VDD`` and ``VSS`` taps in each other's place
     - ``taps: north taps west to east are VSS VDD VDD VSS VDD, expected VDD VSS VDD VSS VDD``
   * - ``signal_topmetal1.def``, the first Metal5 wire of ``NETS`` on TopMetal1
     - ``signal layers: signal wires and pins above Metal5: TopMetal1``
   * - ``topmetal2.def``, a TopMetal2 strap in the grid
     - ``supply layers: ... and TopMetal2 is used``
   * - ``die_wide.def``, the die 2% wider
     - ``aspect: die 1163.29 x 1818.18 um is 1:1.5630, not 1:1.6 within 0.5%``
   * - ``channel_straps.def``, without the TopMetal1 straps of the narrowest channel (both pairs east of R6)
     - ``channel straps: R6 x 1060.24 to 1121.28 holds no whole TopMetal1 VDD strap``
   * - the final DEF with ``channels_widened.csv``, the west channel of R6 15 um wider, into ``u_tap_ram``
     - ``channels: R6 x 19.20 to 125.00 is not free over its planned 105.80 um``
   * - the final DEF with ``floorplan_extra_macro.def``, the floorplan with a 16th SRAM
     - ``utilization outside 52% to 54%: 57.45% of the core`` (the figure follows the layout, and the check matches 57. alone)
   * - the final DEF with ``--exclude-count 103``
     - ``scan chains: 104 scan flops named spare_* are off the chains, expected 103``

The views of revision 3.0 come after its layout, so the bad input of ``--pin-table`` is the table that
``layout_tables.py`` writes from the floorplan DEF of revision 2.1, with the row of ``clk`` 1 um east (``make_defs.py
--pin-table``), against the views of revision 2.1. It fails with ``pin table: clk Metal2 (97.340 0.000 97.540 0.720)
differs from the table's Metal2 (98.340 0.000 98.540 0.720)``.

BIST entry unit bench
~~~~~~~~~~~~~~~~~~~~~

``make rev3_0-unit`` runs ``tests/cases/bist_entry/sfb_bist_entry_tb.sv`` in the four-state simulator on the core side
of the register port of revision 3.0 (``sfb_regport_core`` with its synchronizers and clock gate). It drives the
``reg_clk`` side's levels cycle by cycle and moves the BIST entry over whole transfers, 101 runs in 11 cases, and
checks on every cycle that ``port_idle`` is high exactly when the port is idle or acknowledging with no admitted
transfer pending, that an admitted tap read is performed and returns its word, and that every later read is refused.
Over a ``CTRL`` write of the swap bit it checks one ``swap_request`` for a write decoded before or at the entry or
admitted at it, none for a later one, and the engine stopped throughout, since run stays held at 0. It ends with
``BIST ENTRY PASS: 11 cases, 101 runs`` and CI runs it. It catches the one mutant of sign-off's draw that the locked
bench leaves, which counts the decode cycle as idle. ``scripts/signoff_checks --bad`` runs it on copies of the RTL
with one fault each from ``tests/cases/bad/bist_entry/``:

.. list-table::
   :header-rows: 1

   * - bad input
     - seen failing with
   * - ``decode_admitted.patch``, the decode cycle counted as idle for the admission
     - ``BIST ENTRY FAIL [entry swept over a read, offset 6, ...] port_idle 0, expected 1``
   * - ``waiting_ignored.patch``, the waiting level left out of the admission
     - ``BIST ENTRY FAIL [entry with waiting high, ...] port_idle 1, expected 0``
   * - ``admit_never_cleared.patch``, the admission kept past its decode
     - ``BIST ENTRY FAIL [entry with waiting high, ...] port_idle 0, expected 1``
   * - ``swap_at_active.patch``, the swap gated by the BIST being active at the execute
     - ``BIST ENTRY FAIL [entry swept over a CTRL.swap write, offset 2, ...] CTRL.swap write in flight at the entry
       should request the swap``

With the 15 inputs of the outline and these 4, ``make check-bad`` runs 65 in all.
