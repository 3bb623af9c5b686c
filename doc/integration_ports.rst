.. Written by scripts/port_table.tcl from the flat port timing of run 4ac06b5 (make port-table).
   Do not edit.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Clock pin
     - Latest arrival or output (ps)
     - Hold until or earliest output (ps)
   * - Measurement bus
     - SS
     - core_clk
     - 21.2
     - 194.0
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 39.1
     - 207.8
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -126.4
     - 11.2
   * - DAC buses
     - SS
     - core_clk
     - 609.3
     - 397.9
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 649.0
     - 483.6
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 244.0
     - 203.4
   * - Measurement bus
     - TT
     - core_clk
     - 43.3
     - 158.7
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 43.1
     - 156.8
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -70.6
     - 24.8
   * - DAC buses
     - TT
     - core_clk
     - 469.7
     - 304.7
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 451.4
     - 341.6
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 182.3
     - 153.9
   * - Measurement bus
     - FF
     - core_clk
     - 56.1
     - 144.4
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 41.7
     - 125.2
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -43.5
     - 33.3
   * - DAC buses
     - FF
     - core_clk
     - 397.8
     - 254.7
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 339.0
     - 259.4
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 149.1
     - 126.0
