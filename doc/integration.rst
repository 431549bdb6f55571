Integration notes
=================

This page is for the chip team that places ``sfb`` twice on the payload processor. The function and the register map are in ``plan.rst`` and ``interface.rst``, and the floorplan and grid are derived in ``floorplan.rst``.

Hand-off set
------------

``make handoff`` rebuilds the set of revision 1.2, from its layout, into ``build/handoff/``. ``make handoff-1.1`` writes the set of revision 1.1 into ``build/handoff_1_1/`` and ``make handoff-1.0`` that of release 1.0 into ``build/handoff_1_0/``. Each needs a ``make signoff`` run first, because the per-tap currents come from the sign-off run's grid analysis. The files below are in every set, those of revisions 1.1 and 1.2 have ``reg_irq``, and revision 1.2 adds the spare and decap tables (Revision 1.2, below).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sfb.gds``
     - the block with the kit's cells and SRAMs merged
   * - ``sfb.lef``
     - abstract, pins on Metal2 and Metal3, supply pins on TopMetal1, every used layer blocked over the die
   * - ``sfb_slow.lib``, ``sfb_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written from a session with that corner alone and its extracted wires, with ideal input drive
   * - ``sfb.v``
     - final gate netlist without filler and antenna cells
   * - ``sfb_slow.spef``, ``sfb_fast.spef``
     - parasitics extracted from the final layout
   * - ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``
     - the constraints of each mode, each written from a session that read that mode alone, with nothing sourced
   * - ``sfb_tap_currents.csv``
     - current of every supply tap at the peak workload and at 1.25 times it
   * - ``sfb_rail_currents.csv``
     - each rail's total current, static drop at the peak workload and at 1.25 times it, and its worst current density as a share of the LEF's DC limit
   * - ``sfb_grid_density.csv``
     - the worst current density of every layer and via of each rail at 1.25 times the peak workload, and where it is

Physical
--------

The die is 1814.40 x 1134.00 um. Signals use Metal1 to Metal5, and the block's grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip, and the block has no shape on it. The chip must route nothing over the block on Metal5 or below.

Supply enters only at ten TopMetal1 pins, five a rail, at x = W/6 to 5W/6 on the north and south edges: north VDD, VSS, VDD, VSS, VDD and south VSS, VDD, VSS, VDD, VSS. Each pin sits on its own net's strap of a strap pair, 6 um either side of its x. The chip's TopMetal2 straps should land on these pins only. The table below is written by ``scripts/check_views.py --write-taps`` from the final DEF of commit 1f2346e, and the same script holds the LEF and the DEF of every later layout to it, the release run's included (``runs/09_release.rst``).

.. list-table:: Supply taps
   :header-rows: 1

   * - net
     - edge
     - x (um, pin centre)
     - y range (um)
     - layer
     - width (um)
   * - VDD
     - north
     - 296.40
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 610.80
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 901.20
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 1215.60
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 1506.00
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 308.40
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 598.80
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 913.20
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 1203.60
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 1518.00
     - 0.00 to 10.00
     - TopMetal1
     - 10.00


The signal pins keep their bus order and stand at least 1.92 um apart, 20 um clear of the die corners (``doc/floorplan.rst``, Pins). The placed positions are those of the final DEF of the release run (``runs/09_release.rst``), and the LEF has the same pins:

.. list-table:: Signal pins
   :header-rows: 1

   * - ports
     - edge
     - layer
     - region for the pins (um)
     - pin centres placed (um)
   * - ``sb_valid``, ``sb_data[15:0]``, ``sb_beam[2:0]``, ``sb_subband[4:0]``, ``sb_frame_start``, ``sb_ready``
     - west
     - Metal3
     - y 683.86 to 991.70
     - y 684.18 to 738.78, 27 pins
   * - ``out_valid``, ``out_data[15:0]``, ``out_beam[2:0]``
     - east
     - Metal3
     - y 140.12 to 407.40
     - y 289.38 to 341.88, 20 pins
   * - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, the register port, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``mbist_mode``, ``mbist_done``, ``mbist_fail``
     - south
     - Metal2
     - x 38.72 to 289.04
     - x 39.84 to 287.52, 108 pins
   * - ``reg_irq`` (revision 1.1)
     - south
     - Metal2
     - one pitch after ``reg_rdata[31]``
     - x 289.44

The chip owns TopMetal2 over the block, the metal fill of every layer (``doc/releases.rst``, Metal density, gives what it must add) and the supply straps that feed the ten taps.

Clocks and resets
-----------------

``clk`` must arrive at the ``clk`` pin with the insertion delay of the block's own tree in mind: 1.99 ns at the slow corner and 0.87 ns at the fast corner from the pin to the registers, with the SRAM clock pins 1.18 ns earlier at the slow corner and 0.49 ns at the fast corner (``scripts/clock_report`` in the whole run on commit 2f75505, ``runs/10_readback.rst``). Port budgets assume the chip's flops sit across the die: ``sb_*`` 4.73 ns of the 7.272 ns period on each side, ``out_*`` 3.27 ns, and the register port 16 ns of its 40 ns. ``reg_clk`` is asynchronous to ``clk``.

Each reset must be held for at least 120 ns with its clock running, which covers the two-stage synchronizer of each domain at the 40 ns ``reg_clk``. The two resets may be asserted in any order, and either may be asserted while the other domain runs (``plan.rst``, Resets).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clocks
     - use
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 0
     - ``clk`` 7.272 ns, ``reg_clk`` 40 ns
     - normal operation
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, ``mbist_mode`` = 1
     - as func
     - memory BIST, entered and left by ``mbist_mode`` alone
   * - shift and capture
     - ``test_mode`` = 1 for the whole test, ``scan_en`` = 1 to shift and 0 for the capture cycle
     - both 40 ns from the tester
     - scan test, reset synchronizers bypassed and every SRAM disabled

``test_mode`` is static during test and must not change while the clocks run. The hand-off constraints of each mode (``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``) hold the same settings.

Start-up
--------

After reset the engine is stopped with ``sb_ready`` low. Software loads the standby merge map, swaps it in, loads the modulation words and taps (``tests/cases/coefficients`` holds the tables from ``model/gen_coefficients.py``), enables beams and sets ``CTRL.run``. The engine then clears the history for 258 cycles, and ``sb_ready`` rises in the cycle after (``plan.rst``, Start, stop and memory access, gives the exact cycles).

Signal levels
-------------

The model's figures (``model/README.rst``) set two rules for the payload software:

* A carrier should stay about three quarters of a subband inside the outer edges of its merged subbands. At that guard the error against the ideal gained signal is about -61 dB, and at half a subband about -47 dB.
* The DCT-IV is orthonormal, so a narrowband carrier's subband samples peak at about 5.7 times its amplitude. Such a carrier can reach about -15 dBFS at the output before the 16-bit subband samples saturate.

The prototype rebuilds white noise at about 62 dB SNR through an analysis bank of the same prototype. A better perfect-reconstruction prototype would change the tap table only.

Test
----

Scan has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 6 on ``clk`` (486 flops in chains 0 to 4, 485 in chains 5 and 6) and chain 7 on ``reg_clk`` (94 flops), 3,494 flops in all, shifted at 25 MHz with ``test_mode`` and ``scan_en`` high (``scripts/scan_shift_sim`` in the whole run on commit 2f75505). Revision 1.1 appends its flops at the chains' ends: 487 flops in each of chains 0 to 6 and 96 in chain 7, 3,505 in all (the same check in the run on commit af0bca1). ``test_mode`` keeps every SRAM disabled. The chain order is ``scan_chains.txt`` of the layout folder.

The memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all 15 macros at once. The sequence is: raise ``mbist_mode`` and hold it; the block stops the engine, lets a register transfer in flight finish and runs the march; ``mbist_done`` then rises and ``mbist_fail`` is valid, and ``MBIST_FAIL`` gives the failing macros; drop ``mbist_mode`` to leave, after which the engine stays stopped and must be loaded and started again. With the engine stopped, ``mbist_done`` rises 2,572 ``clk`` cycles after the rise of ``mbist_mode``, about 18.7 us at 7.272 ns.

Changes in revision 1.1
-----------------------

Revision 1.1 adds the interrupt output ``reg_irq`` and is made as a functional ECO on the release 1.0 layout (``eco/README.rst``). The chip sees the changes below. Figures of both revisions come from the whole ``make signoff`` run on commit af0bca1 (``runs/11_revision_1_1.rst``), which rebuilt release 1.0 with the figures of its recorded run.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - revision 1.1
   * - pins
     - 157, 108 of them signals on the south edge
     - 158, ``reg_irq`` added on Metal2 at x 289.44 um on the south edge, every other pin in place
   * - registers
     - ``ID`` 0x5FB0_0001, 0x000B and 0x000C unmapped
     - ``ID`` 0x5FB0_0002, ``EVENT`` at 0x000B, ``IRQ_ENABLE`` at 0x000C (``interface.rst``)
   * - register access
     - acknowledged in the cycle that it takes effect
     - acknowledged one ``clk`` cycle later
   * - scan chains
     - 486, 486, 486, 486, 486, 485, 485 and 94 flops
     - 487 in chains 0 to 6 and 96 in chain 7
   * - cells
     - 30,434, 473,439 um2
     - 30,634, 475,727 um2: 280 added, 80 removed, none moved or resized
   * - nets routed again
     - none
     - 479 routed again after their pins changed, 758 rerouted in all of 31,109
   * - worst setup slack, slow corner
     - +0.521 ns
     - +0.282 ns
   * - worst hold slack, fast corner
     - +0.092 ns
     - +0.092 ns
   * - power at the peak workload
     - 31.21 mW
     - 31.25 mW
   * - static drop at 1.25 times the peak power
     - 0.229% VDD, 0.304% VSS
     - 0.229% VDD, 0.305% VSS
   * - largest tap current at 1.25 times
     - 8.45 mA
     - 8.44 mA
   * - ``clk`` insertion, slow and fast
     - 1.991 and 0.865 ns
     - 1.997 and 0.868 ns

``reg_irq`` is a level on ``reg_clk`` from a flop through a port buffer. Its budget is half the ``reg_clk`` period outside the block (20 ns), which leaves 18.0 ns of slack at the slow corner. Its register sits 0.005 ns from the mean ``reg_clk`` arrival. The chip should ignore it while ``test_mode`` is high, since it carries scan data in shift.

Revision 1.2
------------

Revision 1.2 adds decap cells and 52 clusters of spare cells to the routed layout of revision 1.1 (``doc/floorplan.rst``, Revision 1.2). Function, ports, registers, constraints and timing intent are those of revision 1.1, and no cell of revision 1.1 moved or changed master. Its hand-off set adds three tables:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sfb_spare_cells.csv``
     - every spare and tie cell: name, master, cluster, lower-left corner in um, orientation
   * - ``sfb_spare_reach.csv``
     - for each cluster, the nearest ``clk`` leaf, ``reg_clk`` leaf, scan-enable net and reset net of each clock that has room for one more load, with its distance from the cluster's centre
   * - ``sfb_decap.csv``
     - decap cells and capacitance by region (macro rows R1 to R4 and the zones between them, by sixths of the width), and the block's total

Decap
~~~~~

The block holds 35,575 ``sg13g2_decap_8`` and 15,383 ``sg13g2_decap_4`` cells between VDD and VSS, 1.693 nF by the oxide-capacitance upper bound (about 91% of that by simulation of the cells). One ``clk`` cycle at the peak workload takes 189.4 pC (31.25 mW at 1.2 V over 7.272 ns). If the block's decap alone supplied that charge, the supply would droop by 112 mV, so the chip's grid, package and its own decoupling must carry most of each cycle's charge. The decap leaks 34 uW at the typical corner, which the power, drop and current figures of revision 1.2 include. Decap sits wherever the logic and its wires leave room:

.. list-table:: Decap by region, pF (``sfb_decap.csv``)
   :header-rows: 1

   * - region
     - x 0 to W/6
     - W/6 to W/3
     - W/3 to W/2
     - W/2 to 2W/3
     - 2W/3 to 5W/6
     - 5W/6 to W
     - total
   * - R1 (north macro row)
     - 52
     - 0
     - 0
     - 0
     - 0
     - 36
     - 88
   * - R2 to R1 (upper band)
     - 133
     - 79
     - 125
     - 112
     - 57
     - 84
     - 590
   * - R2
     - 51
     - 0
     - 0
     - 0
     - 0
     - 31
     - 82
   * - R3 to R2 (spine)
     - 7
     - 0
     - 0
     - 0
     - 2
     - 6
     - 15
   * - R3
     - 47
     - 0
     - 4
     - 0
     - 22
     - 62
     - 134
   * - R4 to R3 (lower band)
     - 162
     - 62
     - 71
     - 74
     - 135
     - 199
     - 702
   * - R4 (south macro row)
     - 66
     - 0
     - 0
     - 0
     - 0
     - 16
     - 81
   * - all
     - 517
     - 141
     - 199
     - 186
     - 216
     - 434
     - 1693

The two bands hold three quarters of it. The macro rows and the spine hold decap only beside their ends and in a few gaps, where they have rows at all.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Every standard cell lies within 150 um of a cluster's centre. A cluster holds two scan flops with reset (``sg13g2_sdfrbpq_1``), two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_a21oi_1``, one ``sg13g2_buf_4`` (the clock tree's leaf master) and four ``sg13g2_tielo``. Every spare input sits on one of the cluster's tie nets (``spare_cNN_tieK``) and every spare output is open, so each spare flop holds 0 under its reset and is on no scan chain. A change that uses spares keeps every base layer:

1. Take the cluster nearest the logic to change from ``sfb_spare_cells.csv``.
2. Cut the inputs that the change needs off their tie net, and wire them and the outputs to the logic, on the metal and via layers only. A tie net may keep any of its loads.
3. Give a spare flop its clock from the ``clk`` or ``reg_clk`` leaf of ``sfb_spare_reach.csv``, or hang it on the cluster's ``sg13g2_buf_4`` as a leaf of its own fed from a parent net with room, its reset from the reset net listed for its clock, and its scan enable from the listed scan-enable net. Its scan input can stay tied, and the chain checks then name it as an exclusion.
4. Route the changed nets incrementally, and sign off with a frozen table that keeps ``base_layers`` (the same cells in the same places, fill and decap too), so that only metal and via masks change.

A change that needs new cells rather than spares will mostly have to take its sites from decap cells. The 88,107 filler sites left are the 77,444 that lie near signal wires and runs of one to three clear sites.

Changes in revision 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Figures of revision 1.1 come from the whole ``make signoff`` run on commit af0bca1 (``runs/11_revision_1_1.rst``) and those of revision 1.2 from the whole run recorded in ``runs/13_revision_1_2.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1.1
     - revision 1.2
   * - standard cells
     - 30,634, 475,727 um2
     - 31,466, 488,841 um2: 832 spare and tie cells added in 52 clusters, none removed, moved or resized
   * - decap
     - none
     - 35,575 ``decap_8`` and 15,383 ``decap_4`` in 310,557 sites, 1.693 nF (upper bound)
   * - filler sites
     - 405,892
     - 88,107
   * - nets
     - 31,109
     - 31,317: 208 tie nets added, 109 nets of revision 1.1 rerouted with short Metal2 jogs
   * - pins, registers, scan chains
     - 158 pins, chains of 487 (x7) and 96
     - unchanged; the 104 spare flops are on no chain
   * - worst setup slack, slow corner
     - +0.282 ns
     - +0.281 ns
   * - worst hold slack, fast corner
     - +0.092 ns
     - +0.092 ns
   * - power at the peak workload
     - 31.25 mW (leakage 7 uW)
     - 31.29 mW (leakage 42 uW, 34 uW of it decap)
   * - static drop at 1.25 times the peak power
     - 0.229% VDD, 0.305% VSS
     - 0.226% VDD, 0.294% VSS
   * - largest tap current at 1.25 times
     - 8.44 mA
     - 8.37 mA
   * - ``clk`` insertion, slow and fast
     - 1.997 and 0.868 ns
     - 1.998 and 0.868 ns
   * - Metal1 density of the die
     - 26.1%
     - 35.6%

Revision 1.3
------------

Revision 1.3 adds ``EVENT[2]`` input_drop with its enable ``IRQ_ENABLE[6]`` and reads the ID 0x5FB0_0003 (``doc/interface.rst``, Revision 1.3). It is a metal-only change on the final layout of revision 1.2: 18 spare cells in clusters 2 and 12 take the logic (``eco/rev1_3/README.rst``), and no cell was added, removed, moved or resized. Every filler and decap cell stands as in revision 1.2, and the power grid is untouched. Ports, pins, the other registers, constraints and timing intent are those of revision 1.2.

For the chip
~~~~~~~~~~~~

- The interrupt service can read ``EVENT[2]`` and clear it by W1C. It is set for every sample that ``ORDER_DROPS`` counts, also at 0xFFFF.
- ``IRQ_ENABLE[6]`` resets to 0, so software that wrote ``IRQ_ENABLE`` with bits [31:6] at 0 sees no change in ``reg_irq``. Software that writes ones above bit 5 enables the new interrupt.
- The new term reaches ``reg_irq`` one ``clk`` cycle later than the other bits. A W1C of ``EVENT[2]`` or a write that clears ``IRQ_ENABLE[6]`` still has ``reg_irq`` low by the ``reg_clk`` edge where that write's ``reg_ack`` rises.
- The masks to remake are those that the GDS comparison names (``sfb_changed_masks.txt``): Metal1 to Metal5 and Via1 to Via4. No layer below Metal1 and neither TopMetal layer differs from revision 1.2, so the base masks of revision 1.2 are reused.
- The hand-off set is that of revision 1.2 with two changes. ``sfb_spare_cells.csv`` gains a ``used`` column (``yes`` for the 18 used spare cells, ``no`` for the 606 left, ``tie`` for the 208 tie cells) and the nets on each pin. ``sfb_changed_masks.txt`` and ``sfb_spares_left.csv`` (spare cells left unused by region and master) are new. ``sfb_spare_reach.csv`` and ``sfb_decap.csv`` of revision 1.2 still hold, except that the scan-enable net listed for cluster 12 (``net1378``) now has 8 loads and no room.
- Scan chains 0 and 2 hold 488 flops, the other ``clk`` chains 487 and the ``reg_clk`` chain 96, 3,507 in all. The ATPG setup must take the new chain lists (``scan_chains.txt`` of the layout).

Spares left
~~~~~~~~~~~

After revision 1.3, 606 spare cells of revision 1.2 are left, tied as before, in the same regions as the decap table. Clusters 2 and 12, in the lower band next to the register core, gave up 8 and 10 cells. Each keeps one ``sg13g2_sdfrbpq_1`` and cluster 2 still has a ``sg13g2_nor2_1``, a ``sg13g2_mux2_1`` and a ``sg13g2_xor2_1``. Cluster 12 has a ``sg13g2_nand2_1`` left. Regions R2 and R1 hold no cluster, since no standard cell stands in the macro rows there.

.. list-table:: Spare cells left unused by region (``sfb_spares_left.csv``)
   :header-rows: 1

   * - region
     - a21oi
     - buf_4
     - inv
     - mux2
     - nand2
     - nor2
     - flops
     - xor2
     - all
   * - R4
     - 2
     - 2
     - 4
     - 2
     - 4
     - 4
     - 4
     - 2
     - 24
   * - R4 to R3
     - 18
     - 18
     - 36
     - 19
     - 37
     - 37
     - 38
     - 19
     - 222
   * - R3
     - 4
     - 3
     - 9
     - 3
     - 7
     - 8
     - 9
     - 4
     - 47
   * - R3 to R2
     - 1
     - 2
     - 1
     - 2
     - 3
     - 2
     - 1
     - 1
     - 13
   * - R2 to R1
     - 25
     - 25
     - 50
     - 25
     - 50
     - 50
     - 50
     - 25
     - 300
   * - block
     - 50
     - 50
     - 100
     - 51
     - 101
     - 101
     - 102
     - 51
     - 606

Revision 2.0
------------

Revision 2.0 is the function of revision 1.3, synthesized and laid out again for a full new mask set with less power
and cell area (``doc/revision_2_0.rst``, ``runs/17_revision_2_0.rst``, ``runs/18_revision_2_0_area.rst``). Ports, registers, the ID (0x5FB0_0003),
constraints and timing intent are those of revision 1.3, and so is the one-cycle gap of the interrupt level when the
new term rises as another falls (Revision 1.3, above), because the function is the same. The chip's own revision
register tells the two apart.

For the chip
~~~~~~~~~~~~

- Every mask is new. The footprint, the signal pins in their places and order, the ten TopMetal1 taps and the grid
  are those of revision 1.3: the sign-off command's frozen check compares ports, pins, pin order and outline with the
  revision 1.3 DEF, the own view check holds the LEF's size and pins equal to revision 1.3's, and
  ``scripts/check_taps.py`` finds the tap pins and the TopMetal1 and Metal5 wiring of the grid unchanged.
- The timing models, netlist and parasitics are new and must replace those of revision 1.3 in the chip's timing.
  The input and output budgets are the same.
- Power at the peak workload is 25.22 mW against 31.30 mW, and the largest tap current at 1.25 times it is 7.06 mA
  against 8.37 mA (``sfb_tap_currents.csv``).
- Scan has the same eight chains, stitched by clock leaf: 451 flops in chains 0 to 4, 450 in chains 5 and 6 and 96 in
  chain 7, 3,251 in all, 256 fewer than revision 1.3 (30 flags more from the power patch, 286 flops fewer from the
  area patch). The ATPG setup must take the new chain list (``scan_chains.txt`` of the layout).
- The 52 spare clusters hold the cells and ties of revision 1.2, spread so that every standard cell lies within
  150 um of one (149.2 um at most), with cluster 2 beside the ``reg_clk`` logic. The table is ``sfb_spare_cells.csv``.
- Decap is 54,837 ``sg13g2_decap_8`` and 4,852 ``sg13g2_decap_4``, 2.241 nF by the oxide upper bound, against
  1.693 nF in revisions 1.2 and 1.3 (``sfb_decap.txt``). No run of four or more clear sites holds fill alone.

``make handoff`` writes the set of revision 2.0 into ``build/handoff/``, and ``make handoff-1.3`` writes that of
revision 1.3 into ``build/handoff_1_3/``.

.. list-table:: Revision 2.0 against revision 1.3 (sign-off figures)
   :header-rows: 1

   * - figure
     - revision 1.3
     - revision 2.0
   * - power at the peak workload
     - 31.30 mW
     - 25.22 mW
   * - cell area (standard and spare cells)
     - 488,841 um2
     - 449,726 um2
   * - placed cells
     - 31,466
     - 28,098
   * - setup slack, slow corner
     - +0.275 ns
     - +0.349 ns
   * - hold slack
     - +0.092 ns
     - +0.022 ns
   * - static drop at 1.25 times the peak power, VDD and VSS
     - 0.23% and 0.29%
     - 0.23% and 0.22%
   * - largest tap current at 1.25 times the peak power
     - 8.37 mA
     - 7.06 mA
   * - worst grid segment against the DC limit
     - 30.5%
     - 19.5%
   * - SRAM clock lead, slow and fast
     - 1.185 and 0.492 ns
     - 1.436 and 0.564 ns
   * - port registers against the mean clock arrival, slow
     - 0.084 ns
     - 0.084 ns
   * - decap
     - 1.693 nF
     - 2.241 nF
   * - wire length
     - 1,805,102 um
     - 1,791,156 um

Revision 2.1
------------

Revision 2.1 is the function of revision 2.0 at the 150 MHz grade: ``clk`` runs at 6.666 ns in func and mbist
(``doc/revision_2_1.rst``, ``runs/20_revision_2_1.rst``). Ports, registers, the ID (0x5FB0_0003), the register port
on ``reg_clk`` at 40 ns, shift at 40 ns and every port's cycle behavior are those of revision 2.0. Latency stays 74
cycles at the peak workload and throughput eight output samples per 32 cycles, which is 4.69 MSps per beam. The
one-cycle gap of the interrupt level when the input-drop term rises as another falls (Revision 1.3, above) stays,
because the function is the same.

For the chip
~~~~~~~~~~~~

- The block must be clocked at 6.666 ns or slower. The ``sb_*`` input and output delays stay at 4.73 ns and the
  ``out_*`` output delay at 3.27 ns, so the block's share of the link drops to 1.72 ns after uncertainty. The test
  ports get half the period (3.333 ns), and the crossings of the register port are bound at 6.4 ns.
- Every mask is new. The footprint, the signal pins in their places and order, the ten TopMetal1 taps and the grid
  are those of revision 2.0: sign-off's frozen check compares ports, pins, pin order and outline with the revision
  2.0 DEF, the view check holds the LEF's size and pins equal to revision 2.0's, and ``scripts/check_taps.py`` finds
  the taps and the TopMetal1 and Metal5 wiring unchanged.
- The timing models, netlist, parasitics and the three SDC files are new and at 6.666 ns. They replace those of
  revision 2.0 in the chip's timing.
- Power at the peak workload is 26.76 mW at 150 MHz, and the largest tap current at 1.25 times it is 7.32 mA
  (``sfb_tap_currents.csv``).
- Scan has the same eight chains, stitched by clock leaf: 461 flops in chains 0 to 4, 460 in chains 5 and 6 and 96
  in chain 7, 3,321 in all, 70 more than revision 2.0 (the broadcast copies, the start flags and the injection
  registers). The ATPG setup must take the new chain list.
- ``MBIST_INJECT`` takes effect one ``clk`` cycle later than in revision 2.0, since the select now reaches each
  collar through a register. A test writes it before starting the march, so no sequence changes.
- The spare clusters and the decap follow revision 2.0 (``sfb_spare_cells.csv``, ``sfb_decap.txt``).

``make handoff`` writes the set of revision 2.1 into ``build/handoff/``, and ``make handoff-2.0`` writes that of
revision 2.0 into ``build/handoff_2_0/``.

.. list-table:: Revision 2.1 at 150 MHz against revision 2.0 at 137.5 MHz (sign-off figures)
   :header-rows: 1

   * - figure
     - revision 2.0
     - revision 2.1
   * - ``clk`` period
     - 7.272 ns
     - 6.666 ns
   * - power at the peak workload
     - 25.22 mW
     - 26.76 mW
   * - cell area (standard and spare cells)
     - 449,726 um2
     - 461,583 um2
   * - placed cells
     - 28,098
     - 29,104
   * - setup slack, slow corner
     - +0.349 ns
     - +0.450 ns
   * - hold slack
     - +0.022 ns
     - +0.027 ns
   * - hold cells
     - 0
     - 33, all on the ``sb_*`` link registers
   * - static drop at 1.25 times the peak power, VDD and VSS
     - 0.23% and 0.22%
     - 0.23% and 0.30%
   * - largest tap current at 1.25 times the peak power
     - 7.06 mA
     - 7.32 mA
   * - worst grid segment against the DC limit
     - 19.5%
     - 19.7%
   * - SRAM clock lead, slow and fast
     - 1.436 and 0.564 ns
     - 1.325 and 0.544 ns
   * - port registers against the mean clock arrival, slow
     - 0.084 ns
     - 0.025 ns
   * - ``clk`` insertion, slow corner
     - 2.354 ns
     - 2.253 ns
   * - decap
     - 2.241 nF
     - 2.202 nF
   * - latency at the peak workload
     - 74 cycles (538 ns)
     - 74 cycles (493 ns)
   * - wire length
     - 1,791,156 um
     - 1,785,419 um

Revision 3.0
------------

Revision 3.0 is revision 2.1 laid out afresh for a column between the beam switch (north) and the converter
interface (south) (``doc/revision_3_0.rst``, ``runs/22_revision_3_0.rst``, ``runs/23_revision_3_0_bist_entry.rst``,
``runs/24_revision_3_0_swap_entry.rst``).
Ports, registers, ID (0x5FB0_0003), clocks, modes, port budgets, throughput and latency are those of revision 2.1.
The outline, the pins, the taps and every mask are new, and the RTL and constraints differ from revision 2.1's in two
places, which the chip may notice:

- A register transfer whose request ``reg_clk`` sampled more than three ``clk`` periods before ``mbist_mode`` rises
  completes as in functional mode, except that a ``CTRL`` write leaves run at 0. Revision 2.1 refused such a memory
  access with ``ERR.bist_refused`` and dropped the swap of such a ``CTRL`` write.
- The crossing paths of the register port are timed for hold in shift, so a capture cycle may pulse ``clk`` and
  ``reg_clk`` together. The ``reg_clk`` tree reaches its registers 1.911 ns (slow) and 0.815 ns (fast) after the
  pin, about as late as ``clk`` (1.796 and 0.830 ns). The ``reg_clk`` port budgets follow its tree.

For the chip
~~~~~~~~~~~~

- The die is 1140.48 x 1818.18 um (2,073,598 um2), the long side north-south, with the core at 19.20 um from the
  east and west edges and 11.34 um from the north and south edges. The LEF (``sfb.lef``) has the new footprint and
  pins.
- The ``sb_*`` pins stand on the north edge in the north-east corner, the ``out_*`` pins on the south edge in the
  south-east corner, and the register port, clocks, resets and test pins on the west edge, with ``clk`` at
  y = 908.88 um, the middle of the edge. No pin stands on the east edge. The pin order is frozen for later
  revisions of this outline. Every pin's edge and offset is in the tables below.
- The ten TopMetal1 taps stand on the north and south edges at x = kW/6 (the VDD and VSS straps of each pair 6 um to
  either side): north VDD, VSS, VDD, VSS, VDD and south VSS, VDD, VSS, VDD, VSS, west to east (table below). The grid
  is the release's: TopMetal1 pairs of 10 um straps every 31.68 um, now about 1,800 um long, Metal5 straps of 2.27 um
  every 12 rows across the bands and of 3 um every 30 um over the SRAMs.
- The timing models, netlist, parasitics and the three SDC files are new. The port budgets and clocks are those of
  revision 2.1, so the chip's constraints stay as they are.
- Scan has eight chains stitched by clock leaf (``scan_chains.txt`` of the layout). The ATPG setup must take the new
  chain list.
- The 52 spare clusters are placed anew over this outline (``sfb_spare_cells.csv``).

``make handoff`` writes the set of revision 3.0 into ``build/handoff/``, and ``make handoff-2.1`` writes that of
revision 2.1 into ``build/handoff_2_1/``.

.. include:: integration_pins_3_0.rst

.. include:: integration_taps_3_0.rst

.. list-table:: Revision 3.0 against revision 2.1 (sign-off figures)
   :header-rows: 1

   * - figure
     - revision 2.1
     - revision 3.0
   * - die
     - 1814.40 x 1134.00 um, long side east-west
     - 1140.48 x 1818.18 um, long side north-south
   * - pins
     - ``sb_*`` west, ``out_*`` east, the rest south
     - ``sb_*`` north, ``out_*`` south, the rest west, none east
   * - taps
     - north and south edges (the long ones), 302 um apart
     - north and south edges (the short ones), 190 um apart
   * - power at the peak workload
     - 26.76 mW
     - 27.48 mW
   * - cell area (standard and spare cells)
     - 461,583 um2
     - 469,371 um2
   * - placed cells
     - 29,104
     - 29,185
   * - setup slack, slow corner
     - +0.450 ns
     - +0.764 ns
   * - hold slack
     - +0.027 ns
     - +0.044 ns
   * - hold cells
     - 33, all on the ``sb_*`` link registers
     - 8, all on the ``sb_*`` link registers
   * - static drop at 1.25 times the peak power, VDD and VSS
     - 0.23% and 0.30%
     - 0.18% and 0.19%
   * - largest tap current at 1.25 times the peak power
     - 7.32 mA
     - 7.01 mA
   * - worst grid segment against the DC limit
     - 19.7%
     - 22.2%
   * - SRAM clock lead, slow and fast
     - 1.325 and 0.544 ns
     - 1.200 and 0.488 ns
   * - port registers against the mean clock arrival, slow
     - 0.025 ns
     - 0.025 ns
   * - ``clk`` insertion, slow corner
     - 2.253 ns
     - 1.796 ns
   * - decap
     - 2.202 nF
     - 2.195 nF
   * - spare clusters, farthest cell
     - 149.0 um, 2.86% of the cells
     - 145.9 um, 2.85% of the cells
   * - wire length
     - 1,785,419 um
     - 1,899,540 um
