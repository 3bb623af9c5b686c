.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run ff5fd85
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
     - 57.2
     - 393.1
     - 29012
     - 412.7
     - 23.4
   * - cfg_clk
     - SS
     - 405.7
     - 446.7
     - 171
     - 469.1
     - 15.9
   * - load_clk
     - SS
     - 135.7
     - 161.9
     - 1134
     - 170.0
     - 12.9
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 421.5
     - 335.3
   * - core_clk
     - TT
     - 45.8
     - 314.4
     - 29012
     - 330.1
     - 21.7
   * - cfg_clk
     - TT
     - 311.0
     - 345.9
     - 171
     - 362.8
     - 14.1
   * - load_clk
     - TT
     - 106.7
     - 128.2
     - 1134
     - 131.0
     - 7.9
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 340.4
     - 272.3
   * - core_clk
     - FF
     - 39.9
     - 273.2
     - 29012
     - 286.8
     - 21.4
   * - cfg_clk
     - FF
     - 260.5
     - 293.5
     - 171
     - 306.0
     - 13.7
   * - load_clk
     - FF
     - 91.1
     - 111.2
     - 1134
     - 112.1
     - 7.9
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 297.6
     - 239.1

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 467.7
     - 525.5
   * - TT
     - 361.9
     - 404.4
   * - FF
     - 304.2
     - 338.6
