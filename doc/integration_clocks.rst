.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run 4ac06b5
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
     - 48.0
     - 306.0
     - 29012
     - 321.3
     - 30.8
   * - cfg_clk
     - SS
     - 302.2
     - 332.0
     - 171
     - 348.6
     - 7.6
   * - load_clk
     - SS
     - 113.1
     - 139.6
     - 1134
     - 146.6
     - 8.6
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 345.0
     - 51.3
   * - core_clk
     - TT
     - 36.1
     - 244.8
     - 29012
     - 257.0
     - 27.0
   * - cfg_clk
     - TT
     - 218.7
     - 241.1
     - 171
     - 253.1
     - 6.1
   * - load_clk
     - TT
     - 86.8
     - 107.2
     - 1134
     - 112.5
     - 7.1
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 270.3
     - 39.7
   * - core_clk
     - FF
     - 29.4
     - 213.1
     - 29012
     - 223.8
     - 26.1
   * - cfg_clk
     - FF
     - 170.3
     - 188.7
     - 171
     - 198.1
     - 5.2
   * - load_clk
     - FF
     - 72.7
     - 90.1
     - 1134
     - 94.6
     - 6.8
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 231.6
     - 34.3

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 383.4
     - 418.1
   * - TT
     - 273.3
     - 306.1
   * - FF
     - 211.3
     - 240.7
