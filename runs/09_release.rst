Release 1.0: clean rebuild and release sign-off
===============================================

Release 1.0 was rebuilt from a fresh clone of commit 8717bba, with an empty home folder and ``build/`` a link to a new empty folder, by ``make signoff handoff THREADS=10``. The commits after it up to the release commit change only ``runs/``, ``README.rst``, ``doc/integration.rst``, ``tb/README.rst`` and ``tools/log_excerpts.rst``, which no step of the build reads. The run synthesized the RTL and built every layout stage, then ran the sign-off command with the record check and the project's own checks, and collected the hand-off set. It took 20 min 58 s. ``signoff run signoff/sfb.toml -j 10 --release`` then ran on the same build in 10 min 27 s.

.. code-block:: text

   make signoff handoff
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   7 passed, 0 failed

   signoff run signoff/sfb.toml -j 10 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 494 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first run found no locked limits beside the clone, so it left ``lock`` out. A read-only copy of the locked limits was placed beside the clone before the release run, which compared them and passed, as ``signoff lock`` did. The own checks were ``scan_shift_sim``, ``xprop_reset``, ``grid_current``, ``clock_report``, ``check_topmetal2``, ``metal_density`` and ``check_views``, each passing.

The release run left the kit's extra DRC rules out, because the design has over 10,000 cells. The first run had run them, and its ``drc`` passed in 1,028 s. Both runs left density out, since fill is the chip's (``README.rst``, Metal density). The three surviving mutants (8, 12 and 105) are equivalent at every port, with their arguments in ``tb/README.rst``.

Against the whole run on commit 854437d (``runs/08_route_margin.rst``), nothing differs. The final DEF of the clean build is byte for byte the same, the GDS has the same sha256 (``5ad3939af240``), and the record check found every figure of ``runs/signoff.csv`` again.

Hand-off set as built in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``sfb.gds``
     - 41,010,426
   * - ``sfb.lef``
     - 65,945
   * - ``sfb.v``
     - 3,735,034
   * - ``sfb_slow.lib``, ``sfb_fast.lib``
     - 487,803 and 495,439
   * - ``sfb_slow.spef``, ``sfb_fast.spef``
     - 43,890,523 and 43,890,238
   * - ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``
     - 80,288, 80,267 and 80,288
   * - ``sfb_tap_currents.csv``
     - 780
   * - ``sfb_rail_currents.csv``
     - 202
   * - ``sfb_grid_density.csv``
     - 1,884

``scripts/check_views.py`` compared the LEF's size and 157 pins with the DEF and the GDS, the ten tap pins with the table in ``doc/integration.rst``, each Liberty model's setup at the ``sb_*`` inputs and clock-to-output at ``out_*`` and ``sb_ready`` with the block's own timing at the same corner (within 1.15% at the slow corner and 1.08% at the fast corner, against 2%), and each mode's SDC with the project's SDC of that mode. It did not compare hold arcs, the register, scan, reset and BIST ports, the models' pin capacitances or the netlist, and its notes say so.

The rails at the peak workload (``sfb_rail_currents.csv``):

.. list-table::
   :header-rows: 1

   * - rail
     - current
     - static drop
     - at 1.25 times
     - worst current density at 1.25 times
   * - VDD
     - 26.12 mA
     - 3.09 mV (0.258%)
     - 0.322%
     - 21.4% of the DC limit (Metal5)
   * - VSS
     - 26.12 mA
     - 3.15 mV (0.262%)
     - 0.328%
     - 25.2% of the DC limit (Metal1 cell pins)

The sign-off command judges only its own checks. The project's target of zero global-route overflow at the kept adjustments is not met: 4 tracks remain (``runs/08_route_margin.rst``), and the row stays in ``signoff/pending``. So the block passes every check of the command, release bars included, but is not signed off against every target of the project.
