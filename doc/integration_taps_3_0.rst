The ten supply pins are listed below, as ``scripts/check_views.py --write-taps`` wrote them from
``build/rev3_0/layout/final.def`` in a checkout at commit c89f65a. The same script compares the LEF and the DEF with this table.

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
     - 184.08
     - 1808.18 to 1818.18
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 386.16
     - 1808.18 to 1818.18
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 564.24
     - 1808.18 to 1818.18
     - TopMetal1
     - 10.00
   * - VSS
     - north
     - 766.32
     - 1808.18 to 1818.18
     - TopMetal1
     - 10.00
   * - VDD
     - north
     - 944.40
     - 1808.18 to 1818.18
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 196.08
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 374.16
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 576.24
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VDD
     - south
     - 754.32
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
   * - VSS
     - south
     - 956.40
     - 0.00 to 10.00
     - TopMetal1
     - 10.00
