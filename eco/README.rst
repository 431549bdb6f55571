Revision 1.1 ECO
================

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
