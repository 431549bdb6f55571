Revision 1.3: the input-drop interrupt in metal alone
=====================================================

Revision 1.3 is the stage ``eco/rev1_3/eco.tcl`` on the final database of revision 1.2, with the connections of ``eco/rev1_3/mapping.txt`` (``eco/rev1_3/README.rst``). It wires 18 spare cells of clusters 2 and 12 into the register core, puts the two spare flops on two ``clk`` chains and routes the 46 changed nets incrementally. No cell is added, removed, moved or resized.

The stage
---------

The plan run (``make rev1_3-plan``) and the layout run connect the same way. The layout run prints::

   ECO 1.3: the level register's clock, reset and scan enable come from clk _24606_ scan_en_port4921
   ECO 1.3: spare_c02_flop0 CLK on clknet_leaf_120_clk, now 7 loads, nearest sink 13.38 um
   ECO 1.3: spare_c12_flop0 CLK on clknet_leaf_154_clk, now 8 loads, nearest sink 11.46 um
   ECO 1.3: spare_c02_flop0 joins chain 0 between u_tap_ram.rdata\[7\]$_DFF_P_ and u_tap_ram.rdata\[6\]$_DFF_P_ (31.5 um to both)
   ECO 1.3: spare_c12_flop0 joins chain 2 between u_engine.u_dct.count_q\[2\]$_DFFE_PP0P_ and u_engine.u_dct.count_q\[4\]$_DFFE_PP0P_ (23.28 um to both)
   ECO 1.3: 46 nets touched
   ECO 1.3: the incremental global route leaves 0 tracks over the adjusted capacity
   ECO 1.3: 0 router violations, 0 antenna nets

The stage and the final database took 12 s at 8 threads and 15 s at 10, and both gave the same final DEF. No antenna needed a jumper, so the jumper repair did not run. The ``SPECIALNETS`` sections of the 1.2 and 1.3 final DEFs have the same sha256, so the power grid is untouched.

First runs
----------

One layout run was started a few minutes before the plan was committed, to be stopped until the plan was written. It had already finished (eco and final stages, 20 s), and its folder was deleted without being read. The plan's figures come from the plan run alone, and the layout run that followed the plan commit gave the results below.

The first layout run passed every check that was run on it: ``signoff run signoff/sfb_1_3.toml --only frozen,equiv,structure,size,slack,electrical,routing,antenna,goals,parasitics,corners,clocks,crossings,placement`` gave PASS on all of them but ``goals``, which failed only because a partial run measures no bench figures. The power and drop checks, run next, failed because the revision 1.1 bench did not yet know ``IRQ_ENABLE[6]``::

   ERROR power        0 of 1 items passed
           error run: the workload test=peak fails on the final netlist: BENCH FAIL: 1 errors in test peak, after:
           ERROR at 425780.547 ns (cycle 58551): peak: IRQ_ENABLE: register 000c reads 0000007f, expected 0000003f

That was the bench patch still missing, not the layout. With the revision 1.3 bench (``tb/README.rst`` after the patch), the whole ``signoff run signoff/sfb_1_3.toml -j 10`` on the same layout gave ``SIGNOFF FAIL sfb_1_3: 30 passed; failed: record``, the record failing only because ``runs/signoff.csv`` had no row for ``sfb_1_3`` yet. ``scripts/signoff_checks --rev1_3`` passed 11 of 11. No layout change followed, and the recorded run above is the first with ``--record``.

Recorded run
------------

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran on commit 04c03b9 in a separate checkout with an empty build folder. It rebuilt release 1.0 and revisions 1.1, 1.2 and 1.3 and signed off all four in 80 min::

   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed
   SIGNOFF PASS sfb_1_1: 30 passed; not applicable: rebuilt, levels, faults, record
   8 passed, 0 failed
   SIGNOFF PASS sfb_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   10 passed, 0 failed
   SIGNOFF PASS sfb_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   11 passed, 0 failed

The GDS hashes of the earlier three are those of their releases, edcb45a8d6b4, 81d61d2dca39 and 120887533baf, and revision 1.3's is 7ba99c726ab6. Its final DEF equals that of the working build. ``runs/signoff.csv`` gained the rows of ``sfb_1_3``, and the rows of the other three did not move. The own check of the spares in that commit did not yet compare the supply grid, which the commits after it added (the ``SPECIALNETS`` hashes above). The setup slack is +0.275 ns (+0.281 ns in revision 1.2), hold +0.092 ns, power 31.30 mW, mutants 28 of 30 and 19 of 20, and coverage 98.7% and 97.3%, as in revision 1.2.

Release 1.3, clean rebuild
--------------------------

Release 1.3 is commit 6e07798, the commit of the record above. A fresh clone of it, with an empty home folder, ``build/`` on a new empty folder and a read-only copy of the locked limits beside it, ran ``make signoff handoff THREADS=10`` in 4,828 s (80 min)::

   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   7 passed, 0 failed
   SIGNOFF PASS sfb_1_1: 31 passed; not applicable: rebuilt, levels, faults
   8 passed, 0 failed
   SIGNOFF PASS sfb_1_2: 31 passed; not applicable: rebuilt, levels, faults
   10 passed, 0 failed
   SIGNOFF PASS sfb_1_3: 31 passed; not applicable: rebuilt, levels, faults
   11 passed, 0 failed

The record check passed in all four. The final DEFs equal those of the recorded run, and the GDS hashes are edcb45a8d6b4 (1.0), 81d61d2dca39 (1.1), 120887533baf (1.2) and 7ba99c726ab6 (1.3). ``make handoff`` wrote the set of revision 1.3 (``sfb.gds``, ``sfb.lef``, ``sfb.v``, both Liberty models and SPEF, the three SDC, the tap, rail and density tables, ``sfb_spare_cells.csv`` with 18 cells marked used, ``sfb_changed_masks.txt`` naming Metal1 to Metal5 and Via1 to Via4, and ``sfb_spares_left.csv``), and ``make handoff-1.2`` the set of revision 1.2 with its GDS hash 120887533baf.

``signoff run signoff/sfb_1_3.toml -j 10 --release`` on the same build then gave ``SIGNOFF PASS sfb_1_3: 31 passed`` in 763 s. It left out the kit's extra DRC rules, as it does above 10,000 cells ("the kit's extra rules were not run: this is a release of over 10,000 cells"); the ``make signoff`` run of the same build ran them and passed.

CI (``.ci/run``) in a fresh clone of commit b771463 with an empty home folder passed 8 of 8 steps in 530 s, the lock, design and bench of revision 1.3 being the eighth. The commits between 6e07798 and b771463 change only documents, ``tools/README.rst``, ``make rev1_3-timing`` and the own spare check, which now also compares the supply grid and passed on the 1.3 layout in the clean rebuild.

Frozen figures
--------------

.. list-table:: Frozen figures (start ``build/spare/layout/final.def``)
   :header-rows: 1

   * - figure
     - result
     - bound (recorded before the first layout run)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 55
     - 92
   * - base layers, placement, outline, pins, pin order
     - unchanged, no exception
     - kept

The 55 rerouted nets are the 46 changed nets and 9 nets of revision 1.2 that the router moved aside.

Plan against sign-off
---------------------

``make rev1_3-timing`` reads the slack through each driver of the plan on the final layouts of revisions 1.2 and 1.3, each with sign-off's slow-corner parasitics from its own whole run, one corner in the session.

.. list-table:: Worst setup slack through each tapped or broken driver, slow corner (ns)
   :header-rows: 1

   * - driver
     - revision 1.2
     - plan estimate for 1.3
     - revision 1.3
   * - ``eco_44489/Y`` and the level register's D
     - 1.173
     - 0.837
     - 0.292
   * - ``eco_24106/Y`` (EVENT write strobe)
     - 1.198
     - 0.743
     - 0.292
   * - ``eco_24157/Y`` and ``eco_25604/Y`` (decode of 0x000C, IRQ_ENABLE write strobe)
     - 1.173
     - 0.833
     - 0.353
   * - ``eco_24304/Y`` (bit 2's register term)
     - 2.353
     - 2.052
     - 1.687
   * - ``_23884_/Y`` (bit 6's register term)
     - 2.828
     - 2.163
     - 1.894
   * - ``eco_24104/Y``, ``_23346_/X`` (address decode)
     - 2.848, 2.364
     - 2.248, 2.165
     - 1.929, 2.070
   * - ``eco_24115/Y``, ``_24493_/X`` (ID bit 0, read of the ID)
     - 3.321, 2.909
     - 3.047, 2.893
     - 2.872, 2.603
   * - ``_25023_/Y``, ``rebuffer2149/Y``, ``rebuffer4386/X`` (``order_drop``, write data)
     - 3.772, 3.130, 3.851
     - 3.606, 3.374, 3.900
     - 3.574, 3.058, 3.402

The plan was 0.2 to 0.55 ns optimistic on every row. About 0.33 ns of that is the baseline. The plan started from the flow's own extraction of revision 1.2, which gives the level register 1.501 ns, where sign-off's parasitics give 1.173 ns. The rest is the change itself, which costs the level register 0.88 ns on sign-off's parasitics against the 0.66 ns that the placement estimate gave. The final path runs from ``port_state[1]`` through the EVENT write strobe, whose nand3b now drives the extra tap in 0.79 ns, and the AOI21 and inverter add 0.24 and 0.20 ns. The level register keeps +0.292 ns, just above the block's worst path (+0.275 ns, which is not on the new logic), so the change met timing in metal alone at its first run, with a smaller margin than the plan said.

GDS comparison
--------------

``scripts/compare_gds_layers.py`` on the GDS of revisions 1.2 and 1.3 (23 s)::

   FIGURE layers 33
   FIGURE layers_changed 9
   FIGURE base_layers_changed 0
   FIGURE changed_masks Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   PASS layers: no base layer differs in 33 layers, changed masks Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5

The XOR areas are 3.6 um2 on Metal1, 342 um2 on Metal2, 303 um2 on Metal3, 441 um2 on Metal4 and 278 um2 on Metal5, and 2 to 10 um2 on the vias. TopMetal1, TopVia1 and every layer below Metal1 are equal.

Own checks
----------

``scripts/signoff_checks --rev1_3`` passed 11 of 11 on the final layout. The new ones report:

* ``check_spares.py``: every cell of the start in place, 18 of 624 spare cells used and wired, the rest tied in their clusters, 46 changed nets within 8 loads (the most 8).
* ``check_decap_fill.py --metal-only``: every filler and decap cell as in the start, 310,557 decap sites, longest clear filler run 3 sites. The router left no new clear run of four sites or more. Ten decap sites have a signal shape within 0.22 um of their site box (eight in revision 1.2), and DRC passes.
* chain checks: chains 0 and 2 hold 488 flops, the other ``clk`` chains 487 and chain 7 96, with 102 spare flops off the chains and 2 on them, and every chain shifts its pattern through in ``scan_shift_sim``.

Not run or left open
--------------------

* The plan's random simulation of the mapping against the patched RTL's synthesis was run by hand and is not part of the build. Sign-off's equivalence check is the proof.
* The bench's open items of revision 1.3 are in ``tb/README.rst`` (Revision 1.3): no mutant for a term one cycle late, the drop sweep and the resets in a drop stream not under the latency model, no four-state run, scan not checked by the bench.
* The level can be low for one ``clk`` cycle, and ``reg_irq`` low for one ``reg_clk`` cycle, when another enabled term falls as the new one rises (``doc/interface.rst``, Revision 1.3). The bench does not check it.
