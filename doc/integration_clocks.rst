.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run 4d66055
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
     - 56.5
     - 412.4
     - 29012
     - 433.0
     - 29.8
   * - cfg_clk
     - SS
     - 401.1
     - 446.8
     - 171
     - 463.4
     - 18.7
   * - load_clk
     - SS
     - 134.8
     - 163.4
     - 1134
     - 166.9
     - 7.7
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 434.7
     - 348.3
   * - core_clk
     - TT
     - 45.3
     - 335.2
     - 29012
     - 352.0
     - 31.5
   * - cfg_clk
     - TT
     - 309.7
     - 348.8
     - 171
     - 359.6
     - 16.5
   * - load_clk
     - TT
     - 102.3
     - 127.3
     - 1134
     - 127.5
     - 8.5
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 352.6
     - 284.3
   * - core_clk
     - FF
     - 39.5
     - 295.4
     - 29012
     - 310.2
     - 33.3
   * - cfg_clk
     - FF
     - 260.8
     - 296.8
     - 171
     - 304.2
     - 15.4
   * - load_clk
     - FF
     - 85.0
     - 108.4
     - 1134
     - 109.2
     - 11.3
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 310.2
     - 251.2

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 435.2
     - 492.4
   * - TT
     - 336.2
     - 376.6
   * - FF
     - 282.1
     - 314.0
