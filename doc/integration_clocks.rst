.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run b96a0a1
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
     - 46.8
     - 306.7
     - 29012
     - 322.0
     - 28.9
   * - cfg_clk
     - SS
     - 323.9
     - 350.0
     - 171
     - 367.5
     - 7.4
   * - load_clk
     - SS
     - 127.3
     - 149.0
     - 1134
     - 156.4
     - 5.0
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 346.5
     - 52.8
   * - core_clk
     - TT
     - 35.2
     - 246.6
     - 29012
     - 258.9
     - 27.9
   * - cfg_clk
     - TT
     - 234.1
     - 254.3
     - 171
     - 267.0
     - 6.1
   * - load_clk
     - TT
     - 98.5
     - 115.7
     - 1134
     - 121.5
     - 5.2
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 268.2
     - 37.8
   * - core_clk
     - FF
     - 28.7
     - 215.8
     - 29012
     - 226.6
     - 28.0
   * - cfg_clk
     - FF
     - 181.8
     - 199.2
     - 171
     - 209.1
     - 5.6
   * - load_clk
     - FF
     - 83.2
     - 98.4
     - 1134
     - 103.3
     - 6.0
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 226.8
     - 28.9

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 398.3
     - 432.3
   * - TT
     - 283.7
     - 316.5
   * - FF
     - 219.3
     - 248.7
