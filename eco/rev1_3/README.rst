Revision 1.3 ECO
================

Revision 1.3 adds ``EVENT[2]`` input_drop, ``IRQ_ENABLE[6]`` and the ID 0x5FB0_0003 (``doc/interface.rst``, Revision 1.3) to the final database of revision 1.2, in metal alone. Every cell of revision 1.2 keeps its place and master, no cell is added or removed, and no filler or decap cell is touched, so only Metal1 to Metal5 and their vias change. The logic is made of spare cells of revision 1.2, whose inputs leave their tie nets, with existing nets tapped or broken.

The files:

- ``rtl.patch``, ``bench.patch`` and ``design.patch`` go on the patched sources of revision 1.1 (``make rev1_3-sources``). Synthesis of the patched RTL (``make rev1_3-syn``) is the reference for equivalence only.
- ``mapping.txt`` names each spare cell, what it takes, and every connection.
- ``eco.tcl`` is the stage. It reads the mapping, resolves every named net on revision 1.2 before the first edit, connects the spares, hangs the two new flops on a clock leaf, a reset and a scan-enable net with room, puts them into two ``clk`` scan chains, checks that no cell moved and no changed net is over 8 loads, and routes the changed nets incrementally. With ``PLAN_ONLY=1`` (``make rev1_3-plan``) it stops before the routing and writes the plan's figures below.
- ``plan_table.py`` writes the tap table below from the mapping and the revision 1.2 DEF.
- ``plan_estimate.txt`` holds the plan run's slack estimates as written, and ``timing_compare.tcl`` (``make rev1_3-timing``) reads the same drivers on the final layouts of revisions 1.2 and 1.3 with sign-off's parasitics.
- ``spares_left.py`` counts the spare cells left unused by region and master for the hand-off set.

Plan
----

The plan was written from ``make rev1_3-plan`` on the revision 1.2 final database, before any layout run of revision 1.3. We checked the mapping first against the synthesis of the patched RTL by random simulation of the next-state functions of the changed registers (65,536 vectors each, ``EVENT[2]``, ``IRQ_ENABLE[6]``, the level, and read data bits 0, 2 and 6), and all matched. This simulation is not part of the build; equivalence in sign-off is the proof.

.. list-table:: New functions and the spare cells that take them
   :header-rows: 1

   * - function
     - spare cells (cluster 2 at about 416, 172 um; cluster 12 at about 509, 365 um)
     - existing nets tapped or broken
   * - ``EVENT[2]`` register
     - ``spare_c02_flop0``
     - clock ``clknet_leaf_120_clk``, reset ``net3857``, scan enable ``net6085``, chain 0
   * - ``EVENT[2]`` next state, ``order_drop OR (EVENT[2] AND NOT (W1C of EVENT AND wdata[2]))``
     - ``spare_c02_nor2_0`` (clear), ``spare_c02_inv1``, ``spare_c02_nand2_0``, ``spare_c02_nand2_1``
     - taps the EVENT write strobe (active low, ``eco_02013``), an inverted copy of ``access_wdata[2]`` (``net2149``) and the inverted ``order_drop`` (``_03101_``)
   * - level term ``EVENT[2] AND IRQ_ENABLE[6]`` ORed into the level register
     - ``spare_c02_aoi21`` and ``spare_c02_inv0``
     - breaks the level register's D input off its old next-state net ``eco_22396``, which feeds the AOI21
   * - ``IRQ_ENABLE[6]`` register
     - ``spare_c12_flop0``
     - clock ``clknet_leaf_154_clk``, reset ``net5912``, scan enable ``net1378``, chain 2
   * - ``IRQ_ENABLE[6]`` next state
     - ``spare_c12_mux2``
     - taps the IRQ_ENABLE write strobe (``eco_03511``) and a buffered copy of ``access_wdata[6]`` (``net4386``)
   * - ``EVENT[2]`` to cluster 12 and ``IRQ_ENABLE[6]`` to cluster 2 (286 and 303 um)
     - ``spare_c02_buf`` and ``spare_c12_buf`` (``sg13g2_buf_4``)
     - none
   * - read data bit 2 while ``EVENT`` is read
     - ``spare_c12_nand2_0``, ``spare_c12_nor2_0``, ``spare_c12_inv1``, ``spare_c12_nor2_1``
     - taps ``access_addr[1] AND access_addr[0]`` (``_01424_``) and ``NOT (access_addr[3] AND NOT access_addr[2])`` (``eco_02011``), breaks the bit's register term ``eco_02211`` off ``eco_24326/A2``
   * - read data bit 6 while ``IRQ_ENABLE`` is read
     - ``spare_c12_inv0``, ``spare_c12_aoi21``
     - taps the address decode of 0x000C (``eco_02064``), breaks the bit's register term ``_01962_`` off ``_23886_/A1``
   * - ID bit 0
     - ``spare_c12_xor2``
     - taps the register read of the ID (``_02571_``), breaks the bit's register term ``eco_02022`` off ``eco_24123/A1``

That is 18 spare cells, 2 flops and 16 gates, in two clusters. The ID's bit 0 uses an XOR, since during a read of the ID the old term is always 1 (bit 0 of 0x5FB0_0002 is 0), so inverting it there is the same as clearing it. The other readback terms are cleared with AND-NOT gates, which hold for every input.

The level term is built from the registered bit and enable, and only the AOI21 and its inverter stand between the old next-state net and the level register, as the timing section below requires. Cluster 2 is the cluster nearest the level register (116 um from its D pin).

Taps
~~~~

The wire that a tap adds runs from the spare input to the nearest pin of the existing net, which the router can join there. The largest is the ``access_wdata[6]`` copy at 172 um to its nearest pin. That net already runs 385 um north from (407, 295) to (434, 680), passing about 90 um from cluster 12, so the router can join it closer than its pins.

.. list-table:: Spare inputs on revision 1.2 nets (written by eco/rev1_3/plan_table.py)
   :header-rows: 1

   * - spare pin
     - cluster
     - master
     - net
     - to its nearest pin (um)
   * - ``spare_c02_nor2_0/A``
     - spare_c02
     - ``sg13g2_nor2_1``
     - ``eco_02013``
     - 57
   * - ``spare_c02_nor2_0/B``
     - spare_c02
     - ``sg13g2_nor2_1``
     - ``net2149``
     - 28
   * - ``spare_c02_nand2_1/A``
     - spare_c02
     - ``sg13g2_nand2_1``
     - ``_03101_``
     - 126
   * - ``spare_c02_aoi21/B1``
     - spare_c02
     - ``sg13g2_a21oi_1``
     - ``eco_22396``
     - 116
   * - ``spare_c12_mux2/A1``
     - spare_c12
     - ``sg13g2_mux2_1``
     - ``net4386``
     - 172
   * - ``spare_c12_mux2/S``
     - spare_c12
     - ``sg13g2_mux2_1``
     - ``eco_03511``
     - 61
   * - ``spare_c12_inv0/A``
     - spare_c12
     - ``sg13g2_inv_1``
     - ``_01962_``
     - 146
   * - ``spare_c12_aoi21/A1``
     - spare_c12
     - ``sg13g2_a21oi_1``
     - ``eco_02064``
     - 61
   * - ``spare_c12_nand2_0/A``
     - spare_c12
     - ``sg13g2_nand2_1``
     - ``_01424_``
     - 77
   * - ``spare_c12_nor2_0/A``
     - spare_c12
     - ``sg13g2_nor2_1``
     - ``eco_02011``
     - 89
   * - ``spare_c12_inv1/A``
     - spare_c12
     - ``sg13g2_inv_1``
     - ``eco_02211``
     - 136
   * - ``spare_c12_xor2/A``
     - spare_c12
     - ``sg13g2_xor2_1``
     - ``eco_02022``
     - 64
   * - ``spare_c12_xor2/B``
     - spare_c12
     - ``sg13g2_xor2_1``
     - ``_02571_``
     - 73

.. list-table:: Existing inputs moved to new nets
   :header-rows: 1

   * - input
     - new net
   * - ``u_regport_core.irq_level$_DFF_PP0_/D (was on eco_22396)``
     - ``eco13_level_next``
   * - ``_23886_/A1 (was on _01962_)``
     - ``eco13_read6_n``
   * - ``eco_24326/A2 (was on eco_02211)``
     - ``eco13_read2_n``
   * - ``eco_24123/A1 (was on eco_02022)``
     - ``eco13_read0_n``

Timing
~~~~~~

The plan run times the change at the slow corner in func with the flow's placement estimates for every net, before and after the edits, and adds the difference to the slack that the routed revision 1.2 has with its own extraction (``build/spare/layout/final.spef``). So the last column is an estimate, from the slow Liberty tables and placement wires, of the slack through each tapped driver after routing. The worst path through a driver ends at the endpoint downstream of it with the least slack, so each row covers every endpoint of that net.

.. list-table:: Worst setup slack through each tapped or broken driver, slow corner (ns)
   :header-rows: 1

   * - driver
     - routed 1.2
     - estimate 1.2
     - estimate 1.3
     - routed 1.2 plus the change
   * - ``_23346_/X``
     - 2.624
     - 2.614
     - 2.155
     - 2.165
   * - ``_23884_/Y``
     - 3.022
     - 2.869
     - 2.010
     - 2.163
   * - ``_24493_/X``
     - 3.004
     - 2.639
     - 2.528
     - 2.893
   * - ``_25023_/Y``
     - 3.799
     - 3.858
     - 3.665
     - 3.606
   * - ``rebuffer2149/Y``
     - 3.427
     - 2.881
     - 2.828
     - 3.374
   * - ``rebuffer4386/X``
     - 4.044
     - 3.326
     - 3.182
     - 3.9
   * - ``eco_24104/Y``
     - 3.002
     - 3.077
     - 2.323
     - 2.248
   * - ``eco_24106/Y``
     - 1.540
     - 1.692
     - 0.895
     - 0.743
   * - ``eco_24115/Y``
     - 3.443
     - 3.433
     - 3.037
     - 3.047
   * - ``eco_24157/Y``
     - 1.501
     - 1.607
     - 0.939
     - 0.833
   * - ``eco_24304/Y``
     - 2.594
     - 2.687
     - 2.145
     - 2.052
   * - ``eco_25604/Y``
     - 1.501
     - 1.607
     - 0.939
     - 0.833
   * - ``eco_44489/Y``
     - 1.501
     - 1.551
     - 0.887
     - 0.837
   * - ``u_regport_core.irq_level$_DFF_PP0_/D``
     - 1.501
     - 1.551
     - 0.887
     - 0.837
   * - ``spare_c02_flop0/Q``
     - hold
     - 0.215
     - shift
     - 0.215
   * - ``spare_c12_flop0/Q``
     - hold
     - 0.206
     - shift
     - 0.206

The level register loses 0.66 ns to the change and keeps an estimated 0.84 ns. The EVENT and IRQ_ENABLE write strobes and the decode of 0x000C lie on the level register's worst paths, so their rows follow it. The new flops' D inputs have 2.48 ns (``EVENT[2]``) and 1.76 ns (``IRQ_ENABLE[6]``) of estimated slack. Every new pin has 0.2 ns or more of estimated hold slack at the fast corner, in func and in shift.

Both new wires over 150 um (286 and 303 um between the clusters) are driven by the clusters' ``sg13g2_buf_4``. The other new nets span at most 136 um.

Clock, reset, scan enable and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flop takes the nearest net of the level register's clock, reset and scan-enable trees (the same root as ``u_regport_core.irq_level``) that has room for one more load, counted again at each connection.

.. list-table::
   :header-rows: 1

   * - flop
     - clock leaf (loads after)
     - reset (loads after)
     - scan enable (loads after)
     - chain, between
   * - ``spare_c02_flop0`` (``EVENT[2]``)
     - ``clknet_leaf_120_clk`` (7)
     - ``net3857`` (7)
     - ``net6085`` (4)
     - 0, after ``u_tap_ram.rdata[7]`` and before ``u_tap_ram.rdata[6]``, 31.5 um from both
   * - ``spare_c12_flop0`` (``IRQ_ENABLE[6]``)
     - ``clknet_leaf_154_clk`` (8)
     - ``net5912`` (5)
     - ``net1378`` (8)
     - 2, after ``u_engine.u_dct.count_q[2]`` and before ``u_engine.u_dct.count_q[4]``, 23.3 um from both

Chains 0 and 2 are ``clk`` chains. They go from 487 to 488 flops, the other five ``clk`` chains stay at 487 and the ``reg_clk`` chain (7) at 96, so the chains hold 3,507 flops and the ``clk`` chains differ by one at most. The 102 other spare flops stay off the chains, tied.

Changed nets and the reroute bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan run changes the pins of 46 nets: 19 new nets, 13 tapped or broken existing nets, 6 clock, reset and scan-enable nets, 2 scan nets, and 7 tie nets that lose inputs (``build/rev1_3/plan/eco_nets.txt``). No changed net has more than 8 loads. The router may move a revision 1.2 net aside wherever a changed net needs its track, as it moved 109 nets for 208 tie nets in revision 1.2. We allow one such net for each changed net, so the bound on rerouted nets is 92, recorded in ``signoff/sfb_1_3.toml`` before the first layout run.

Result
------

The first layout run met every bound of the plan and every check of sign-off (``runs/14_revision_1_3.rst``): no cell added, removed, moved or resized, 55 nets rerouted against the bound of 92, no global-route overflow, no router violation and no antenna, so the jumper repair had nothing to do. Hold at the fast corner needed no fix. Setup through the level register is +0.292 ns on sign-off's parasitics, 0.55 ns below the plan's estimate and still above the block's worst path (+0.275 ns).
