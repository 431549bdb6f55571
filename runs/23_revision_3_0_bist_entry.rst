Revision 3.0: BIST entry, crossing hold in shift, outline check in CI
======================================================================

Three faults of revision 3.0 were mended in one new layout of it, signed off again on the working build. Every run
below is a full flow from the floorplan at 10 threads, with ``signoff run signoff/sfb_3_0.toml`` and the own checks
after it.

BIST entry
----------

A memory read whose request the ``reg_clk`` side had sampled was refused when ``mbist_mode`` rose a few ``clk``
periods later. The ``reg_clk`` side holds such a request in IDLE while the previous transfer's acknowledge and busy
levels are still high in its synchronizers, so the core could not see it. ``bist_blocked`` followed
``mbist_active``, which is high from the STOP state, and ``port_idle`` looked at the core's own state alone.

The ``reg_clk`` side now drives a waiting level, high from the edge that samples a request until one edge after it
raises the request, and the core takes it through a synchronizer of its own. In the cycle the BIST leaves IDLE, the
core admits the transfer that is due for its decode (port idle, and the synchronized request or waiting level high).
That transfer is performed as in functional mode. Memory accesses decoded after it are refused, and ``port_idle``
stays low until it is decoded. A controller that waited for every pending request would also let through accesses
made after ``STATUS.mbist_active`` reads 1, which the mbist runs refuse. The admission is taken once, at the entry,
to avoid that.

Registers run of the locked bench with ``+bist_entry_reads``, built by hand in Verilator with the synchronizer
latency model (``SFB_SYNC2_LATENCY_MODEL``) and ``+period_ns=6.666``:

.. list-table::
   :header-rows: 1

   * - seed
     - revision 2.1 RTL (the 3.0 layout of 8743b13)
     - repaired RTL
   * - 1
     - 8 of 24 reads refused, the latest 68.2 ns after the sampling edge
     - BENCH PASS
   * - 11
     - 9 of 24 refused
     - BENCH PASS
   * - 12
     - 8 of 24 refused
     - BENCH PASS

Sign-off's bench check then passed 16 of 16 on the repaired sources (``make rev3_0-bench``), and its coverage
check ran the ``[[extra_bench]]`` entries with the sweep.

Crossing hold in shift
----------------------

The hold false paths of the crossings held in shift too, where the tester pulses both clocks from one waveform. They
now live in ``crossings_hold.sdc``, which only func and mbist read. The ``clk`` registers stood 1.397 ns (slow) and
0.663 ns (fast) behind those of ``reg_clk`` at the register port because of the SRAM lead. Hold repair would have
put cells on all 52 bits from ``reg_clk`` to ``clk``, more than the bound of 40 allows, so the clock-tree stage now
delays the ``reg_clk`` tree by a chain of ``sg13g2_buf_4``:

::

   Clock tree: clk behind reg_clk at the register port by 1.397 ns at the slow corner, 0.663 ns at the fast corner
   Clock tree: clk behind reg_clk by 0.170 ns and 0.145 ns after 10 buffer(s)
   Clock tree: clk behind reg_clk by 0.031 ns and 0.087 ns after 11 buffer(s)
   Clock tree: clk behind reg_clk by -0.093 ns and 0.034 ns after 12 buffer(s)

Routing's hold repair then put 10 cells on the crossings (the request, waiting and ``reg_alive`` synchronizers and
seven ``access_wdata`` bits). The hold trace on sign-off's parasitics finds each of them with +0.088 to +0.208 ns
of slack without its own delay, so the flow's estimate at routing was the more pessimistic. On sign-off's
parasitics in shift, the worst crossing hold is +0.111 ns at the fast corner (``irq_level`` into ``u_irq_sync``) and
+0.169 ns from ``reg_clk`` to ``clk`` (``hold_addr[4]``). The first run of this stage stopped on a call that found
no ``reg_clk_root`` buffer: with the new netlist the tree builder left the port a single load, so the stage now
takes the port's loads, whatever they are.

Outline check in CI
-------------------

``make rev3_0-outline`` runs ``scripts/check_outline.py`` on the placed DEF, and ``rev3_0-ci`` runs it. In a copy of
the project with its build's sources and netlist, three settings were moved:

.. list-table::
   :header-rows: 1

   * - change in ``rev3_0/flow/settings.tcl``
     - result of ``make rev3_0-outline``
   * - ``clk_y`` 908.88 to 948.78 um
     - ``FAIL pin places: clk is Metal3 (0.000 948.680 0.720 948.880), the table has Metal3 (0.000 908.780 0.720
       908.980)``, and 108 more pins
   * - ``sb_x0`` 960.00 to 940.80 um
     - the floorplan stage stops first: ``spare_plan.py: 6 row samples in front of the SRAM pins are out of reach``
   * - macro row R4 from row 181 to 185
     - the floorplan stage stops first on the same spare-plan rule

Result
------

The placement stage now records the cells of its repair (1,607, step ``place_design``), so every repair step of the
layout is in ``inserted_cells.tsv``. The table compares the layout with that of release commit 8743b13. The flow's
own final estimate read +0.365 ns of setup, and sign-off +0.199 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 8743b13
     - this layout
   * - sign-off
     - PASS (30)
     - PASS (30), record check after ``--record``
   * - setup, slow corner
     - +0.447 ns
     - +0.199 ns (goal +0.14)
   * - hold
     - +0.039 ns
     - +0.044 ns
   * - hold cells by step
     - 18, all on ``sb_*``
     - 27: 14 on ``sb_*``, 10 on the crossings in shift, 3 on scan data inputs
   * - power at the peak workload
     - 27.04 mW
     - 27.58 mW
   * - cell area
     - 469,806 um2
     - 480,676 um2
   * - synthesized cells
     - 24,317
     - 24,511
   * - wire length
     - 1,895,823 um
     - 2,040,360 um
   * - ``reg_clk`` insertion, slow and fast
     - not recorded, about 1 ns ahead of ``clk`` (1.873 ns) at the slow corner
     - 1.970 and 0.836 ns (``clk`` 1.867 and 0.846 ns)
   * - SRAM clock lead, slow and fast
     - 1.173 and 0.475 ns
     - 1.272 and 0.501 ns
   * - static drop, VDD and VSS
     - 0.19% and 0.18%
     - 0.17% and 0.19%
   * - own checks
     - 11 of 11
     - 11 of 11

The worst setup path moved within its group. The polyphase accumulator's path from ``first_sum_q`` to ``acc_q[35]``
has 5.29 ns of cell delay over 23 stages, where the earlier layout's group worst kept +0.447 ns (``make
rev3_0-census``). The RTL of the polyphase is unchanged, so the loss comes from the new synthesis and placement of
the whole netlist, which also took 194 more cells and 7.6% more wire. It was not traced further. The SRAM write
group fell from +0.988 to +0.382 ns as the SRAM lead grew, and every other group keeps more than +0.5 ns.

Sign-off's own mutant check caught 28 of 30 (all) and 19 of 20 (control). Survivor 21 of the whole draw is new: it
holds ``port_state[0]`` at 0 where ``transfer_due`` compares the port state with idle, so an entry in the very cycle
of a decode also admits that transfer again and the BIST waits in PORT until the transfer has ended, not just reached
its acknowledge. The locked bench cannot place the rise in that one cycle, so a unit bench of the core side
(``make rev3_0-unit``) sweeps the entry over whole transfers cycle by cycle: 53 runs in 8 cases pass on the RTL, and
it fails on this mutant (``BIST ENTRY FAIL [entry swept over a read, offset 6, cycle 752, entry in cycle 747]
port_idle 0, expected 1``) and on two more faults of the admission, in the four-state simulator and in Verilator. The hand-made mutants of revisions 1.1,
1.3 and 2.0 each fail at least one run on the revision 3.0 sources (``make rev3_0-mutants``: 3 to 20 of 20 runs
fail, the unchanged sources pass 20 of 20).

A fresh clone of e26b5bc rebuilt all seven levels with ``make signoff handoff THREADS=10`` in 179 min, with
``SIGNOFF PASS`` on each and every own check passed. Its revision 3.0 GDS (304e19742b9d) and final DEF equal the
working build's, and ``--release`` on the clone gave ``SIGNOFF PASS sfb_3_0: 31 passed``.

Not run or open: the bench sweep was run by hand only with the latency model (the seed 1 entry of ``design.json``
runs without it in sign-off, where it passed). The reg_clk chain reached the tolerance with its twelfth and last
allowed buffer, so a netlist whose gap is larger would stop 0.05 ns short and leave more to hold repair.
