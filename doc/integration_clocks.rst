.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run release 1.1 (design of commit 9086fea)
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
     - 56.8
     - 412.9
     - 29012
     - 433.6
     - 32.0
   * - cfg_clk
     - SS
     - 398.8
     - 456.4
     - 171
     - 465.1
     - 23.0
   * - load_clk
     - SS
     - 133.5
     - 162.6
     - 1134
     - 166.8
     - 8.6
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30318
     - 483.2
     - 390.8
   * - core_clk
     - TT
     - 46.0
     - 340.9
     - 29012
     - 357.9
     - 32.7
   * - cfg_clk
     - TT
     - 308.2
     - 358.0
     - 171
     - 362.8
     - 21.2
   * - load_clk
     - TT
     - 101.5
     - 126.7
     - 1134
     - 127.8
     - 9.0
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30318
     - 389.8
     - 316.6
   * - core_clk
     - FF
     - 40.4
     - 304.1
     - 29012
     - 319.3
     - 33.8
   * - cfg_clk
     - FF
     - 259.6
     - 305.6
     - 171
     - 308.2
     - 20.4
   * - load_clk
     - FF
     - 84.5
     - 107.9
     - 1134
     - 108.9
     - 11.2
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30318
     - 342.1
     - 278.7

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 432.5
     - 489.8
   * - TT
     - 334.1
     - 375.0
   * - FF
     - 280.4
     - 312.8
