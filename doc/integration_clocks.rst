.. Written by scripts/clock_table.tcl from the top's Liberty views and the flat timing of run release-1.7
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
     - 51.7
     - 330.0
     - 29014
     - 330.1
     - 31.4
   * - cfg_clk
     - SS
     - 304.8
     - 363.7
     - 171
     - 362.0
     - 5.4
   * - load_clk
     - SS
     - 112.2
     - 148.9
     - 1134
     - 149.4
     - 6.0
   * - scan_clk (shift)
     - SS
     - none
     - none
     - 30320
     - 331.8
     - 36.8
   * - core_clk
     - TT
     - 38.5
     - 261.8
     - 29014
     - 261.7
     - 28.9
   * - cfg_clk
     - TT
     - 219.9
     - 262.4
     - 171
     - 260.8
     - 4.3
   * - load_clk
     - TT
     - 86.3
     - 114.2
     - 1134
     - 114.5
     - 5.4
   * - scan_clk (shift)
     - TT
     - none
     - none
     - 30320
     - 262.4
     - 36.3
   * - core_clk
     - FF
     - 31.1
     - 226.9
     - 29014
     - 226.9
     - 28.7
   * - cfg_clk
     - FF
     - 170.3
     - 203.9
     - 171
     - 202.5
     - 3.8
   * - load_clk
     - FF
     - 72.4
     - 96.8
     - 1134
     - 97.0
     - 5.9
   * - scan_clk (shift)
     - FF
     - none
     - none
     - 30320
     - 227.0
     - 37.3

.. list-table::
   :header-rows: 1

   * - Corner
     - Rising edge, earliest (ps)
     - Rising edge, latest (ps)
     - Falling edge, earliest (ps)
     - Falling edge, latest (ps)
   * - SS
     - 365.0
     - 420.5
     - 389.2
     - 451.1
   * - TT
     - 264.1
     - 303.7
     - 272.9
     - 316.6
   * - FF
     - 205.3
     - 236.0
     - 208.0
     - 241.6
