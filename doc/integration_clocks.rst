.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run 1166589
   (make clock-table). Do not edit.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Pin to register, min (ps)
     - Pin to register, max (ps)
     - Registers
     - Flat insertion (ps)
     - Flat skew (ps)
   * - core_clk
     - SS
     - 46.9
     - 344.8
     - 29012
     - 345.2
     - 34.7
   * - cfg_clk
     - SS
     - 295.8
     - 354.0
     - 171
     - 352.4
     - 7.2
   * - load_clk
     - SS
     - 111.8
     - 148.2
     - 1134
     - 148.6
     - 8.0
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 349.0
     - 34.7
   * - core_clk
     - TT
     - 35.4
     - 273.9
     - 29012
     - 274.0
     - 31.1
   * - cfg_clk
     - TT
     - 213.9
     - 256.8
     - 171
     - 255.4
     - 5.8
   * - load_clk
     - TT
     - 86.0
     - 113.9
     - 1134
     - 114.1
     - 6.9
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 275.1
     - 31.1
   * - core_clk
     - FF
     - 28.9
     - 237.9
     - 29012
     - 238.0
     - 29.9
   * - cfg_clk
     - FF
     - 166.4
     - 201.3
     - 171
     - 199.9
     - 5.3
   * - load_clk
     - FF
     - 72.2
     - 95.8
     - 1134
     - 96.0
     - 6.7
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 238.3
     - 29.9

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edge, earliest (ps)
     - Rising edge, latest (ps)
     - Falling edge, earliest (ps)
     - Falling edge, latest (ps)
   * - SS
     - 363.2
     - 418.8
     - 387.1
     - 450.0
   * - TT
     - 265.7
     - 305.9
     - 275.6
     - 320.4
   * - FF
     - 208.3
     - 239.9
     - 212.9
     - 247.7
