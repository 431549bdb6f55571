Revision 3.0: swap of the CTRL write in flight at the BIST entry
=================================================================

The BIST entry repair of ``23_revision_3_0_bist_entry`` let memory accesses in flight complete, but a ``CTRL`` write
of the swap bit in flight at the entry was still acknowledged and then lost. The mend went into one new layout of
revision 3.0 (full flow from the floorplan at 8 threads), signed off again with ``--record`` on the working build of
commit b5ad803, with the own checks after it.

Cause and fix
-------------

``sfb_regport_core`` registered the swap request from ``register_write && !mbist_active``. The controller raises
``active`` in the cycle after the entry, and ``bist_admit`` is cleared in ``PORT_DECODE``. The admitted transfer, and
one decoded in the entry cycle itself, reach ``PORT_EXECUTE`` with ``active`` already high, so the write was
acknowledged with ``ERR`` at 0 and its swap was dropped. Memory accesses were safe because their refusal is decided
in the decode cycle through ``bist_refuse``.

The core now keeps the refusal decided at each transfer's decode (``decode_refused``) and gates the swap with it.
Run stays held at 0 while the BIST is active, the admitted write included, since the controller has just cleared it;
``doc/interface.rst`` and ``doc/plan.rst`` now say so. The reset value of ``decode_refused`` has no effect, because
every execute follows a decode.

The unit bench of the entry (``make rev3_0-unit``) gained two sweeps over a ``CTRL`` write of swap (run 0), with and
without the waiting level, and an admitted write of run and swap followed by a ``CTRL`` read. It checks one
``swap_request`` pulse for every write decoded before or at the entry or admitted at it, none for a write the core
sees only after the entry or for the ``CTRL`` write after the entry, and the engine stopped throughout:

::

   before: BIST ENTRY FAIL [entry swept over a CTRL.swap write, offset 2, cycle 2903, entry in cycle 2872]
           CTRL.swap write in flight at the entry should request the swap: 0 swap_request pulses, expected 1
           ... 8 checks failed (offsets 2 to 6 with waiting, 2 and 3 without, the admitted run and swap write)
   after:  BIST ENTRY PASS: 11 cases, 101 runs

By hand, two further faults of the new register each failed the unit bench: ``decode_refused`` held at 0 (first miss
at offset -5, a write seen after the entry requested the swap) and held at 1 (first miss at offset 2). A copy with the
old gate is the bad input ``swap_at_active`` of ``make check-bad``.

Result
------

The new synthesis took 238 fewer cells. The table compares the layout with the one of ``23_revision_3_0_bist_entry``
(commit 42deed6). The flow's own final estimate read +0.845 ns of setup, and sign-off +0.764 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 42deed6
     - this layout
   * - sign-off
     - PASS (30)
     - PASS (30), figures written with ``--record``
   * - setup, slow corner
     - +0.199 ns
     - +0.764 ns (goal +0.14)
   * - hold
     - +0.044 ns
     - +0.044 ns
   * - hold cells by step
     - 27: 14 on ``sb_*``, 10 on the crossings in shift, 3 on scan data inputs
     - 8, all on ``sb_*`` (clock-tree step)
   * - worst crossing hold in shift, fast corner
     - +0.111 ns
     - +0.083 ns (``irq_level`` into ``u_irq_sync``), +0.130 ns from ``reg_clk`` to ``clk``
   * - ``reg_clk`` gap after 12 buffers, slow and fast
     - -0.093 and +0.034 ns
     - -0.127 and +0.009 ns
   * - power at the peak workload
     - 27.58 mW
     - 27.48 mW
   * - cell area
     - 480,676 um2
     - 469,371 um2
   * - synthesized cells
     - 24,511
     - 24,273
   * - wire length
     - 2,040,360 um
     - 1,899,540 um
   * - SRAM clock lead, slow and fast
     - 1.272 and 0.501 ns
     - 1.200 and 0.488 ns
   * - port registers against the mean arrival, slow and fast
     - 0.032 and 0.022 ns
     - 0.025 and 0.009 ns
   * - static drop, VDD and VSS; largest tap; worst segment
     - 0.17% and 0.19%; 7.00 mA; 22.4%
     - 0.18% and 0.19%; 7.01 mA; 22.2%
   * - decap; spares
     - 2.161 nF; 147.1 um, 2.80%
     - 2.195 nF; 145.9 um, 2.85%
   * - scan
     - 3,325 flops
     - 3,326 flops, chains of 461 to 462 and 97
   * - utilization at the floorplan
     - 52.74%
     - 52.66%
   * - coverage; mutants
     - 98.80% and 97.79%; 28 of 30 and 19 of 20
     - 98.81% and 97.79%; 28 of 30 and 19 of 20, the same survivors
   * - own checks
     - 11 of 11
     - 11 of 11

The worst crossing hold comes from a query of the sign-off database and parasitics in shift at the fast corner,
with the mode's constraints and the sign-off corner's variables, run by hand and not part of the flow. Routing put
no hold cell on the crossings this time; sign-off's hold in shift passed at every corner.

The polyphase accumulator, worst group of the previous layout at +0.199 ns, now keeps +0.802 ns, and the worst group
is the DCT broadcast into the lane products at +0.762 ns (``make rev3_0-census``). Neither RTL changed, so the
spread from +0.199 to +0.802 ns on one path group comes from synthesis and placement alone. Sign-off's 30 mutants
draw none in the new register; the unit bench covers it. ``make rev3_0-mutants`` failed each of the 9 hand-made
mutants in 3 to 20 of 20 runs, and the unchanged sources passed 20 of 20.

A fresh clone rebuilt all seven levels (``doc/releases.rst``, Revision 3.0, swap at the BIST entry) with ``SIGNOFF
PASS`` on each, the same final DEF and GDS as the working build, and ``--release`` PASS with 31 checks.

Unchecked or open
-----------------

* The clock-tree stage again used all 12 buffers it allows on the ``reg_clk`` tree.
* The spread of setup between layouts of the same RTL was not traced to a cause.
* The unit bench drives the core alone. The locked bench's ``+bist_entry_reads`` sweep covers reads only, and no
  top-level run sweeps the entry over a ``CTRL`` write.
