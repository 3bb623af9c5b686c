.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run 33f8daa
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
     - 116.0
     - 526.9
     - 29042
     - 553.2
     - 120.7
   * - cfg_clk
     - SS
     - 461.2
     - 511.0
     - 171
     - 536.5
     - 10.6
   * - load_clk
     - SS
     - 491.3
     - 520.7
     - 1134
     - 546.7
     - 6.9
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30348
     - 540.8
     - 393.3
   * - core_clk
     - TT
     - 92.0
     - 430.8
     - 29042
     - 452.3
     - 105.2
   * - cfg_clk
     - TT
     - 359.4
     - 399.2
     - 171
     - 419.1
     - 10.4
   * - load_clk
     - TT
     - 379.0
     - 402.5
     - 1134
     - 422.6
     - 7.3
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30348
     - 435.7
     - 325.3
   * - core_clk
     - FF
     - 79.3
     - 381.9
     - 29042
     - 401.1
     - 97.9
   * - cfg_clk
     - FF
     - 305.4
     - 340.7
     - 171
     - 357.7
     - 10.8
   * - load_clk
     - FF
     - 317.3
     - 338.2
     - 1134
     - 355.1
     - 7.9
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30348
     - 384.0
     - 290.7

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 490.8
     - 580.2
   * - TT
     - 383.7
     - 447.7
   * - FF
     - 326.5
     - 377.2
