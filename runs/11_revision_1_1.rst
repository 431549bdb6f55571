Revision 1.1 as an ECO on release 1.0
=====================================

Revision 1.1 adds ``reg_irq`` with the ``EVENT`` and ``IRQ_ENABLE`` registers and a new ID (``doc/interface.rst``). It was made as a functional ECO on the final database of release 1.0, by the stage in ``eco/`` (``eco/README.rst``), and signed off with its own configuration, ``signoff/sfb_1_1.toml``. This record gives the figures of the whole ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` run on commit af0bca1, which rebuilt release 1.0 and the ECO on it and ran the sign-off command and the own checks on both.

The patch
---------

The RTL change is small. ``sfb_regport_core`` forms the interrupt level from the next values of ``ERR``, ``EVENT`` and ``IRQ_ENABLE`` and registers it, ``sfb_regport_reg`` takes it through an ``sfb_sync2`` whose second flop drives ``reg_irq``, and ``sfb_merge_gain`` gives ``map_swapped`` in the cycle that the standby map takes over. A register access now passes a settling state before its acknowledge, so the level leaves its register one ``clk`` cycle ahead of the acknowledge. The constraints give ``reg_irq`` half a ``reg_clk`` period in func and mbist and 10 ns in shift, and bound the interrupt's crossing to 3.5 ns.

Synthesis of the patched RTL with the release's script gave 25,619 cells (25,437 for 1.0), 3,505 flops (3,494) and 24,722 logic cells. ``eco/registers.txt`` lists 23 registers: the 11 new flops, and the 12 release registers whose next state the patch changes (``port_state``, ``core_ack``, ``is_register``, ``error_bits[2]`` and ``core_rdata[5:0]``). Their cones hold 251 gates and read 127 register outputs.

What the stage did
------------------

The plan that the stage wrote before routing, and that the sign-off configuration took as its bounds before this run (``eco/README.rst``):

.. code-block:: text

   ECO: 23 registers, 251 cone cells, 127 cone inputs
   ECO: 80 dead cells removed
   ECO: clk_leaf_0, 5 flops on eco_clk_leaf_0_buffer (sg13g2_buf_4) from clknet_6_21__f_clk
   ECO: clk_leaf_1, 4 flops on eco_clk_leaf_1_buffer (sg13g2_buf_4) from clknet_6_24__f_clk
   ECO: reg_clk_leaf_0, 2 flops on eco_reg_clk_leaf_0_buffer (sg13g2_buf_8) from clknet_2_2__f_reg_clk
   ECO: chain 5 gets 2 flops, 487 in all
   ECO: chain 7 gets 2 flops, 96 in all
   ECO: u_regport_core.port_state\[2\] keeps 7 loads, 7 move to buffers of their own
   ECO: 280 cells added, 80 removed, 479 nets touched

Each group of new flops got a leaf, a reset and a scan-enable buffer of its own (9 buffers), each driven from a parent net that had fewer than 8 loads. Eight release nets were loaded past 8 by the copied cones (the three ``port_state`` bits, ``access_addr[2]``, ``[12]`` and ``[13]``, ``access_write`` and ``u_merge_gain.active_map``), and each got a fanout buffer for the new loads. The first trial had no such step and its run record failed on 24 pins over the fanout limit. A second trial used the layout tool's design repair instead, which also buffered ten release nets into the SRAMs that the ECO does not touch. That version was not kept.

Legalization left every release cell in place. 14 of the new cells found no free site within 12 rows of the mean place of their nets and went up to 200 um from it. These are gates that join the register port with the merge stage's swap and map signals in the upper band, whose mean place falls in the macro rows between the bands.

Frozen figures
--------------

From the frozen check of ``signoff/sfb_1_1.toml``, against the release's final DEF:

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bound
   * - cells added
     - 280
     - every one named under ``except``
   * - cells removed
     - 80
     - 80
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 758 of 31,109
     - 958
   * - placement, clock tree, outline, pins, pin order
     - pass, with 14 clock-tree and 1 pin exception
     -

The 479 touched nets lost their wires and were routed again. The router moved the wires of 279 more nets near them. After the incremental global route, the antenna repair found 98 nets over the ratio and put layer jumpers into their routes, then 10 more, with no diode added. Detailed routing ended with no violation and no antenna fault in one round. The incremental global route wrote no congestion report, which the router writes only for a route with an edge over its capacity; its overflow was not counted otherwise.

Timing before and after
-----------------------

Worst paths from ``scripts/worst_paths.py`` on each run's timing reports:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - revision 1.1
   * - setup, func, slow, ``clk``
     - +0.521 ns, ``u_mod_ram1.rdata[51]`` to a DCT lane, 30 cells
     - +0.282 ns, ``u_merge_gain.swap_requested`` to ``u_regport_core.port_state[0]``, 11 cells
   * - hold, fast, ``clk``
     - +0.092 ns, ``sb_frame_start`` to its pin register
     - +0.092 ns, the same path
   * - setup, func, slow, ``reg_clk``
     - +17.699 ns, ``reg_rdata[19]`` to ``scan_out[7]``
     - +18.028 ns, the new synchronizer's second flop to ``reg_irq``
   * - interrupt crossing, 3.5 ns bound
     -
     - +2.381 ns

The new worst path is a copied cone. The standby grant of the merge maps decides the port's next state, and three of its first gates are size-one cells at 70 to 78 fF of wire each (1.0 to 1.3 ns apiece), placed where free sites were. Setup is still met by 0.28 ns, so no gate was resized.

.. code-block:: text

     8   44.9014    0.2958    0.5397    2.4798 ^ u_merge_gain.swap_requested$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     2   78.0035    1.0704    1.0083    3.4881 v eco_23106/Y (sg13g2_nand3_1)
     2   73.8983    1.0720    1.2930    4.7811 ^ eco_23107/Y (sg13g2_xnor2_1)
     1   68.5181    0.7578    1.0401    5.8213 v eco_23210/Y (sg13g2_nand2_1)
                                        0.2817   slack (MET)

The clock report puts the ``reg_irq`` register 0.005 ns (slow) and 0.001 ns (fast) from the mean ``reg_clk`` arrival. ``clk`` skew is 0.277 ns slow and 0.182 ns fast (0.282 and 0.183 for 1.0), and the SRAM lead 1.184 and 0.492 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sfb_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.0: sign-off exit 0, own checks exit 0; revision 1.1: sign-off exit 0, own checks exit 0

The own checks passed 7 of 7 on release 1.0 and 8 of 8 on revision 1.1, where the floorplan and chain check runs again because the chains changed. The record check was not compared, since this run wrote the figures of ``sfb_1_1`` into ``runs/signoff.csv`` for the first time. The figures of ``sfb`` came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - revision 1.1
   * - placed cells, cell area
     - 30,434, 473,439 um2
     - 30,634, 475,727 um2
   * - power at the peak workload
     - 31.21 mW
     - 31.25 mW
   * - static drop per rail at 1.25 times (``scripts/grid_current.py``)
     - 0.229% VDD, 0.304% VSS
     - 0.229% VDD, 0.305% VSS
   * - worst supply segment, worst tap, largest tap current
     - 21.0%, 5.6%, 8.45 mA
     - 21.0%, 5.6%, 8.44 mA
   * - clock-pin slew at the typical corner
     - 54.7 ps
     - 54.7 ps
   * - wire length
     - 1,769,020 um
     - 1,795,141 um
   * - bench, coverage, mutants
     - 16 of 16, 98.2% and 96.7%, 28 of 30 and 19 of 20
     - 16 of 16, 98.7% and 97.3%, 28 of 30 and 19 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - scan
     - 3,494 flops, chains of 486 and 485, and 94
     - 3,505 flops, seven chains of 487, and 96

Release 1.1 rebuild
-------------------

Release 1.1 is commit 12e977a. A fresh clone of it, with an empty ``HOME``, ``build/`` on a new empty folder and a read-only copy of the locked limits beside it, ran ``make signoff handoff THREADS=10`` and then ``signoff run signoff/sfb_1_1.toml -j 10 --release``:

.. code-block:: text

   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   7 passed, 0 failed
   SIGNOFF PASS sfb_1_1: 31 passed; not applicable: rebuilt, levels, faults
   8 passed, 0 failed
   release 1.0: sign-off exit 0, own checks exit 0; revision 1.1: sign-off exit 0, own checks exit 0
   make exit 0 after 2519 s
   SIGNOFF PASS sfb_1_1: 31 passed; not applicable: rebuilt, levels, faults
   release exit 0 after 666 s

The record check passed in all three runs (25 of 25 figures for ``sfb_1_1`` in the release run). The final DEF and GDS of both revisions are those of the run on commit af0bca1 (GDS sha256 edcb45a8d6b4 for release 1.0 and 81d61d2dca39 for revision 1.1). The release run left the kit's extra DRC rules out, as the command does above 10,000 cells, and the ``make signoff`` run of the same build ran them and passed. The hand-off set as built in ``build/handoff/``: ``sfb.gds``, ``sfb.lef`` (158 pins, ``reg_irq`` among them), ``sfb.v``, ``sfb_slow.lib`` and ``sfb_fast.lib`` (each with ``pin("reg_irq")``), ``sfb_slow.spef``, ``sfb_fast.spef``, ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``, ``sfb_tap_currents.csv``, ``sfb_rail_currents.csv`` and ``sfb_grid_density.csv``. ``.ci/run`` in another fresh clone of 12e977a with an empty ``HOME`` gave 6 passed, 0 failed in 425 s.

Failed or unchecked
-------------------

* Two hand-made mutants of the new logic survive the bench (``tb/README.rst`` of the patched bench): the acknowledge in the cycle of the write, and the level registered from the previous cycle's bits. Both remove the one-cycle lead of the level over the acknowledge. In this RTL the acknowledge passes one more ``reg_clk`` stage than ``reg_irq``, so every bound at the ports still holds in a simulation without delays. The lead keeps the order against the crossings' wire delays, which only the 3.5 ns bound in the constraints holds.
* The view check compares no ``reg_clk`` arc, so the model's ``reg_irq`` arc was only seen to exist (``related_pin : "reg_clk"`` in both Liberty files), not compared with the block.
* The ``reg_irq`` pin stands one pitch after ``reg_rdata[31]``, at x 289.34 to 289.54 um, which is 0.5 um east of the region that the release floorplan gives the south group (``doc/integration.rst``).
* The same-cycle set and clear of an ``ERR`` bit, and an ``IRQ_ENABLE`` write in the cycle that a bit sets, can't be placed from the ports; the model's checks cover them (``model/test_model.py``).
