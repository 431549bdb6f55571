Integration notes
=================

This page is for the chip team that places ``sfb`` twice on the payload processor. The function and the register map are in ``plan.rst`` and ``interface.rst``, and the floorplan and grid are derived in ``floorplan.rst``.

Hand-off set
------------

``make handoff`` rebuilds the set from a clean checkout into ``build/handoff/``. It needs a ``make signoff`` run first, because the per-tap currents come from the sign-off run's grid analysis.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sfb.gds``
     - the block with the kit's cells and SRAMs merged
   * - ``sfb.lef``
     - abstract, pins on Metal2 and Metal3, supply pins on TopMetal1, every used layer blocked over the die
   * - ``sfb_slow.lib``, ``sfb_fast.lib``
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written from a session with that corner alone and its extracted wires, with ideal input drive
   * - ``sfb.v``
     - final gate netlist without filler and antenna cells
   * - ``sfb_slow.spef``, ``sfb_fast.spef``
     - parasitics extracted from the final layout
   * - ``sfb_func.sdc``, ``sfb_shift.sdc``, ``sfb_mbist.sdc``
     - the constraints of each mode, each written from a session that read that mode alone, with nothing sourced
   * - ``sfb_tap_currents.csv``
     - current of every supply tap at the peak workload and at 1.25 times it

Physical
--------

The die is 1814.40 x 1134.00 um. Signals use Metal1 to Metal5, and the block's grid uses Metal5 and TopMetal1. TopMetal2 is left to the chip, and the block has no shape on it. The chip must route nothing over the block on Metal5 or below.

Supply enters only at ten TopMetal1 pins, five a rail, at x = W/6 to 5W/6 on the north and south edges: north VDD, VSS, VDD, VSS, VDD and south VSS, VDD, VSS, VDD, VSS. Each pin sits on its own net's strap of a strap pair, 6 um either side of its x. The chip's TopMetal2 straps should land on these pins only. The table below is written by ``scripts/check_views.py --write-taps`` from the final DEF of commit 1f2346e, and the same script holds the LEF and the DEF to it.

.. list-table:: Supply taps
   :header-rows: 1

   * - net
     - edge
     - x (um, pin centre)
     - y range (um)
     - layer
     - width (um)
   * - VDD
     - north
     - 296.40
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 610.80
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 901.20
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 1215.60
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 1506.00
     - 1124.00 to 1134.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 308.40
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 598.80
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 913.20
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 1203.60
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 1518.00
     - 0.00 to 10.00
     - TopMetal1
     - 10.00


The subband input pins are on the west edge, the output pins on the east edge, and the register port, clocks, resets and test pins on the south edge.

Clocks and resets
-----------------

``clk`` must arrive at the ``clk`` pin with the insertion delay of the block's own tree in mind: 2.08 ns at the slow corner and 0.90 ns at the fast corner from the pin to the registers, with the SRAM clock pins 1.14 ns earlier at the slow corner and 0.45 ns at the fast corner (``scripts/clock_report`` in ``runs/07_closure.rst``). Port budgets assume the chip's flops sit across the die: ``sb_*`` 4.73 ns of the 7.272 ns period on each side, ``out_*`` 3.27 ns, and the register port 16 ns of its 40 ns. ``reg_clk`` is asynchronous to ``clk``.

Each reset must be held for at least 120 ns. The two resets may be asserted in any order, and either may be asserted while the other domain runs (``plan.rst``, Resets).

Start-up
--------

After reset the engine is stopped with ``sb_ready`` low. Software loads the standby merge map, swaps it in, loads the modulation words and taps (``tests/cases/coefficients`` holds the tables from ``model/gen_coefficients.py``), enables beams and sets ``CTRL.run``. ``sb_ready`` rises 256 cycles later, when the history clear has finished.

Signal levels
-------------

The model's figures (``model/README.rst``) set two rules for the payload software:

* A carrier should stay about three quarters of a subband inside the outer edges of its merged subbands. At that guard the error against the ideal gained signal is about -61 dB, and at half a subband about -47 dB.
* The DCT-IV is orthonormal, so a narrowband carrier's subband samples peak at about 5.7 times its amplitude. Such a carrier can reach about -15 dBFS at the output before the 16-bit subband samples saturate.

The prototype rebuilds white noise at about 62 dB SNR through an analysis bank of the same prototype. A better perfect-reconstruction prototype would change the tap table only.

Test
----

Scan has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``: chains 0 to 6 on ``clk`` (481 or 482 flops) and chain 7 on ``reg_clk`` (94 flops), shifted at 25 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode`` keeps every SRAM disabled. The memory BIST runs while ``mbist_mode`` is high and reports on ``mbist_done`` and ``mbist_fail``. The BIST takes about 2,500 cycles.
