.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run 0ae4e4a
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
     - 72.1
     - 412.7
     - 29012
     - 433.2
     - 26.8
   * - cfg_clk
     - SS
     - 293.6
     - 318.9
     - 171
     - 334.9
     - 4.5
   * - load_clk
     - SS
     - 140.2
     - 161.0
     - 1134
     - 169.1
     - 4.5
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 465.4
     - 57.4
   * - core_clk
     - TT
     - 55.6
     - 336.7
     - 29012
     - 353.5
     - 25.1
   * - cfg_clk
     - TT
     - 217.5
     - 237.6
     - 171
     - 249.5
     - 5.0
   * - load_clk
     - TT
     - 108.3
     - 126.3
     - 1134
     - 132.6
     - 7.4
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 373.6
     - 43.8
   * - core_clk
     - FF
     - 46.6
     - 299.7
     - 29012
     - 314.7
     - 26.5
   * - cfg_clk
     - FF
     - 174.4
     - 192.0
     - 171
     - 201.6
     - 5.4
   * - load_clk
     - FF
     - 91.5
     - 109.0
     - 1134
     - 114.5
     - 10.1
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 324.1
     - 35.4

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 332.2
     - 377.7
   * - TT
     - 242.4
     - 277.7
   * - FF
     - 192.4
     - 221.2
