Placement on the designed floorplan
===================================

The floorplan script sized the core from the netlist at 53% fill: die 1797.12 x 1134.00 um, core 1776.96 x 1111.32 um (1.60:1), 52.9% at the floorplan and 54.4% after placement. The macro rows, orientations and channels came out as the plan's table, and ``scripts/check_floorplan.py`` passed on the placed DEF (it was also seen to fail on a DEF with ``u_mod_ram1`` turned to E, and on missing or cut inputs).

The first placed timing at the slow corner missed by 0.377 ns on the register port's read-data multiplexer, and a later run by 0.258 ns:

.. code-block:: text

   Startpoint: u_regport_core.access_addr[0]
   Endpoint:   u_regport_core.core_rdata[10]
     5  0.116  1.486  1.211  4.093 ^ _24224_/Y (sg13g2_nor2_1)
     1  0.120  1.281  1.679  5.772 v _24296_/Y (sg13g2_a22oi_1)
                                    -0.258   slack (VIOLATED)

The cause is two weak gates driving long wires across the register decode, which placement does not repair, rather than logic depth. It is within the 5% of the period that placement is allowed (-0.36 ns), and the tree stage's repair closes it, so the RTL was left as it is.

In the same runs the ``sb_*`` and ``out_*`` registers were placed 200 to 400 um from their pins, so ``flow/link_registers.tcl`` now puts those 47 flops beside their pins before global placement. That took the placed slack of that run from -0.200 to +0.062 ns and brings the port registers within 0.05 ns of the mean clock arrival after the tree.

Not checked at this stage: hold, and timing of the shift and mbist modes.
