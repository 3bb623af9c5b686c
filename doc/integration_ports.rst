.. Written by scripts/port_table.tcl from the flat port timing of run 0ae4e4a (make port-table).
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
     - 171.6
     - 294.3
   * - AXI4-Lite inputs
     - SS
     - core_clk
     - 45.7
     - 194.0
   * - AXI4-Stream inputs
     - SS
     - load_clk
     - -82.9
     - 57.2
   * - DAC buses
     - SS
     - core_clk
     - 668.7
     - 534.6
   * - AXI4-Lite outputs
     - SS
     - core_clk
     - 590.4
     - 397.2
   * - AXI4-Stream ready
     - SS
     - load_clk
     - 325.4
     - 272.3
   * - Measurement bus
     - TT
     - core_clk
     - 172.7
     - 257.0
   * - AXI4-Lite inputs
     - TT
     - core_clk
     - 52.1
     - 155.0
   * - AXI4-Stream inputs
     - TT
     - load_clk
     - -35.9
     - 58.3
   * - DAC buses
     - TT
     - core_clk
     - 508.3
     - 411.8
   * - AXI4-Lite outputs
     - TT
     - core_clk
     - 417.1
     - 288.1
   * - AXI4-Stream ready
     - TT
     - load_clk
     - 238.9
     - 204.9
   * - Measurement bus
     - FF
     - core_clk
     - 172.4
     - 242.8
   * - AXI4-Lite inputs
     - FF
     - core_clk
     - 54.6
     - 131.5
   * - AXI4-Stream inputs
     - FF
     - load_clk
     - -11.1
     - 60.5
   * - DAC buses
     - FF
     - core_clk
     - 422.0
     - 344.9
   * - AXI4-Lite outputs
     - FF
     - core_clk
     - 319.5
     - 225.3
   * - AXI4-Stream ready
     - FF
     - load_clk
     - 191.9
     - 166.7
