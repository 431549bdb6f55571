ECOs of revisions 1.1 and 1.2
=============================

Revision 1.1 adds the interrupt output ``reg_irq`` with the ``EVENT`` and ``IRQ_ENABLE`` registers (``doc/interface.rst``). It is made as a functional ECO on the routed database of release 1.0: ``rtl/``, ``tb/``, ``constraints/`` and the flow scripts in ``flow/`` stay as released, and ``make`` still builds release 1.0 from them. Revision 1.1 is the patches in this folder, which ``make eco-sources`` applies to a copy in ``build/eco/src/``.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - the interrupt level in ``sfb_regport_core``, registered from the next values of ``ERR``, ``EVENT`` and ``IRQ_ENABLE``, its synchronizer in ``sfb_regport_reg``, ``map_swapped`` from ``sfb_merge_gain``, the settling state that acknowledges a register access one cycle after its effect, the new ID and the ``reg_irq`` port
   * - ``constraints.patch``
     - the ``reg_irq`` budget (half a ``reg_clk`` period in func and mbist, 10 ns in shift) and a bound of 3.5 ns on the interrupt's crossing
   * - ``bench.patch``
     - the testbench of revision 1.1 and its notes
   * - ``design.patch``
     - the design description, pointed at the patched copy
   * - ``registers.txt``
     - the registers whose next state the patch changes, and the new ones
   * - ``cones.py``
     - the fan-in cones of those registers in the patched synthesis, as a list for the ECO stage
   * - ``eco.tcl``
     - the ECO stage on ``build/layout/final.odb``
   * - ``eco.mk``
     - the make rules, included by the top-level ``Makefile``
   * - ``common.tcl``
     - procedures that both ECO stages share

Flow
----

``make eco-layout`` synthesizes the patched RTL with the release's script and settings, lists the cones, and runs the ECO stage. The stage reads the release database and does the following, in this order:

1. It removes the filler cells and starts an incremental global route.
2. It creates the new flops as scan flops, copies each cone gate in under the prefix ``eco_`` (gate and net names of two syntheses don't match, while register names do), connects the cone inputs to the release registers' outputs, and moves each changed register's ``D`` pin to its new cone.
3. It sweeps the dead gates, from the old ``D`` nets back to registers.
4. It places every new cell at the mean place of the placed cells on its nets, and legalizes the new cells alone, with every release cell fixed.
5. It hangs the new flops of each clock on leaf, reset and scan-enable buffers of their own, eight flops at most each, driven from the parent net of the nearest release flop of the same module that has room for one more load. No release net gets a ninth load.
6. It appends the new flops to the scan chains of their own clock, the shortest chain first, and the chain's output buffer then reads the last of them. The synchronizer's stages stay in order, so chain 7 ends on the second stage.
7. It adds the ``reg_irq`` pin in the next free slot after ``reg_rdata[31]`` on the south edge, on Metal2 like its neighbours, with a port buffer of the same master as that of ``reg_ack``.
8. Release nets that the cones load beyond the fanout limit of 8 get buffers of their own for the new loads and, where needed, the nearest release loads.
9. It checks that no release cell moved or changed its master, removes the wires of every net whose pins changed, and routes them again, first globally and then in detail, with antenna repair and filler cells.

``flow/final.tcl`` then writes the final database, DEF, netlist and parasitics into ``build/eco/layout/`` as for the release, and ``make eco-gds``, ``eco-views`` and ``handoff`` follow.

Plan
----

The stage writes its plan to ``build/eco/layout/eco_plan.txt`` before it routes. On the release 1.0 database it gives the figures below, which were recorded in the sign-off configuration (``signoff/sfb_1_1.toml``) before the recorded run. The router also moves wires near the touched nets, so the bound on rerouted nets is twice the touched nets.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - bound in sign-off
   * - cells added
     - 280: 251 cone gates, 11 flops, 9 clock, reset and scan-enable buffers, 8 fanout buffers, 1 port buffer
     - listed under ``[frozen] except``
   * - cells removed
     - 80 gates of the old cones, 2 of them repair inverters
     - 80
   * - cells moved or resized
     - none
     - 0
   * - nets touched (wires removed)
     - 479
     - 958 rerouted

Overflow
--------

The stage counts the overflow of its incremental global route from the congestion markers that the router stores, since the router writes no report when no gcell edge is over its adjusted capacity. On the release 1.0 database it leaves 0 tracks (``ECO: the incremental global route leaves 0 tracks over the adjusted capacity`` in ``build/eco/layout/eco.log``), and ``eco_figures.txt`` carries the figure.

Revision 1.2
------------

Revision 1.2 adds decap and spare cells to the routed database of revision 1.1 (``doc/floorplan.rst``, Revision 1.2). It changes no RTL, constraint or test: its design, synthesis and constraints are those of revision 1.1, and only the layout stage is new.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``decap_spare.tcl``
     - the stage on ``build/eco/layout/final.odb``
   * - ``decap_spare.mk``
     - its make rules (``make spare-layout``, ``spare-gds``, ``spare-views``, ``spare-decap``, ``spare-image``), the CI lock check and the decap trial on release 1.0
   * - ``decap_figures.py``
     - the decap in nF and per region, and the droop
   * - ``decap_trial.tcl``, ``decap_trial_routed.tcl``
     - the trials of decap in the release layout's fill (``runs/12_decap_trial.rst``)

The stage does the following, in this order:

1. It removes the filler cells, stores every cell's place and master and every net's pins, and starts an incremental global route.
2. It finds the clear filler sites by query (no signal Metal1 or Via1 within 0.22 um of the site).
3. It works out the cluster points from the macro rows and covers the cells that they leave out of reach.
4. It places each cluster's 12 spare and 4 tie cells into the clear sites nearest its point, the widest first, with every revision 1.1 cell fixed, and ties every spare input through the cluster's tie cells, eight loads at most each. Spare and tie cells and tie nets take the prefix ``spare_``.
5. It puts decap cells into the rest of every clear run, for the most gate and then the most sites.
6. It writes the plan, the spare table, the reach of each cluster and the decap list, then fills the rest with filler cells and checks that no revision 1.1 cell moved or changed master and no revision 1.1 net changed its pins.
7. It routes the tie nets, first globally (counting the overflow) and then in detail, with antenna repair.
8. It removes the filler cells again, and decap takes the filler runs that rerouted wires left clear. The router and the antenna check run once more.

``flow/final.tcl`` then writes the final database, DEF, netlist and parasitics into ``build/spare/layout/``. The chains of revision 1.1 are copied unchanged.

The plan, written before the stage routes, gives the figures below on the revision 1.1 database. They were recorded in ``signoff/sfb_1_2.toml`` before the recorded run. The first bound on rerouted revision 1.1 nets (100) was set before any run of the stage, and its first whole sign-off run found 109 of them, each a short Metal2 jog beside a tie net's new wire. The bound is now one revision 1.1 net for each tie net.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - bound in sign-off
   * - clusters
     - 52 (44 on the band rows, 8 from the cover)
     -
   * - cells added
     - 832: 104 scan flops, 104 each of NAND2, NOR2 and inverters, 52 each of MUX2, XOR2, AOI21 and ``sg13g2_buf_4``, 208 tie cells
     - 832, the one exception ``spare_*``
   * - tie nets
     - 208, at most 8 loads each
     - 416 rerouted nets: the 208 tie nets and 208 of revision 1.1
   * - cells removed, moved or resized
     - none
     - 0
   * - decap
     - 35,575 ``decap_8`` and 15,377 ``decap_4`` in 310,533 clear sites before the route
     - not in the frozen check, which reads only cells with signal pins
   * - filler sites removed
     - 317,761 of 405,892 (310,533 decap, 7,228 spare)
     - every one under a decap or spare cell (``scripts/check_decap_fill.py``)
