.. Written by scripts/port_table.tcl from the flat port timing of run b96a0a1 (make port-table).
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
     - -7.6
     - 187.9
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 112.7
     - 264.2
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -42.4
     - 63.2
   * - DAC buses
     - SS
     - core_clk
     - 641.3
     - 437.0
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 671.2
     - 484.0
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 330.5
     - 279.3
   * - Measurement bus
     - TT
     - core_clk
     - 26.3
     - 155.3
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 94.6
     - 195.5
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -13.5
     - 61.6
   * - DAC buses
     - TT
     - core_clk
     - 493.0
     - 330.8
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 468.9
     - 342.8
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 237.5
     - 202.5
   * - Measurement bus
     - FF
     - core_clk
     - 46.2
     - 141.8
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 81.4
     - 155.1
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - 0.3
     - 59.8
   * - DAC buses
     - FF
     - core_clk
     - 412.8
     - 273.2
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 353.1
     - 261.0
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 186.7
     - 160.2
