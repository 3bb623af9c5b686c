.. Written by scripts/pin_table.tcl from the routed DEF of run 0ae4e4a (make pin-table). Do not edit.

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
     - 20
     - 1.600
     - 5.45, 17.95, 55.45, 67.95, 105.45, 117.95, 155.45, 167.95, 205.45, 217.95, 255.45, 267.95, 305.45, 317.95, 355.45, 367.95, 405.45, 417.95, 455.45, 467.95
     - 0.000 to 122.930, 144.180
   * - VSS
     - M9
     - 18
     - 1.600
     - 30.45, 42.95, 80.45, 92.95, 130.45, 142.95, 180.45, 192.95, 230.45, 242.95, 280.45, 292.95, 330.45, 342.95, 380.45, 392.95, 430.45, 442.95
     - 0.000 to 122.930, 144.180
