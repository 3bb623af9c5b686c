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
     - 49.4
     - 328.4
     - 29012
     - 344.8
     - 34.7
   * - cfg_clk
     - SS
     - 311.4
     - 337.2
     - 171
     - 354.0
     - 7.2
   * - load_clk
     - SS
     - 117.7
     - 141.1
     - 1134
     - 148.2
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
     - 37.2
     - 260.8
     - 29012
     - 273.9
     - 31.1
   * - cfg_clk
     - TT
     - 225.1
     - 244.6
     - 171
     - 256.8
     - 5.8
   * - load_clk
     - TT
     - 90.5
     - 108.5
     - 1134
     - 113.9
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
     - 30.4
     - 226.6
     - 29012
     - 237.9
     - 29.9
   * - cfg_clk
     - FF
     - 175.2
     - 191.7
     - 171
     - 201.3
     - 5.3
   * - load_clk
     - FF
     - 76.0
     - 91.3
     - 1134
     - 95.9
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
     - Earliest edge at cfg_clk_out (ps)
     - Latest edge at cfg_clk_out (ps)
   * - SS
     - 386.9
     - 420.4
   * - TT
     - 275.4
     - 307.4
   * - FF
     - 212.7
     - 241.3
