Release 1.0: clean rebuild and release sign-off
===============================================

Release 1.0 was rebuilt from a fresh clone of commit 3a288ec, with an empty home folder, ``build/`` a link to a new empty folder and a read-only copy of the locked limits beside the clone, by ``make signoff handoff THREADS=10``. The commits after it up to the release commit change only ``runs/``, ``README.rst``, ``tb/README.rst`` and ``tools/log_excerpts.rst``, which no step of the build reads. The run synthesized the RTL and built every layout stage, then ran the sign-off command with the record check and the project's own checks, and collected the hand-off set. It took 21 min 18 s. ``signoff run signoff/sfb.toml -j 10 --release`` then ran on the same build in 9 min 45 s.

.. code-block:: text

   make signoff handoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   7 passed, 0 failed

   signoff run signoff/sfb.toml -j 10 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 486 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks were ``scan_shift_sim``, ``xprop_reset``, ``grid_current``, ``clock_report``, ``check_topmetal2``, ``metal_density`` and ``check_views``, each passing. The routing stage's congestion ECO ran as in the working build: two rounds moved six cells and left no gcell edge over the kept adjustments (``runs/10_readback.rst``).

The release run left the kit's extra DRC rules out, because the design has over 10,000 cells (its note: "the kit's extra rules were not run: this is a release of over 10,000 cells"). The first run had run them, and its ``drc`` passed in 1,034 s. Both runs left density out, since fill is the chip's (``doc/releases.rst``, Metal density). The three surviving mutants (8, 12 and 105) are equivalent at every port, with their arguments in ``tb/README.rst``. ``signoff/pending`` and ``tb/pending`` do not exist: nothing is open.

Against the whole run on commit 2f75505 (``runs/10_readback.rst``), nothing differs. The final DEF of the clean build is byte for byte the same, the GDS has the same sha256 (``edcb45a8d6b4``), and the record check found every figure of ``runs/signoff.csv`` again.

Hand-off set as built in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``sfb.gds``
     - 40,730,804
   * - ``sfb.lef``
     - 65,216
   * - ``sfb.v``
     - 3,751,423
   * - ``sfb_slow.lib``, ``sfb_fast.lib``
     - 490,725 and 497,749
   * - ``sfb_slow.spef``, ``sfb_fast.spef``
     - 43,232,607 and 43,232,603
   * - ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``
     - 77,518, 77,497 and 77,518
   * - ``sfb_tap_currents.csv``
     - 780
   * - ``sfb_rail_currents.csv``
     - 202
   * - ``sfb_grid_density.csv``
     - 1,889

``scripts/check_views.py`` compared the LEF's size and 157 pins with the DEF and the GDS, the ten tap pins with the table in ``doc/integration.rst``, each Liberty model's setup at the ``sb_*`` inputs and clock-to-output at ``out_*`` and ``sb_ready`` with the block's own timing at the same corner (within 0.97% at the slow corner and 0.89% at the fast corner, against 2%), and each mode's SDC with the project's SDC of that mode. It did not compare hold arcs, the register, scan, reset and BIST ports, the models' pin capacitances or the netlist, and its notes say so.

The rails at the peak workload (``sfb_rail_currents.csv``):

.. list-table::
   :header-rows: 1

   * - rail
     - current
     - static drop
     - at 1.25 times
     - worst current density at 1.25 times
   * - VDD
     - 26.01 mA
     - 2.20 mV (0.183%)
     - 0.229%
     - 21.0% of the DC limit (Metal5)
   * - VSS
     - 26.01 mA
     - 2.92 mV (0.243%)
     - 0.304%
     - 20.9% of the DC limit (Metal1 cell pins)

Earlier rebuild
---------------

The same procedure on commit 8717bba, before the register port's readback register and the congestion ECO, gave ``SIGNOFF PASS sfb: 29 passed`` with the record check and 7 of 7 own checks in 20 min 58 s, and ``SIGNOFF PASS sfb: 30 passed`` with ``--release`` in 10 min 27 s. Its layout still had 4 tracks of global-route overflow, the one target of the project that was open then (``runs/08_route_margin.rst``).
