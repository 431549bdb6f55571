Whole sign-off run: pass
========================

After the bench fixes, the stronger mutant tests and the two layout fixes of ``05_first_signoff.rst`` (clock-pin slew, the ``mbist_mode`` port buffer) a whole run left one class of failure. Seven pins of the ``scan_en`` tree were at 2.533 ns of slew at the slow corner against the limit of 2.507 ns. The net behind them carried 0.345 pF of wire on a ``sg13g2_buf_1``. The flow's timer gives that tree no slew at all, because ``scan_en`` and ``test_mode`` are held by case analysis in every mode, so none of the repairs saw it. The repairs and the ECO stage's limit count now lift that case analysis for the moment they run, and the ECO stage mended the one capacitance miss left after detailed routing with one cell.

The whole run on commit c127ebe, all three modes, every check:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks (``scripts/signoff_checks``) then passed on the same layout and run: 5 passed, 0 failed.

.. list-table::
   :header-rows: 1

   * - figure
     - before (24d83b5)
     - after (c127ebe)
   * - setup slack, slow corner
     - +0.319 ns
     - +0.429 ns
   * - hold slack, worst corner
     - +0.093 ns
     - +0.102 ns (fast)
   * - clock-pin slew, typical corner
     - 184.8 ps
     - 58.2 ps
   * - global route overflow
     - 1,531 tracks
     - 264 tracks
   * - mutants caught, all and control
     - not judged
     - 26 of 30, 18 of 20
   * - SRAM clock lead, slow and fast
     - 1.06 ns, 0.41 ns
     - 0.95 ns, 0.42 ns (``scripts/clock_report``)
   * - port registers from the mean arrival
     - not measured
     - 0.063 ns slow, 0.024 ns fast
   * - power at the peak workload
     - 31.6 mW
     - 31.4 mW
   * - IR drop at 1.25 times the peak power
     - 0.20%
     - 0.17% VDD, 0.20% VSS (``scripts/grid_current.py``)
   * - worst current density at 1.25 times the peak power
     - not measured
     - 22.7% of the DC limit, taps at most 5.5%, largest tap 8.27 mA

Not checked: the density rules of the kit (sign-off's drc runs them only on request), and timing inside the SRAMs. The four surviving mutants are two lost resets whose stale values are overwritten before they reach an output, the reset synchronizer's bypass (timing only) and the one-cycle exit from clearing, which no port can see. The two control survivors are the drain hold of stopping and a map read whose data nothing uses.

From a clean checkout
---------------------

``make signoff handoff`` in a fresh clone of commit f4313cf, with an empty home folder, rebuilt synthesis and every layout stage to the GDS, then ran the sign-off command and the project's own checks, and collected the hand-off set:

.. code-block:: text

   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   5 passed, 0 failed

That run also passed ``record`` against ``runs/signoff.csv``, so the clean rebuild gave the same figures within 2%. The hand-off set (GDS, LEF, Liberty and parasitics for both corners, netlist, constraints and per-tap currents) came from it.
