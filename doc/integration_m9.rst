.. Written by scripts/pin_table.tcl from the routed DEF of run release-1.7 (make pin-table). Do not edit.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Strap centres, x (um)
     - From y to y (um)
   * - VDD
     - M9
     - 10
     - 1.600
     - 5.45, 17.95, 55.45, 67.95, 105.45, 117.95, 155.45, 167.95, 205.45, 217.95
     - 0.000 to 248.400
   * - VSS
     - M9
     - 10
     - 1.600
     - 30.45, 42.95, 80.45, 92.95, 130.45, 142.95, 180.45, 192.95, 230.45, 242.95
     - 0.000 to 128.060, 248.400
